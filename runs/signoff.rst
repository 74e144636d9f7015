Full sign-off runs
==================

The chip is flat, so sign-off's timing is the flat timing: every mode
(func, bist, tap, shift, capture) at the slow, typical and fast corners on
the whole routed layout, with the macros by their Liberty. Lines below are
the tool's own. Pending items and their causes stand in
``signoff/pending``.

Run 1: the routed database before the ECO
-----------------------------------------

``signoff run signoff/nardoo.toml -j 8 --record`` on the database and GDS of
``route.rst`` (commit e79439b), with the configuration of commit 91bfe46 and
``patience = 4``. It ran every group, and stopped after 3 hours in the kit's
extra DRC rules when the machine ran out of memory and the kernel ended the
sign-off process (18.6 GB) while ECO runs shared the
machine. So it wrote no ``report.json`` and no row of ``signoff.csv``. Its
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

.. RUN 2
