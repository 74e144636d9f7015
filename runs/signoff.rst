Full sign-off runs
==================

The chip is flat, so sign-off's timing is the flat timing, with every mode
(func, bist, tap, shift, capture) at the slow, typical and fast corners on
the whole routed layout and the macros by their Liberty. Lines below are the
tool's own. Pending items and their causes are listed in
``signoff/pending``.

Run 1: the routed database before the ECO
-----------------------------------------

``signoff run signoff/nardoo.toml -j 8 --record`` on the database and GDS of
``route.rst`` (commit e79439b), with the configuration of commit 91bfe46 and
``patience = 4``. It ran every group, and stopped after 3 hours in the kit's
extra DRC rules when the machine ran out of memory and the kernel ended the
sign-off process (18.6 GB) while ECO runs shared the machine. So it wrote no
``report.json`` and no row of ``signoff.csv``. Its
printed results:

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, antenna, coverage,
         crossings, grid, macros, parasitics, routing, corners, constrained,
         exceptions, sdc, power, ir, rtl, mutants, lvs
   FAIL  equiv        5 of 6 items passed, 620 s
           fail registers: 36 of 5328 registers' next states differ from the synthesised netlist: u_core.u_diff_stage.write_data[0], ...
   FAIL  electrical   6 of 46 items passed, 1557 s
           fail slew/func/slow_1p08V_125C: 93 pins over; worst u_core.u_motion_est/u_solve/mask[3]$_SDFFE_PP0P_/SCD 3.063 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 109 pins over; worst scan_lockup_1/Q 475.5 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 11 pins over; worst clkbuf_0_u_core.tck_root/X 32 (at most 8)
           fail slew/func/typ_1p20V_25C: 10 pins over; worst u_core.u_bg_store/g_bank[5].u_sram/u_macro/A_BIST_CLK 0.5883 ns (at most 0.476)
   FAIL  slack        81 of 99 items passed, 1568 s
           fail setup/func/slow_1p08V_125C: -3.2784 ns (at least 0), pix_data[6] to u_core.u_event_tx/evt_data[7]$_DFF_NN0_/SCD; 7 of 12798 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.54719 ns (at least 0), u_core.u_bg_store/macro_addr[1][17]$_DFF_P_/Q to u_core.u_bg_store/g_bank[4].u_sram/u_macro/A_ADDR[6]; 9 of 12752 endpoints miss
   FAIL  gatesim      17 of 20 items passed, 1616 s
           fail synth/test=drift: fails from seed1, seed2, seed3, ones: BENCH FAIL at 1758358.10 ns: drift_limits frame 1: register 0x0a reads 0xfff1, expected 0xfff0
   FAIL  clocks       35 of 43 items passed, 1697 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.71487 ns (at most 0.5), u_core.u_event_tx/evt_data[0]$_DFF_NN0_/CLK at 3.356, mean 2.641; 18 of 19 port registers over
           fail slew/func/typ_1p20V_25C: 266.04 ps (at most 150), u_core.u_event_fifo/addr_q[0][3]$_DFFE_PP_/CLK; 2 of 5365 pins over

Power was 42 mW and the static drop 0.28% on VDD and 0.27% on VSS (the
workload's run, fed at the pads). LVS passed with the macros, pads and bond
pads as black boxes. Of the DRC decks that finished, the main back-end deck
found 660 TV2.b and 312 TV2.a markers (the pad straps' TopVia2 arrays over
pdngen's at the core ring), the density deck found M1Fil.h to M5Fil.h in
48 windows of 800 um and AFil.g over the die, and the front-end, well and
five of the six extra decks found nothing.

The equivalence and the three synthesised-netlist simulations failed
because the synthesised netlist in the build folder predated commit
38364ff, while the layout was built from it. The netlist was replaced with
the one the layout was built from. The scan-in SCD pins behind the pixel
pins formed pix_clk to clk crossings in the functional modes (fixed in
``constraints/nardoo_scan_data.sdc``), and the rest went to the ECO
(``eco.rst``).

Run 2: after the ECO
--------------------

``signoff run signoff/nardoo.toml -j 8 --record`` on the ECO's final
database and GDS (``eco.rst``), commit c36b0c5 with the route picture of the
following commit, started alone on the machine. The kit's extra DRC rules are
left out (``[decks] extra_rules = false``, as at a release of over 10,000
cells). Its results:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  bench        15 of 15 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 181 s
   PASS  placement    3 of 3 items passed, 217 s
   PASS  crossings    19 of 19 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  grid         11 of 11 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 498 s
   FAIL  electrical   21 of 46 items passed, 510 s
           fail slew/func/slow_1p08V_125C: 65 pins over; worst u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BM[63] 1.245 ns (at most 0.5952), u_core.u_bg_store/g_bank[1].u_sram/u_macro/A_BM[48] 1.242 ns 
           fail capacitance/func/slow_1p08V_125C: 25 pins over; worst place18632/X 316.6 fF (at most 300), place18756/X 315.9 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 15 pins over; worst u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BM[63] 0.7397 ns (at most 0.476), u_core.u_bg_store/g_bank[1].u_sram/u_macro/A_BM[48] 0.7361 ns (
           fail capacitance/func/typ_1p20V_25C: 2 pins over; worst u_core.u_event_fifo/u_mem1/u_macro/A_DOUT[43] 69.31 fF (at most 64), u_core.u_event_fifo/u_mem0/u_macro/A_DOUT[45] 67.53 fF (at most 64)
           fail slew/func/fast_1p32V_m40C: 6 pins over; worst u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BM[63] 0.4355 ns (at most 0.38), u_core.u_bg_store/g_bank[1].u_sram/u_macro/A_BM[48] 0.4305 ns (
           fail slew/bist/slow_1p08V_125C: 65 pins over; worst u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BM[63] 1.245 ns (at most 0.5952), u_core.u_bg_store/g_bank[1].u_sram/u_macro/A_BM[48] 1.242 ns 
           fail capacitance/bist/slow_1p08V_125C: 25 pins over; worst place18632/X 316.6 fF (at most 300), place18756/X 315.9 fF (at most 300)
           fail slew/bist/typ_1p20V_25C: 15 pins over; worst u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BM[63] 0.7397 ns (at most 0.476), u_core.u_bg_store/g_bank[1].u_sram/u_macro/A_BM[48] 0.7361 ns (
           fail capacitance/bist/typ_1p20V_25C: 2 pins over; worst u_core.u_event_fifo/u_mem1/u_macro/A_DOUT[43] 69.31 fF (at most 64), u_core.u_event_fifo/u_mem0/u_macro/A_DOUT[45] 67.53 fF (at most 64)
           fail slew/bist/fast_1p32V_m40C: 6 pins over; worst u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BM[63] 0.4355 ns (at most 0.38), u_core.u_bg_store/g_bank[1].u_sram/u_macro/A_BM[48] 0.4305 ns (
           fail slew/tap/slow_1p08V_125C: 65 pins over; worst u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BM[63] 1.245 ns (at most 0.5952), u_core.u_bg_store/g_bank[1].u_sram/u_macro/A_BM[48] 1.242 ns (
           fail capacitance/tap/slow_1p08V_125C: 25 pins over; worst place18632/X 316.6 fF (at most 300), place18756/X 315.9 fF (at most 300)
   FAIL  slack        98 of 99 items passed, 513 s
           fail setup/capture/slow_1p08V_125C: -0.41661 ns (at least 0), scan_en to u_core.u_event_tx/evt_data[9]$_DFF_NN0_/SCE; 10 of 18151 endpoints miss, by 1.665 ns in all
   PASS  corners      21 of 21 items passed, 514 s
   PASS  routing      5 of 5 items passed, 1402 s
   PASS  exceptions   3 of 3 items passed, 1407 s
   PASS  constrained  40 of 40 items passed, 1408 s
   PASS  clocks       43 of 43 items passed, 1410 s
   PASS  power        5 of 5 items passed, 1412 s
   PASS  sdc          54 of 54 items passed, 1416 s
   PASS  macros       11 of 11 items passed, 1417 s
   PASS  gatesim      20 of 20 items passed, 1522 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  rtl          6 of 6 items passed, 2232 s
   PASS  mutants      2 of 2 items passed, 2243 s
   PASS  lvs          25 of 25 items passed, 2805 s
   FAIL  drc          3 of 9 items passed, 5018 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2060.00, 1745.50) in nardoo_chip
           fail rule/M1Fil.h: 18 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 2400.00) in nardoo_chip, (2000.00, 1600.00) i
           fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00) in nardoo_chip, (1600.00, 1600.00) in
           fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1600.00) in nardoo_chip, (2400.00, 2000.00) in
           fail rule/M4Fil.h: 6 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1600.00) in nardoo_chip, (2000.00, 1600.00) in
           fail rule/M5Fil.h: 8 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00) in nardoo_chip, (1600.00, 1600.00) in
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_rate_hz=1459 bench_solve_cycles=205 bench_bist_cycles=20705 synth_cells=34221 die_area_um2=1.4383e+07 core_area_um2=9.4201e+06 cell_area_um
   SIGNOFF FAIL nardoo (not signed off): 26 passed; failed: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against run 1, equivalence and the netlist simulations pass with the
synthesised netlist the layout was built from, hold is met in every mode
and corner (worst +0.053 ns), the port skew and clock-pin slew pass, and
the routing check passes with the trunk nets rerouted. Power is 49.9 mW at
the workload's activity, of which the drop analysis draws 42.9 mW from the
core supply, and the static drop is 0.30% on VDD and 0.29% on VSS.

LVS passes with the macros, pads and bond pads as black boxes. The main DRC
deck now finds only the kit's bond-pad Pad.fR markers, which sign-off notes
and does not count, so removing the 264 strap cuts cleared TV2.a and TV2.b.
The front-end and well decks find nothing. The density deck fails as in run
1, with Metal1 to Metal5 under 25% in 47 windows of 800 um over the macro
rows and the channel, and the global Activ density under 35%. The density
deck alone took 56 minutes.

The verdict is FAIL because the failing items were not yet in
``signoff/pending`` when the run started. The file now lists every one of
them, which would make the same results OPEN.

What stays open:

- Setup in the capture mode: scan_en reaches the SCE pins of ten
  falling-edge event link registers 0.417 ns late at the slow corner. It has
  5 ns from its 20 ns tester delay to their edge and comes through a long
  buffer tree. The ECO repairs setup with scan_en held at 0 only.
- Slew at 65 pins of the slow corner, most of them the SRAM byte-mask pins
  A_BM, which single-drive buffers feed along the macro edge (1.245 ns
  against 0.595 ns), and 25 nets just over 300 fF, with the event FIFO's
  A_DOUT at up to 69.3 fF against 64 fF.
- The skew that our own clock script measures (``eco.rst``).

Run 3: the closing run
----------------------

``make signoff RECORD=1`` on a build folder that started empty, rebuilt the
chip from synthesis to the filled GDS and ran ``signoff run
signoff/nardoo.toml -j 8 --record`` and the own checks. The first attempts
stopped in global routing (``index.rst``), so the layout comes from commit
1cc8fe0, and the sign-off ran with the records-only commits up to e31cde0.
The flow took about 1 hour 45 minutes from placement to GDS at eight
threads, and the sign-off about an hour, which its DRC group took in full
(3,734 s)::

   SIGNOFF FAIL nardoo (not signed off): 21 passed; failed: rtl, routing, drc, lvs, parasitics, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

   fail opens: 103 of 47965 signal nets open: clock_tap_1_net (clock_tap_1/X on Metal1 at 3749.690 1766.170 um does not reach u_core.u_event_tx/_812__21483/A), ...
   fail slow_1p08V_125C: 103 of 47915 loaded nets have no or partial parasitics (unrouted or open?): pix_clk_core, ...
   fail opens: 103 opens: pix_clk_core is in 2 pieces, the smallest with u_pad_pix_clk/p2c (230.00, 1612.00), ...
   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1451.52, 1310.58) in nardoo_chip
   fail pending/rule/M*Fil.h: nothing fails under the pending row nardoo:drc:rule/M*Fil.h: remove the row
   fail pending/rule/AFil.g: nothing fails under the pending row nardoo:drc:rule/AFil.g: remove the row
   fail pending/setup/capture/slow_1p08V_125C: nothing fails under the pending row nardoo:slack:setup/capture/slow_1p08V_125C: remove the row
   fail slew/func/slow_1p08V_125C: 51 pins over; worst u_core.u_bg_store/g_bank[5].u_sram/u_macro/A_DIN[39] 1.119 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 342.03 ps (at most 150), u_core.u_config_regs/row_count[4]$_DFFE_PN0P_/CLK; 1 of 5365 pins over
   fail registers: 132 of 5385 registers' next states differ from the RTL: u_core.u_motion_est.g_region[0].total[0][24], ...

Own checks, ``scripts/signoff.sh`` on the final routed netlist and
database::

   SCAN PASS: 8 chains of 666 to 666 flops, 2078 bits each
   MBIST cycles 20555 from Update-DR to the Capture-DR that saw done (limit 50000)
   FOURSTATE PASS
   clock_check: FAIL, skew 0.753 ns over 0.6 ns
   utilisation 52.2% of 9.420 mm2 core (target 52 +/- 2)
   logic cells 32084 against the planned 31000 (103%), buffers 2048, ties 24
   5 passed, 2 failed

What the run closed against run 2:

- Setup is met in every mode and corner (worst +0.503 ns), the capture
  mode included (``capture.rst``), and hold too (worst +0.025 ns).
- The density deck passes every window and every global rule
  (``density.rst``). Its pending rows and the capture mode's were stale,
  and the slack and drc groups fail on them alone besides the items below.
- Capacitance is down to five nets just over 600 fF, and the event FIFO's
  outputs are inside their limit (``electrical.rst``).
- Power is 48.3 mW at the workload's activity and the static drop 0.27%.
  Equivalence of the synthesised netlist and the layout, the 24 netlist
  simulations, the bench, coverage (98.4% of lines, 95.4% of branches) and
  the mutants pass.

What it found open:

- 103 clock nets open, in routing and LVS alike, with no or partial
  parasitics, 212 minimum-area faults, 8 shorts at the clk pad pin and one
  Metal2 and one Metal3 spacing fault. Every net named is a clock net that
  the ECO's incremental detailed route rewrote (``eco.rst``). The one clock
  pin over its slew limit was not traced and may sit on one of them.
- Slew at 51 pins, most of them SRAM inputs fed by small repair buffers
  across long nets (``electrical.rst``).
- The RTL-to-netlist comparison reports 132 region-sum registers and three
  macro address inputs as differing. Six registers of the RTL
  (``u_motion_est.in_col``) have no partner, since synthesis merged them
  with equal registers. The reported registers were not traced to them one
  by one. The gate-level simulations of the same netlist pass.
- The clock skew (``clock.rst``).

Run 4: the ECO routing the whole chip again (partial)
-----------------------------------------------------

The ECO of commit 899cd35 routes every signal net again from its guide
after its edits (``eco.rst``). It ran on run 3's routed database (build
``eco_full``, eight threads, 25 minutes for the ECO with its full
detailed route, 31 to the GDS). Sign-off ran only the groups that
run 3's opens had failed, and the timing, through a copy of the
configuration that points at that build
(``signoff run ... --only routing,parasitics,slack,clocks,electrical``)::

   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  slack        99 of 99 items passed, 140 s
   PASS  routing      5 of 5 items passed, 164 s
   FAIL  clocks       38 of 43 items passed, 246 s
           fail slew/func/typ_1p20V_25C: 276.01 ps (at most 150), u_core.u_config_regs/row_count[4]$_DFFE_PN0P_/CLK; 1 of 5365 pins over
   FAIL  electrical   21 of 46 items passed, 140 s
           fail slew/func/slow_1p08V_125C: 53 pins over; worst u_core.u_bg_store/g_bank[5].u_sram/u_macro/A_DIN[39] 1.154 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 10 pins over; worst place19566/X 623.5 fF (at most 600)
           fail capacitance/func/typ_1p20V_25C: 2 pins over; worst u_core.u_bg_store/g_bank[5].u_sram/u_macro/A_DOUT[15] 67.59 fF (at most 64)

With every net routed in one pass, the trunk nets keep their double-width
rule and the routing and parasitics checks pass: the opens of run 3 came
from the incremental detailed route. The clock pin over its slew limit is
still there at 276 ps, so it is not an effect of the opens. Two SRAM
outputs are over 64 fF at the typical corner again, now that no capture
register is moved to its pin. The clock script on this database reads
3.287 ns of insertion and 0.612 ns of skew; run 3's 2.854 ns had been read
on clock nets whose open pieces carried no parasitics. The other groups,
the DRC decks among them, were not run on this database.

Run 5: the RTL comparison, global route and ECO fixes
-----------------------------------------------------

The build folder (``build/flow``, eight threads) started empty at commit
9f78321, whose synthesis keeps the RTL's register names
(``synthesis.rst``). The global route stage stopped twice (``route.rst``),
so ``make final`` ran again from the tree stage's stamp after commit bf13c85.
``make signoff RECORD=1`` then ran the ECO of commit da6119d (``eco.rst``),
its GDS, and the sign-off with the pending rows of commit 9873472. The flow
took from 11:08 to 13:15 to the routed database, including the two stopped
global routes, and the ECO and GDS from 13:15 to 14:51, with CI sharing the
machine for part of that time.

The groups as they finished (sign-off's own lines)::

   PASS  lock, design, size, structure, bench, equiv, antenna, placement, grid,
         coverage, crossings, parasitics, corners, macros, constrained, clocks,
         exceptions, sdc
   FAIL  electrical   16 of 46 items passed, 598 s
           fail slew/func/slow_1p08V_125C: 19 pins over; worst u_core.u_mbist/_1999_/A1 3.82 ns (at most 2.507), u_core.u_mbist/_2177_/A1 3.82 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst fanout22789/X 604.5 fF (at most 300), fanout22805/X 345.5 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 7 pins over; worst u_core.u_bg_store/g_bank[6].u_sram/u_macro/A_BM[32] 0.8081 ns (at most 0.476), ...
   FAIL  slack        89 of 99 items passed, 605 s
           fail hold/func/fast_1p32V_m40C: -0.11596 ns (at least 0), u_core.u_spi_slave/shift_out[0]$_DFFE_PN0P_/Q to u_core.u_spi_slave/shift_out[1]$_DFFE_PN0P_/SCD; 3 of 12751 endpoints miss, by 0.2266 ns in all
           fail hold/func/typ_1p20V_25C: -0.028635 ns (at least 0), u_core.u_spi_slave/shift_out[0]$_DFFE_PN0P_/Q to u_core.u_spi_slave/shift_out[1]$_DFFE_PN0P_/SCD; 2 of 12751 endpoints miss, by 0.03042 ns in all

Groups that finished later::

   PASS  routing      5 of 5 items passed, 1617 s
   PASS  power        5 of 5 items passed, 2556 s
   PASS  gatesim      24 of 24 items passed, 2758 s
   PASS  ir           2 of 2 items passed, 3103 s
   PASS  rtl          6 of 6 items passed, 3584 s
   PASS  mutants      2 of 2 items passed, 3722 s
   PASS  lvs          25 of 25 items passed, 5049 s

The drop analysis reads 42.6 mW and 0.28% of drop on VDD, 0.27% on VSS. Of
the DRC decks, the main deck (1,267 s) found only the kit's bond-pad
``Pad.fR`` markers (1,018), which sign-off notes and does not count, and
the front-end and well decks found nothing. The density deck was still
running 90 minutes into the sign-off, when these records were written, and the run was then stopped, so it has no verdict
line and no row in ``runs/signoff.csv``. It
cannot be a pass: hold and electrical fail, and their rows were added to
``signoff/pending`` after the run started.

Own checks on the final routed netlist and database, run by hand beside
the sign-off with the commands of ``scripts/signoff.sh``::

   SCAN PASS: 8 chains of 666 to 666 flops, 2078 bits each
   MBIST PASS (20,555 cycles; every macro's flag and first failing address right under injected faults)
   FOURSTATE PASS
   clock_check: pass (insertion 3.340 ns, skew 0.449 ns)
   utilisation 52.2% of 9.420 mm2 core (target 52 +/- 2)
   logic cells 32200 against the planned 31000 (104%), buffers 2003, ties 24

The same hold misses appear in every mode (bist, tap, shift, capture) at the
typical and fast corners; setup is met in every mode and corner.

What run 5 closed against runs 3 and 4:

- ``rtl``: see below; ``equiv`` passes on the new synthesis.
- ``clocks``: all 43 items, the clock-pin slew included; and the own clock
  check passes at 3.340 ns of insertion and 0.449 ns of skew
  (``clock.rst``).
- ``parasitics``: every net has its parasitics, as in run 4.

What it left open:

- Hold, at three scan data pins at the fast corner (-0.116 ns at worst).
  The capture register ``shift_out[1]`` hangs on a leaf buffer whose input
  net, a trunk net of 396 fF, delays it by 0.43 ns at the fast corner; its
  scan predecessor is clocked 0.42 ns earlier and drives the scan input
  directly. The ECO's hold repair had found no miss left, on its
  estimates for the nets it changed, and the whole-chip reroute after it
  changed the trunk nets' wiring.
- Slew and capacitance (``electrical.rst``): the single-drive ``fanout*``
  buffers that the ECO's ``repair_design`` added after the pin step, and
  pins that the reroute moved over the margin.

Run 6: the closing run
----------------------

The ECO now keeps the base route's antenna diodes away from its repairs and
runs a second round on its own extraction (``eco.rst``). Run 6 is
``make signoff RECORD=1 NUM_CORES=8`` in a fresh clone with an empty build
folder, started at 17:14 UTC at commit bb8cf2e. Before its ECO stage
started, the clone was brought to commit 6e1ba71, which changed only
``flow/eco.tcl`` (an input of the ECO stage alone) and
``signoff/pending`` (not an input of any stage). ``make view_check``
after the run printed "inputs unchanged, stage kept" for every stage from
synthesis to the GDS, so each stage's inputs equal those of commit 6e1ba71.
The base route equals run 5's byte for byte (``6_final.def`` and
``6_final.v`` of the base variant have the same MD5), and the ECO's result
equals that of trial t1 (``6_final.def`` and ``6_final.v`` of both have the
same MD5; the two final GDS files have the same size, 143,295,452 bytes,
and different MD5 sums, and where they differ was not examined).

Trial t1: the same layout through every group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nardoo.toml -D variant=t1 -j 6`` on trial t1's final
database and GDS (flow variant ``t1`` of the working build, commit 84bd503
for the flow, 6e1ba71 for the configuration), 19:19 to 21:15 UTC::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        17 of 17 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  placement    3 of 3 items passed, 411 s
   PASS  antenna      1 of 1 items passed, 476 s
   PASS  crossings    19 of 19 items passed, 583 s
   PASS  coverage     3 of 3 items passed, 653 s
   PASS  grid         11 of 11 items passed, 836 s
   PASS  parasitics   3 of 3 items passed, 1302 s
   PASS  electrical   46 of 46 items passed, 1305 s
   PASS  slack        99 of 99 items passed, 1313 s
   PASS  corners      21 of 21 items passed, 1318 s
   PASS  routing      5 of 5 items passed, 2746 s
   PASS  macros       11 of 11 items passed, 2997 s
   PASS  exceptions   3 of 3 items passed, 3001 s
   PASS  constrained  40 of 40 items passed, 3002 s
   PASS  clocks       43 of 43 items passed, 3003 s
   PASS  sdc          54 of 54 items passed, 3013 s
   PASS  power        5 of 5 items passed, 3304 s
   PASS  gatesim      24 of 24 items passed, 4339 s
   PASS  ir           2 of 2 items passed, 4441 s
   PASS  rtl          6 of 6 items passed, 4692 s
   PASS  mutants      2 of 2 items passed, 5083 s
   PASS  lvs          25 of 25 items passed, 6145 s
   PASS  drc          3 of 3 items passed, 6956 s
           note: not counted: 1018 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       16 of 19 items passed, 0 s
           fail excepted_endpoints: 5182, recorded as 5046 (within 0.02)
           fail power_mw: 49.562, recorded as 48.289 (within 0.966)
           fail wire_length_um: 3.8747e+06, recorded as 3.9556e+06 (within 7.91e+04)
   SIGNOFF FAIL nardoo (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every group of the design passed, the density deck included (the drc
group's three items). ``record`` compares a run's main figures with the
last row of ``runs/signoff.csv``, which is still run 3's; the trial ran
without ``--record``, and run 6 records its own row.

Figures of t1 (sign-off's ``report.json``): setup +0.409 ns and hold
+0.045 ns at worst over all modes and corners; 49.6 mW and 0.28% static
IR drop at the workload; 3.875 m of wire, 308,435 vias, no router marker;
53.4% utilisation after the ECO; clock arrival 2.99 ns at the slow
corner, 116 ps of clock-pin slew, 0.690 ns of port-register skew. The own
checks on t1's netlist and database (``scripts/signoff.sh``'s steps, by
hand)::

   SCAN PASS: 8 chains of 666 to 666 flops, 2078 bits each
   MBIST runs: 1 clean, 11 with faults, 1 clean after them
   MBIST PASS          (20555 cycles from Update-DR to the Capture-DR that saw done, clean run)
   FOURSTATE PASS
   insertion from the clk pad: 3.355 ns (limit 3.5 ns), skew: 0.470 ns (limit 0.6 ns), clock_check: pass

The worst path of each mode is in ``worst_paths.rst``, from run 6's own
timing reports.

Run 6: verdict
~~~~~~~~~~~~~~

Stage times of run 6 (eight threads, with the trials sharing the cores):
synthesis to placement 18 minutes, tree 10, global route 25, detailed
route 58, ECO round 1 and round 2 with their extractions 108 (19:07 to
20:55), final report and GDS 12; sign-off from 21:07 to 22:29, then the own
checks; ``make signoff`` took 5 h 19 min in all (``/usr/bin/time``). The
tool's lines::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  bench        17 of 17 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 238 s
   PASS  placement    3 of 3 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  crossings    19 of 19 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 407 s
   PASS  grid         11 of 11 items passed, 414 s
   PASS  electrical   46 of 46 items passed, 421 s
   PASS  slack        99 of 99 items passed, 443 s
   PASS  macros       11 of 11 items passed, 448 s
   PASS  corners      21 of 21 items passed, 464 s
   PASS  constrained  40 of 40 items passed, 809 s
   PASS  clocks       43 of 43 items passed, 809 s
   PASS  exceptions   3 of 3 items passed, 810 s
   PASS  sdc          54 of 54 items passed, 814 s
   PASS  routing      5 of 5 items passed, 1773 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  power        5 of 5 items passed, 1957 s
   PASS  ir           2 of 2 items passed, 2165 s
   PASS  rtl          6 of 6 items passed, 2464 s
   PASS  mutants      2 of 2 items passed, 2557 s
   PASS  lvs          25 of 25 items passed, 3692 s
   PASS  drc          3 of 3 items passed, 4929 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nardoo: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and of ``scripts/signoff.sh``'s own checks on run 6's final netlist and
database::

   SCAN PASS: 8 chains of 666 to 666 flops, 2078 bits each
   MBIST PASS
   FOURSTATE PASS
   insertion from the clk pad: 3.355 ns ... (limit 3.5 ns)
   skew: 0.470 ns (limit 0.6 ns)
   failed steps: none
   7 passed, 0 failed

``lock`` is not applicable in a clone outside the project's own folder; it
passed in trial t1 and in CI at the same commit. The figures that run 6
wrote to ``runs/signoff.csv`` equal trial t1's (setup +0.409 ns, hold
+0.045 ns, 49.56 mW, 3.875 m of wire, 797,968 um2 of cells).
``signoff/pending`` held only the project's two drift rows, which sign-off
does not read.

Release 1.0
-----------

Release 1.0 is commit 21f5904, the commit that recorded run 6. The release
run was made from a fresh clone of that commit beside the project's other
checkouts, so that ``lock`` compares the locked files, with its build
folder a copy of run 6's (which ``make signoff`` had filled from an empty
folder, at the same stage inputs). The commits after 6e1ba71 changed
documents, records and own scripts, none of a stage's inputs, so every
stage printed "inputs unchanged, stage kept" and the database, netlist and
GDS are run 6's. Then, in the clone::

   make signoff NUM_CORES=8                      # 23:01 to 00:32, 1 h 30 min
   signoff run signoff/nardoo.toml --release -j 8   # 00:32 to 02:10, 1 h 39 min

``make signoff`` printed::

   synth: inputs unchanged, stage kept
   ...
   gds: inputs unchanged, stage kept
   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults
   failed steps: none
   7 passed, 0 failed

and the release run, with the release bars, under which nothing may be
open::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  bench        17 of 17 items passed, 282 s
   PASS  antenna      1 of 1 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  placement    3 of 3 items passed, 323 s
   PASS  crossings    19 of 19 items passed, 403 s
   PASS  parasitics   3 of 3 items passed, 664 s
   PASS  electrical   46 of 46 items passed, 668 s
   PASS  slack        99 of 99 items passed, 678 s
   PASS  corners      21 of 21 items passed, 686 s
   PASS  grid         11 of 11 items passed, 903 s
   PASS  coverage     3 of 3 items passed, 947 s
   PASS  macros       11 of 11 items passed, 994 s
   PASS  routing      5 of 5 items passed, 1447 s
   PASS  exceptions   3 of 3 items passed, 2266 s
   PASS  clocks       43 of 43 items passed, 2266 s
   PASS  constrained  40 of 40 items passed, 2267 s
   PASS  sdc          54 of 54 items passed, 2280 s
   PASS  power        5 of 5 items passed, 2283 s
   PASS  gatesim      24 of 24 items passed, 2316 s
   PASS  ir           2 of 2 items passed, 2705 s
   PASS  rtl          6 of 6 items passed, 3216 s
   PASS  mutants      2 of 2 items passed, 3258 s
   PASS  lvs          25 of 25 items passed, 4386 s
   PASS  drc          3 of 3 items passed, 5887 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run 6's and the README's: setup +0.409 ns, hold
+0.045 ns, 49.56 mW, 3.875 m of wire, 797,968 um2 of cells, 32,200 logic
cells, 1,459 frames/s, 205 solve cycles, 20,705 MBIST cycles in the bench,
98.4% of lines and 95.4% of branches covered. No README figure had to be
corrected. The kit's extra DRC rules were not run, as sign-off notes for a
release of over 10,000 cells. The stricter antenna deck ran on the same
GDS beside these runs (``antenna.rst``) and found one gate above the 220
that may stand, which the release bars do not judge; it stays open.

Run 7: the channel trunk from an empty folder (ended unfinished)
-----------------------------------------------------------------

Run 7 was ``make signoff RECORD=1 NUM_CORES=8 JOBS=12`` in a fresh clone of
commit 8148ccd (``CLOCK_TRUNK=1``), its build folder empty at the start.
Synthesis to the tree took 24 minutes; global route passed without
GRT-0228 and without overflow; detailed route and the final report ran;
ECO round 1 ran with its clock step (routed sinks 2.665 to 3.243 ns, 113
pin groups raised by 123 buffers, 11 falling-edge registers by 32). The
run was in ECO round 2 when its machine was shut down, and its build folder
went with the machine. The ECO's final database, the GDS and sign-off were
not reached, so run 7 gives no verdict and no figure beyond these log
lines. Its pre-ECO routed database gave the strict antenna deck's result in
``antenna.rst``. The commits after 8148ccd changed the tree stage and the
ECO, so the closing run starts again from an empty folder at the latest
commit (run 8).

Run 8: the channel trunk from an empty folder
----------------------------------------------

Run 8 was ``make signoff RECORD=1 NUM_CORES=12 JOBS=12`` in a fresh clone
of commit eaccd1d, its build folder empty at the start (11:25 to 15:29):
synthesis to the tree 17 minutes, global route 15, detailed route and final
report 27, both ECO rounds without clock steps (FLW-1114 "off") 56, GDS
with seal ring and fill 8, sign-off and the own checks 121 (13:28 to
15:29). The tool's verdict::

   SIGNOFF FAIL nardoo (not signed off): 24 passed; failed: grid, ir, lvs, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The failing lines::

   FAIL  grid         9 of 11 items passed, 330 s
         fail connected/VDD: 26 pins and shapes are cut off: clk_trunk_root/VDD, Metal1 (3699.140um, 3120.720um) - ...
         fail connected/VSS: 26 pins and shapes are cut off: clk_trunk_root/VSS, ...
   FAIL  slack        96 of 99 items passed, 374 s
         fail setup/func/slow_1p08V_125C: -0.23973 ns (at least 0), u_core.u_mbist/bist_data$_DFFE_PN0P_/Q to u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BIST_DIN[4]; 8 of 12801 endpoints miss, by 1.697 ns in all
         (the same path in the bist and tap modes)
   ERROR ir           0 of 2 items passed, 1789 s
         error drop/VDD: VDD is not in one piece; see the check grid
   FAIL  lvs          24 of 25 items passed, 3337 s
         fail opens: 1 opens: VDD is in 2 pieces, the smallest with clk_trunk_root/VDD (3704.88, 3120.39)

Every other group passed, drc (3 of 3), routing, electrical (46 of 46),
clocks (43 of 43), antenna, gatesim, rtl and mutants among them. The own
checks passed 6 of 7 (``failed steps: signoff``): SCAN PASS (8 chains of
666 flops), MBIST PASS (1 clean run, 11 with faults, 1 clean after them),
FOURSTATE PASS, utilization 52.2%, size, and the clock script on the
final extracted database::

   insertion from the clk pad: 2.865 ns ... (limit 3.5 ns)
   earliest arrival: 2.329 ns at u_core.u_mbist/fail_addr[3]$_DFFE_PN0P_/CLK
   skew: 0.536 ns (limit 0.6 ns)
   macro pins: 2.400 to 2.707 ns

So the channel trunk, built at the tree stage and with no clock step in the
ECO, meets both clock limits on the final database (3.355 ns and 0.470 ns in
run 6 with the tool's tree and the ECO's clock step).

Causes:

- grid, ir and lvs have one cause. ``flow/clock_trunk.tcl`` put the trunk's
  root buffer at (3,698.88, 3,118.50) um, east of bank 3 under the ``clk``
  pad, in a strip of the top macro row that has no rows and so no rails;
  the buffer was FIRM, so no legaliser moved it, and its supply pins touch
  nothing. The trunk buffers now go on the nearest row segment that holds
  them (FLW-1116). Trial t9 (run 8's placement, tree stage again at the
  next commit, three threads) put the root at (3,698.88, 2,487.24) um, on
  the channel's top row below bank 3, 632.7 um from the old spot, and
  ``check_power_grid`` on its tree database printed "All shapes on net VDD
  are connected" and the same for VSS. The pad now drives the wire down to
  the root. The clock script on t9's tree database read 3.465 ns and
  0.450 ns (trial ``trunk11``: 3.271 ns and 0.450 ns), so the longer pad
  net costs about 0.19 ns of insertion; t9 was not routed.
- slack: ECO round 2's hold repair put a delay cell (``hold22632``,
  ``sg13g2_dlygate4sd3_1``, 0.710 ns at the slow corner) on the MBIST data
  register's output, ahead of the whole buffer tree that carries it to the
  macros' ``A_BIST_DIN`` pins, for a hold miss at one macro pin. On round 1's database the same
  path read +0.574 ns (single-corner STA, flow SDC, round 1's slow
  extraction); on the final database, in the same single-corner STA with
  either the flow's or sign-off's extraction, -0.240 ns, as sign-off read.
  The ECO's own two-corner session printed +0.52 ns for the clk group after
  that repair, so it did not see the miss. That session's view of the cell
  it has just inserted is the open question; a single-corner check after
  each round, and a delay cell at the missing pin instead of at the
  broadcast's root, are the candidate fixes, neither written nor run.

``runs/signoff.csv`` in run 8's clone got its figures, which are not kept,
since the run failed.

Run 9: SIGNOFF PASS with the channel trunk
------------------------------------------

Run 9 was ``make signoff RECORD=1 NUM_CORES=12 JOBS=12`` in a fresh clone
beside the project's checkout, its build folder empty at the start (17:09 to
19:14). The clone was made at commit f761c0f and fast-forwarded to commit
0f76d43 during the tree stage, before the ECO began; 0f76d43 changed only
``flow/eco.tcl``, the new ``flow/eco_pin_hold.tcl`` and the ECO stage's
input list in the ``Makefile``, so every stage before the ECO had the same
inputs at both commits, and the ECO, the GDS and sign-off ran from 0f76d43.
Times: synthesis to the tree 9 minutes, global route 10, detailed route and
final report 21, both ECO rounds 29 (FLW-1114 "off"), GDS with seal ring
and fill 5, sign-off 44 and the own checks 7. The tool's verdict::

   SIGNOFF PASS nardoo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passed (2 of 2), since the clone lay beside the project's
checkout. ``record`` wrote 17 figures to the clone's ``runs/signoff.csv``,
which this commit carries. The own checks passed 7 of 7 (``failed steps:
none``): SCAN PASS, MBIST PASS (1 clean run, 11 with faults, 1 clean after
them), FOURSTATE PASS, utilization 52.2% placed, size (32,200 logic cells),
and the clock script on the final extracted database::

   insertion from the clk pad: 2.914 ns at u_core.u_motion_est/g_region[4].total[3][24]$_SDFF_PP0_/CLK (limit 3.5 ns)
   earliest arrival: 2.388 ns at u_core.u_mbist/fail_addr[3]$_DFFE_PN0P_/CLK
   skew: 0.526 ns (limit 0.6 ns)
   macro pins: 2.460 to 2.716 ns

Against run 8, each class that failed there:

=========================  =========================================  ==========================
Sign-off group             Run 8 (eaccd1d)                            Run 9 (0f76d43)
=========================  =========================================  ==========================
grid                       FAIL: 26 pins cut off on VDD and on VSS    PASS, 11 of 11
ir                         ERROR: VDD not in one piece                PASS, 2 of 2, drop 0.28%
lvs                        FAIL: VDD in 2 pieces                      PASS, 25 of 25
slack                      FAIL: setup -0.240 ns, 8 endpoints         PASS, 99 of 99
setup, worst (slow)        -0.240 ns (MBIST data to ``A_BIST_DIN``)   +0.271 ns (same path)
hold, worst (fast)         not recorded                               +0.050 ns
clock script, final        2.865 ns, 0.536 ns                         2.914 ns, 0.526 ns
=========================  =========================================  ==========================

- grid, ir and lvs: the trunk's root buffer stood on the channel's top row
  below bank 3 (FLW-1116: "clk_trunk_root at (3698.88, 2487.24) um,
  632.68 um from its aim", as in trial t9), with its rails.
- slack: the worst setup path is still the MBIST data broadcast into bank
  0's ``A_BIST_DIN[4]``, now at +0.271 ns with no delay cell on it
  (``runs/worst_paths.rst``). The ECO's hold pass put its delay cells on
  the missing pins (``runs/eco.rst``, "Hold delay at the missing pin"):
  5 in round 1 and 46 in round 2, and ``repair_timing -hold`` added 0 and 4.
  A single-corner STA of the flow SDC on the final database with its
  extraction (a script outside the repository) read +0.63 ns on the same
  broadcast path, and -1.29 ns at ``spi_miso``, whose output budget counts
  from the mean clock arrival; that script's reading of the port was not
  traced further. Sign-off's ``slack`` group, which times the port in every
  mode and corner, passed.

Other figures of run 9 (sign-off's ``report.json``): utilization 53.5%
after the ECO, 50,033 placed cells, 803,523 um2 of standard cells, 3.88 m
of wire, 0 router violations, 0 DRC markers in the three decks, 48.7 mW on
the workload at the typical corner (17.2 mW of it in the clock), static IR
drop 0.28% (3.3 mV). Setup in the ``shift`` and ``capture`` modes +1.416
ns at the slow corner. The strict antenna deck on run 9's GDS is in
``runs/antenna.rst``.

The broadcast of the MBIST data bit to the 64 data inputs of ten macros
is a chain of about 50 buffers, built by placement repair under the
fanout limit of 8 (about 11.2 ns of data path); it is the chip's worst
setup path in every clk mode. No stage builds it as a tree; that is a
weakness of the placement stage, left as it is.

Run 10: the closing run repeated at one commit
----------------------------------------------

Run 9's clone was fast-forwarded during its tree stage. Run 10 repeats it
with no such step: ``make signoff RECORD=1 NUM_CORES=12 JOBS=12`` in a fresh
clone of commit 0f76d43 beside the project's checkout, its build folder
empty at the start (19:19 to 21:30, with the strict antenna deck on run 9's
GDS and a layout comparison sharing the machine for its first hour). Times:
synthesis to the tree 8 minutes, global route 10, detailed route and final
report 23, both ECO rounds 32, GDS with seal ring and fill 5, sign-off 47
and the own checks 6. The tool's verdict::

   SIGNOFF PASS nardoo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed 7 of 7 (``failed steps: none``), the clock script on
the final extracted database reading 2.914 ns and 0.526 ns as in run 9.

Run 10 built the same chip as run 9. The placement, tree and routed
databases of the base variant (``3_place.odb``, ``4_cts.odb``), the base
and final DEF and the final netlist have the same MD5 sums in both build
folders, and ``strmcmp`` found the two final GDS files equal (exit code 0;
their MD5 sums differ, by the time stamps in the GDS header). Of the 134
figures in sign-off's ``report.json`` only ``rtl_simulation_s`` differs
(18.4 s and 17.3 s), and the 17 figures that ``record`` wrote to
``runs/signoff.csv`` are the same. So the strict antenna deck's result on
run 9's GDS (``antenna.rst``, 0 markers) holds for run 10's.

Release 1.1
-----------

Release 1.1 is commit 237e260, the chip of closing runs 9 and 10 with the
channel clock trunk. It differs from 0f76d43 only in documents and
records. The release run was made in a fresh clone of 237e260 beside the
project's checkout, so that ``lock`` compares the locked files, with its
build folder a copy of run 10's, which ``make signoff`` had filled from an
empty folder at 0f76d43. Every stage printed that its inputs were
unchanged, so the database, netlist and GDS are run 10's. Then, in the
clone::

   make signoff NUM_CORES=8 JOBS=8                    # 00:09 to 00:56, 46.6 min
   signoff run signoff/nardoo.toml --release -j 8     # 00:56 to 01:41, 45.5 min

``make signoff`` printed::

   synth: inputs unchanged, stage kept
   floorplan: inputs unchanged, stage kept
   place: inputs unchanged, stage kept
   check_place: inputs unchanged, stage kept
   cts: inputs unchanged, stage kept
   grt: inputs unchanged, stage kept
   route: inputs unchanged, stage kept
   final: inputs unchanged, stage kept
   eco: inputs unchanged, stage kept
   eco_final: inputs unchanged, stage kept
   gds: inputs unchanged, stage kept
   ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults
   failed steps: none
   7 passed, 0 failed

and the release run, under whose bars nothing may be open::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   ...
   PASS  lvs          25 of 25 items passed, 2090 s
   PASS  drc          3 of 3 items passed, 2723 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs' figures equal run 9's and the README's table at 237e260: setup
+0.271 ns, hold +0.050 ns, 48.68 mW, 3.882 m of wire, 803,520 um2 of cells,
1,459 frames/s, 205 solve cycles and 20,705 MBIST cycles in the bench. The
own checks read 2.914 ns and 0.526 ns for the clock. The kit's extra DRC
rules were not run. Commit 237e260 is tagged ``v1.1``.

Runs 12 to 15: the MBIST collars
--------------------------------

The closing runs of the release 1.2 RTL (freeze 16f0f73) are recorded in
``runs/bist.rst``: run 12 (4b5b2b5) failed ``clocks`` on a 1.46 mm leaf
net, run 13 (805153d) failed ``equiv``, ``power``, ``ir``, ``gatesim``,
``rtl`` and ``slack`` (bank 6's clock below a clock gate; a hold miss at
bank 3), run 14 (dc9cd88) ended unfinished when its machine was shut down,
and run 15 (dc9cd88), ``make signoff RECORD=1 NUM_CORES=12 JOBS=12`` from
an empty build folder in a fresh clone, printed::

   PASS  lvs          25 of 25 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 2744 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nardoo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   failed steps: none
   9 passed, 0 failed

with setup +0.466 ns, hold +0.073 ns, 54.09 mW on the workload, 4.026 m of
wire and 850,070 um2 of cells. The kit's extra DRC rules were not run.

Release 1.2
-----------

Release 1.2 is commit 612b306, which differs from dc9cd88 (closing run 15)
only in documents, records and the removal of the ``release_1_2`` pending
row. Run 15's clone, beside the project's checkout so that ``lock``
compares the locked files, was moved to 612b306 (``git pull``) with its
build folder as run 15 left it, and then::

   signoff run signoff/nardoo.toml --release -j 12     # 12:13 to 13:02

printed, under the release bars where nothing may be open::

   PASS  lvs          25 of 25 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 2554 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run 15's: setup +0.466 ns, hold +0.073 ns, 54.09 mW,
4.026 m of wire, 850,070 um2 of cells, 1,459 frames/s, 205 solve cycles and
20,705 MBIST cycles in the bench. Commit 612b306 is tagged ``v1.2``.
