MBIST distribution and the write bus
====================================

Cause
-----

At release 1.1 (runs 9 and 10) the chip's worst setup path in the func,
bist and tap modes was the MBIST data bit, from ``u_mbist/bist_data`` to
bank 0's ``A_BIST_DIN[4]``, at +0.271 ns at the slow corner. One register
drove 640 macro data pins over the whole die, and placement repair built
that net as a chain of 55 buffers (288 in its tree). The BIST address,
enables and the engine's compare of all ten macros' read data crossed the
die the same way, and any change to placement could move the chip's worst
path.

``scripts/net_spans.py`` follows every net of the final database from its
driver through buffers and inverters to its sinks. On run 10's database
(the same layout as run 9's) it flagged these broadcasts, with a chain of
more than eight buffers or sinks spread over more than 2 mm. Slacks are
sign-off's, at the slow corner, read from its per-mode timing on that
database::

   class     depth  bufs  sinks  width_um height_um  root net
   bist         55   288    643    3249.8    1395.9  u_core.bist_data
   bist          8    17     13    2473.9    1395.9  u_core.bist_addr[0]
   bist          5    34    161    2738.9    1318.8  u_core.u_mbist/expect2
   scan_en      17   907   5355    3369.1    2086.6  scan_en (port)
   test_mode     4     4     13    2550.7    1292.8  test_mode (port)
   reset        10   129    737    3369.1    2086.6  u_core.rst_core_n
   other        22    71    129    2725.5    1395.9  u_core.u_bg_store/macro_lane[0]
   other        12    25     33    3083.0    1395.9  u_core.u_bg_store/macro_data[13]
   other        10   264   1617    1140.5     653.8  u_core.u_motion_est/clear
   other         9    26    148     503.3     165.9  u_core.u_motion_est/u_solve/phase[5]
   other         7     7      2    2701.8     441.5  pix_data[5] (port)
   other         2     5      5    2473.9      55.4  u_core.u_bg_store/macro_ren[0]

The full list had 21 BIST broadcasts, all the address bits, enables and
``bist_active`` among them, and the configuration registers had none (worst
depth 5, widest 986 um).

Structure
---------

The BIST distribution and the write bus were given a designed structure
(``doc/spec.rst``, "BIST distribution" and "Background store", review rows
B1 to B9):

- Each SRAM wrapper holds an MBIST collar, a copy of the engine's macro
  control registers loaded from a 17-bit command on the same edge as the
  engine's own, so the cycle count at the TAP is unchanged. The collar's
  data register drives only its own macro's 64 pins, and the collar checks
  its own macro's reads and returns one registered mismatch bit.
- ``flow/bist_fanout.tcl`` builds each collar's data fan-out before
  placement repair: eight four-drive buffers along the pin edge, one for
  each eight neighbouring pins.
- Each wrapper registers the write data and lane enables itself, so the
  64 data and 64 mask pins are driven from beside the macro.

The others need no structure of their own, for these reasons:

- ``scan_en`` is held by case analysis in every mode except capture, where
  it is a tester input at 20 MHz with 20 ns of input delay. It had +3.12 ns
  at the event link's falling-edge registers, and the chain's depth does
  not touch shift.
- ``test_mode`` is constant in all five modes and is never timed.
- The core reset's release is timed as recovery at 88 MHz, with +2.46 ns
  in func (+4.66 ns in shift and capture). A pipelined release would add
  cycles to the reset seen at every port, which the interface
  specification fixes.
- ``motion_est/clear`` (1,617 accumulator registers within 1.1 mm, +4.94
  ns) and the solver's ``phase[5]`` decode (148 sinks within 0.5 mm,
  +2.81 ns) are local, single-cycle and met.
- ``pix_data[5]`` is a scan input that also feeds the pixel register. Its
  seven delay cells are hold repair for the shift path, which is the worst
  path of the shift and capture modes (+1.416 ns).
- The background banks' read enables (``macro_ren``) are one register for
  the four banks of a copy (synthesis merged the equal registers), two
  buffers deep, with +8.3 ns.

Placement trials
----------------

Three trials to global placement in the main build folder judged the
structure before any routing, with ``scripts/bist_slack.py`` on placement
estimates (ideal clocks) and ``scripts/net_spans.py``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Trial
     - Engine to collars (ns)
     - Collars to pins (ns)
     - Result to fail flags (ns)
     - Worst BIST chain
   * - collar with a load enable on its registers
     - +4.61
     - +8.33
     - +4.90
     - not measured
   * - command as each register's next value, write bus registers in the
       wrappers
     - +5.39
     - +7.85
     - +5.96
     - 10 (bank 0's data fan-out)
   * - with ``flow/bist_fanout.tcl``
     - +5.38
     - +9.05
     - +5.97
     - 5 (``bist_active``)

In the first trial the collars' load enable reached 160 registers over the
die. Sending each register's next value instead left every command bit
with about ten sinks. In the second, repair strung bank 0's 64 data pins
(spread over 780 um of pin edge) on a chain of ten buffers, which the
fan-out script replaced. The third trial placed the design at 52.4%
utilization.

Constraint check of ``spi_miso``
--------------------------------

A single-corner timing run of the flow SDC on run 9's database, made by a
script outside the repository, read -1.29 ns at ``spi_miso``, while
sign-off's ``slack`` passed it. Sign-off is right. ``nardoo_io.sdc`` sets
the port's output delay from the registers' mean clock arrival with
``at_mean_arrival``, which adds the reference pin only when
``::clock_tree_built`` is set. The script read the SDC without it, so the
5 ns budget counted from the ideal clock edge while the launch carried the
2.60 ns tree::

   2.602   clock network delay (propagated)          <- launch
   7.305 ^ spi_miso (out)
   0.000   11.360   clock network delay (propagated) <- capture, ideal
  -5.000    6.010   output external delay
  -1.294   slack (VIOLATED)

With the flag set before the SDC, the same script read +1.417 ns, and the
flow SDC with sign-off's parasitics read +1.372 ns at the slow corner and
+1.394 ns of hold at the fast one, against sign-off's +1.341 ns and
+1.405 ns. Every script in the repository that reads the SDC on a built
tree (``flow/post_cts.tcl``, ``flow/eco.tcl``, ``flow/eco_extract.tcl``,
``scripts/clock_check.py``, ``scripts/view_check.py``,
``scripts/bist_slack.py``) sets the flag first, and ``flow/final_timing.tcl``
reads the written SDC, which holds the reference pin. No constraint was
changed. ``doc/integration.rst`` now says to set the flag.

Run 12: the first closing run
-----------------------------

Run 12 was ``make signoff RECORD=1 NUM_CORES=8 JOBS=8`` in a fresh clone of
commit 4b5b2b5 beside the project's checkout, its build folder empty at the
start (01:04 to 03:40; niced once run 13 started at 02:31). It printed::

   FAIL  clocks       38 of 43 items passed, 940 s
           fail slew/func/typ_1p20V_25C: 155.17 ps (at most 150), u_core.u_mbist/fail_addr[15]$_DFFE_PN0P_/CLK; 5 of 5691 pins over
   SIGNOFF FAIL nardoo (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, and so did the own checks other than sign-off's
step, the two new ones among them (BIST paths at +4.29 ns or more, worst
BIST chain 5 stages). Setup was +0.554 ns and hold +0.075 ns.

The five pins are MBIST fail-address registers that placement put in the
strip's southwest corner (x = 379 to 419 um). The tree tool hung them on a
leaf buffer of the strip tap's tree at x = 1,842 um, so one net of 1.46 mm
fed six pins; on the tree database it made ``fail_addr[19]`` the latest
sink (3.524 ns on the estimate). Run 10 had the same net to five such
registers and stayed within the limit. No stage of the flow bounds a leaf
net's length, which stays a weakness of the tree stage.

The run's RTL was also superseded: the CI run of 557094c failed its
four-state RTL simulation, because Icarus refused the engine's command
struct with one member written in a procedure and the others by continuous
assignments. Commit 16f0f73 writes the next A_BIST_EN as a signal of its
own, with the same logic, and run 13 rebuilt the chip from it.

Run 13: a macro clock below a clock gate
----------------------------------------

Run 13 was ``make signoff RECORD=1 NUM_CORES=8 JOBS=8`` in a fresh clone of
commit 805153d (RTL freeze 16f0f73), its build folder empty at the start
(02:31 to 04:08 to the GDS). Sign-off failed::

   FAIL  equiv        5 of 6 items passed, 282 s
           fail macros: 2 of 2872 macro inputs differ from the synthesised netlist: u_core.u_bg_store.g_bank[6].u_sram.u_macro/A_BIST_CLK, u_core.u_bg_store.g_bank[6].u_sram.u_macro/A_CLK
   FAIL  slack        95 of 99 items passed, 288 s
           fail hold/func/fast_1p32V_m40C: -0.025928 ns (at least 0), u_core.u_bg_store/macro_addr[1][4]$_DFF_P_/Q to u_core.u_bg_store/g_bank[3].u_sram/u_macro/A_ADDR[4]; 1 of 13404 endpoints miss, by 0.02593 ns in all
   ERROR power        0 of 1 items passed, 336 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 692886.16 ns: event 1: got 0200000250700000 (r 1 c 0 fc 1 It 20592 b 0), expected 72a8000236385a90 ...

The ``gatesim`` group (13 of 24: the workload, drift and edge runs on the
final netlist) and the ``rtl`` group (bank 6's clock inputs) failed for the
same cause. The run was stopped at 04:46, before ``lvs``, ``drc``,
``mutants`` and the own checks had ended.

Bank 6's clock pins hang on ``macro_clock_7``, which ``clock_macros_on.tcl``
fed from ``clk_gate_buffer_0_net``, the buffer after the solver's bank clock
gate (``u_motion_est/u_solve/bank_clk``). The script took any buffered tree
net with room for a load whose arrival suited the macro, and nothing kept
it off the nets below a clock gate. Bank 6 then clocked only while the
solver's gate was open, so the workload's events came out wrong and the
equivalence check found the macro's clock inputs changed. Runs 9, 10 and
12 picked ungated nets by chance. The script now walks up from each
candidate net through buffers and leaves out every net below a clock gate,
a test clock mux or an inverter (``FLW-1081`` counts them).

The hold miss is a bank 3 address register on tap 2's branch launching into
the macro on tap 3's, whose clock arrives 0.24 ns later at the fast corner.
The ECO put one delay cell on the pin, 26 ps short of sign-off's reading.
It has not been traced further.

The tree stage alone was rerun on run 13's placement with the fixed script
(``make cts NUM_CORES=6`` in a scratch clone of 39ec211's flow, its build
folder a copy of run 13's up to placement, every earlier stage kept)::

   [INFO FLW-1081] 10 macros hung on the register tree, aiming at 3.024 ns, 764 tree nets below a clock gate or mux left out

All 20 macro clock pins then trace back through buffers to the ``clk``
pad, where run 13's final database has bank 6's two below
``u_solve/u_bank_gate``. The rest of that trial's flow had not ended when
this was written, and no sign-off ran on it.

Leaf repeater and the macro pin margin
--------------------------------------

Commit a12c7d1 adds ``flow/clock_leaf_repeat.tcl`` to the tree stage: a
register, latch or macro clock pin more than 500 um (Manhattan) from its
net's driver gets an ``sg13g2_buf_8`` repeater halfway to its group's
centre (``FLW-1126``, ``FLW-1127``), which bounds the leaf net that broke
the clock pin slew in run 12. The ECO gives SRAM input pins 0.2 ns of hold
margin, found by a path search of their own (``runs/eco.rst``), for run
13's bank 3 miss. The first version of that search freed the first
search's path ends and crashed OpenROAD (SIGSEGV in ``getProperty``) when
it was tried on run 13's database; commit dc9cd88 reads each search's
endpoints before the next one. That ECO trial was then stopped, and no
sign-off ran on it.

Run 14 was ``make signoff RECORD=1 NUM_CORES=12 JOBS=12`` in a fresh clone
of dc9cd88, its build folder empty at the start. It reached the GDS, and
sign-off had passed every group up to ``lvs`` when its machine was shut
down, before ``drc``, ``goals`` and the own checks ended. Its build folder
was lost with the machine, so none of its figures are used here.

Run 15: the release 1.2 build
-----------------------------

Run 15 was ``make signoff RECORD=1 NUM_CORES=12 JOBS=12`` in a fresh clone
of commit dc9cd88 beside the project's checkout, its build folder empty at
the start: 08:15 to 09:28 to the GDS, 09:28 to 10:14 for sign-off and to
10:17 for the own checks. It printed::

   SIGNOFF PASS nardoo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   9 passed, 0 failed

The tree stage's log::

   [INFO FLW-1081] 10 macros hung on the register tree, aiming at 3.024 ns, 764 tree nets below a clock gate or mux left out
   [INFO FLW-1127] Clock leaf repeat: 7 buffers for 10 clock pins on 6 nets beyond 500 um
   [INFO FLW-1032] Clock balance round 1: latest sink 3.653 ns, 802 pin groups below 3.203 ns raised by 1389 buffers

The ECO put 415 and 50 hold delay cells in round 1 and 71 and 5 in round
2 (``FLW-1120``), 541 in all, 226 of them at macro BIST pins and collar
register inputs. The own checks on the final database and netlist read:

- BIST paths at the slow corner, the same in func, bist and tap
  (``scripts/bist_slack.py`` with sign-off's slow parasitics): engine to
  collars +4.019 ns (``u_mbist/state[2]`` to bank 0's collar
  ``bist_wen``), collars to BIST pins +7.843 ns (FIFO macro 0's
  ``A_BIST_MEN``), no engine path to a BIST pin that bypasses a collar,
  capture registers to collar mismatch +5.614 ns, collar mismatch to the
  fail flags +6.696 ns;
- BIST nets (``scripts/net_spans.py``): 736 broadcasts, deepest chain 6
  stages (``bist_command[4]``, the engine's address bit 3 to the ten
  collars over 2,167 x 1,334 um); 1,146 buffers, inverters and delay cells,
  451 of them delay cells (a split of the same walk by cell master);
- clock (``scripts/clock_check.py``, slow corner, func): insertion 3.110 ns,
  skew 0.542 ns, macro clock pins 2.568 to 2.828 ns;
- scan shift through all eight chains (707 flops, the last 706), 2,201
  bits each, no mismatch; MBIST 20,554 to 20,555 cycles from Update-DR on
  the routed netlist, and each of the 11 injected faults named with its
  macro and first failing address; four-state reset with no unknown
  output; utilization 52.4% placed; 32,901 logic cells (106% of the plan).

The chip's worst setup path in func, bist and tap is now region 0's
``rejected`` flag into the solver's ``reject_pending`` (+0.466 ns at the
slow corner, ``runs/worst_paths.rst``). It is the solver's compare of the
kept regions' sums, about 40 two-input stages of a ripple carry, with
one ``o21ai_1`` driving 81 fF at 1.00 ns, the slowest stage. The ECO's
setup margin of 0.2 ns does not reach it. Upsizing that gate, a register
copy of ``rejected`` beside the solver, or a faster compare in the solver
would move it next. Shift and capture are set by the scan input
``pix_data[6]`` into the event link's falling-edge register (+1.686 ns).

Hold at the fast corner is +0.080 ns in the clk modes (``bg_store``'s
``side_c[3]`` to ``side_d[3]``) and +0.073 ns in shift and capture
(``pix_frame`` into the pixel receiver).

Before and after
----------------

Release 1.1 (run 10's database) against run 12, the first collar design
through sign-off (failed on clock pin slew alone), and run 15, the release
1.2 build. Slacks are sign-off's, setup in ns; the BIST rows are
``scripts/bist_slack.py`` and ``scripts/net_spans.py`` on each final
database.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.1 (run 10)
     - Run 12 (4b5b2b5)
     - Run 15 (dc9cd88), release 1.2
   * - setup, func, bist, tap (slow)
     - +0.271, MBIST data bit to bank 0 A_BIST_DIN[4]
     - +0.554, region ``rejected`` to the solver's ``phase[2]``
     - +0.466, region 0 ``rejected`` to the solver's ``reject_pending``
   * - setup, func, bist, tap (typical)
     - +3.948
     - +4.021
     - +3.026 (``spi_miso``)
   * - setup, func, bist, tap (fast)
     - +4.452
     - +4.501
     - +3.823
   * - setup, shift and capture (slow)
     - +1.416
     - +1.476
     - +1.686
   * - setup, shift and capture (typical)
     - +2.675
     - +2.679
     - +2.834
   * - setup, shift and capture (fast)
     - +3.343
     - +3.342
     - +3.454
   * - hold, every mode (fast)
     - +0.050
     - +0.075
     - +0.073
   * - engine to BIST pins (slow, worst)
     - +0.271 (direct)
     - +4.293 to the collars, +8.112 collars to pins
     - +4.019 to the collars, +7.843 collars to pins
   * - read data to fail flags (slow, worst)
     - +6.333 to the compare
     - +5.170 to the collars' mismatch, +6.278 to the fail flags
     - +5.614 to the collars' mismatch, +6.696 to the fail flags
   * - buffers on BIST nets
     - 1,036, deepest chain 55
     - 957, deepest chain 5
     - 1,146 (451 delay cells), deepest chain 6
   * - standard-cell area (um2)
     - 803,523
     - 845,391 (+5.2%)
     - 850,070 (+5.8%)
   * - power on the workload (typical, mW)
     - 48.68
     - 53.43
     - 54.09

The BIST paths clear the 2.5 ns floor by at least 1.5 ns in run 15 and no
BIST net has a chain of more than six stages. Its BIST nets carry more
cells than release 1.1's because the 226 ECO hold cells at the macro BIST
pins and collar inputs (0.2 ns of margin at macro pins since a12c7d1) and
the earlier hold repair count among them; the split by master was not
recorded for release 1.1. The typical corner's worst setup in the clk
modes is now the SPI output ``spi_miso`` (2.49 ns of pad delay into its
5 pF board load, then the 5 ns output budget); it was not traced why
release 1.1's typical figure was higher.

Area and power grew more than the 346 collar flops explain. The tree
stage's balance added 1,389 buffers in its first round in run 15, 1,709 in
run 12 and 1,107 in run 13, against 569 in run 10. The balance raises pins
towards the latest sink of its first estimate (3.653 ns in run 15), which
the round itself moves, and that stays open.
