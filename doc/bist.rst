========================================
Nardoo-BGC memory BIST on the test floor
========================================

The chip tests its ten SRAM macros with a March C- engine that runs on the
core clock. The tester starts the engine and reads its result through the
IEEE 1149.1 TAP, so a memory test needs only the five TAP pins, ``clk``,
``rst_n`` and the two scan control pins held low. The engine runs all ten
macros in parallel over one address counter and keeps, for each macro, a
sticky fail flag and the address of its first failing read. The TAP has no
boundary-scan register.

The test assumes functional mode (``test_mode`` = 0, ``scan_en`` = 0), a
running ``clk`` (88 MHz nominal) and no frame in progress. Holding
``pix_frame`` low is enough, because a start that arrives during a frame
waits for that frame to end. ``pix_clk`` may run or stop.

Instructions
============

The instruction register is 4 bits long and captures 0b0001. After
Test-Logic-Reset it holds IDCODE. Codes other than those below select
BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Code
     - Instruction
     - DR bits
     - Capture-DR and Update-DR
   * - 0x1
     - IDCODE
     - 32
     - captures 0x14E42001. Update-DR has no effect.
   * - 0x8
     - MBIST_START
     - 1
     - captures the present request level. Update-DR sets the level to the
       shifted bit, and a change from 0 to 1 starts a run.
   * - 0x9
     - MBIST_STATUS
     - 121
     - captures the result while the synchronized done flag is 1, and all
       zeros otherwise. Update-DR has no effect.
   * - others
     - BYPASS
     - 1
     - captures 0.

Data registers
==============

Every register shifts out bit 0 first, and TDI enters at the top bit of the
selected length (bit 31 for IDCODE, bit 120 for MBIST_STATUS, bit 0 for the
one-bit registers). TDO is driven only in Shift-IR and Shift-DR and is 0 in
every other state.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 0
     - done
   * - 1 + m
     - fail flag of macro m (m = 0 to 9)
   * - 11 + 11m to 21 + 11m
     - first failing address of macro m, LSB in bit 11 + 11m, 0 while the
       macro has not failed

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 15 45 40

   * - m
     - Memory
     - Addresses tested
   * - 0 to 3
     - background copy A, banks 0 to 3 (2048x64)
     - 0 to 2,047
   * - 4 to 7
     - background copy B, banks 0 to 3 (2048x64)
     - 0 to 2,047
   * - 8, 9
     - event FIFO macros 0 and 1 (512x64)
     - 0 to 511

The first failing address is that of the first failing read in time. March
C- runs downward in two of its elements, so it is not always the lowest
failing address. A passing run reads done = 1 and all 120 other bits 0.

Pin timing
==========

TCK runs at up to 10 MHz, and its periods from the rising edge into
Select-DR-Scan to the one that leaves Capture-DR are at most 10 us. If
those two periods together exceed 2,052 ``clk`` periods (23.3 us at
88 MHz), as when TCK stops between those edges, a run that starts in them
can be captured as done with its result already cleared, which reads as a
pass. The tester drives TMS and TDI on the falling TCK edge, and the TAP
takes them on the rising edge. TDO changes on the falling edge, so the bit
that belongs to a rising edge is valid from the falling edge before it to
the falling edge after it, and the tester strobes it at the later one. The budgets behind these figures are in the integration
notes (``doc/integration.rst``, section TAP and tester).

Running the test
================

The sequence below starts in Run-Test/Idle. An IR scan is TMS 1, 1, 0, 0,
then four shift edges with TMS 0, 0, 0, 1 and the code on TDI (bit 0
first), then TMS 1, 0, which is 10 TCK cycles back to Run-Test/Idle. A DR
scan of n bits is TMS 1, 0, 0, then n shift edges with TMS 1 only on the
last one, then TMS 1, 0, which is n + 5 cycles.

#. Hold ``rst_n`` low for at least two ``clk`` cycles and release it. Reset
   the TAP with ``tap_trst_n`` or with five TCK cycles at TMS = 1, then give
   one cycle at TMS = 0 to reach Run-Test/Idle. The core must have left
   reset (two rising ``clk`` edges after ``rst_n`` rises) before step 3,
   because a request raised earlier is not seen as a change.
#. IR scan with 0x8 (MBIST_START). TDI 0, 0, 0, 1 and TDO 1, 0, 0, 0.
#. One-bit DR scan with TDI = 1. TDO returns the old request level, which is
   0 after a TAP reset. The run is requested at the rising edge that leaves
   Update-DR.
#. Stay in Run-Test/Idle with TCK running for at least 2,400 TCK cycles at
   10 MHz with ``clk`` at 88 MHz. With other clock rates the wait is 20,500
   ``clk`` periods plus 3 TCK periods.
#. IR scan with 0x9 (MBIST_STATUS). TDI 1, 0, 0, 1 and TDO 1, 0, 0, 0.
#. 121-bit DR scan with TDI = 0. If bit 0 (the first bit out) is 0, the run
   has not finished, and the DR scan is repeated. Polling can use one-bit
   DR scans, which read done alone, followed by one 121-bit scan once done
   reads 1.

To run again, write 0 and then 1 to MBIST_START, or reset the TAP and write
1. A second start during a run is ignored and is not queued.

Run length
==========

The engine waits four quiet cycles before it raises A_BIST_EN, makes ten
accesses to each of the 2,048 words, and ends with two cycles to drop
A_BIST_EN and three to drain the read pipeline, which gives
4 + 20,480 + 2 + 3 = 20,489 core cycles. The request crosses from TCK to
``clk`` through two flops and an edge register first.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Interval
     - Core cycles
     - Run
   * - A_BIST_EN guard start (``bist_active`` rises) to done
     - 20,489
     - ``scripts/tap_trace.py rtl``
   * - rising edge leaving Update-DR of MBIST_START to done
     - 20,493
     - ``scripts/tap_trace.py rtl``
   * - Update-DR to the first Capture-DR that reads done = 1, polling with
       one-bit scans every 6 TCK cycles
     - 20,555
     - ``scripts/mbist_sim.py`` and ``scripts/tap_trace.py`` on the RTL, and
       ``scripts/mbist_sim.py`` on the final netlist ``6_final.v`` of trial
       t1, which is run 6's netlist (20,554 in some of its runs with an
       injected fault, by where the polling falls)
   * - the same, in the bench's ``+test=mbist`` run, which polls differently
     - 20,705
     - sign-off run 2 at commit c36b0c5, figure ``bench_bist_cycles``

The first three rows come from commit 7aca3d1, whose RTL is unchanged since
the freeze at 38364ff. At 88 MHz the run takes 232.9 us from Update-DR to
done, and every figure is well inside the specification's 50,000 cycles.

Resets during a run
===================

The two reset domains are independent. The request synchronizer and its
edge register in the core have no reset and follow the request level at all
times, so neither reset can start a run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect on a run
     - Afterwards
   * - ``rst_n`` low
     - The engine returns to idle at once, a pending start is dropped, and
       done is cleared. A_BIST_EN falls together with the BIST enables,
       without the guard cycle, and the macro contents are lost. The TAP
       keeps its state, its IR and the request level. The fail flags and
       addresses have no reset and are cleared by the next run.
     - A capture on the fourth rising TCK edge after ``rst_n`` falls, or on
       a later one, reads all zeros. A capture on an earlier edge reads
       either the whole result of the last run or all zeros. A request
       level that is still 1 does not start a new run. To start one, write
       0 and then 1.
   * - ``tap_trst_n`` low
     - The TAP goes to Test-Logic-Reset, the IR holds IDCODE, the request
       level and the done synchronizer are cleared and TDO is 0. The core is
       not touched, so a run in progress completes and a pending start
       still runs.
     - Load IR 0x9 again to read the result. Writing 1 to MBIST_START starts
       a new run once the present one has ended.
   * - Test-Logic-Reset through TMS
     - As ``tap_trst_n``, except that the done synchronizer keeps its value.
     - As ``tap_trst_n``.

At the end of a run every background word is 0 and the chip is in
background-load mode, which discards pixels until the next frame start.

Example
=======

The scans below are those of the MBIST testbench (``tests/mbist/mbist_tb.sv``
as of commit 7aca3d1) as printed by ``scripts/tap_trace.py``. The RTL and the
ECO's final netlist
(``build/flow/results/ihp-sg13g2/nardoo/eco/6_final.v``) give the same bits.
TMS is listed from the Capture edge to the edge that leaves Update, and TDI
and TDO from the Shift edges, bit 0 first. The core cycle is the bench's
count at the Capture edge.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 22 22 22

   * - Scan
     - Bits
     - Core cycle
     - TMS
     - TDI
     - TDO
   * - IR, IDCODE
     - 4
     - 119
     - 0000110
     - 1000
     - 1000
   * - DR, IDCODE
     - 32
     - 198
     - 0, 31 x 0, 1, 1, 0
     - 32 x 0
     - 1000 0000 0000 0100 0010 0111 0010 1000
   * - IR, MBIST_STATUS
     - 4
     - 533
     - 0000110
     - 1001
     - 1000
   * - DR, MBIST_STATUS before the run
     - 121
     - 612
     - 0, 120 x 0, 1, 1, 0
     - 121 x 0
     - 121 x 0
   * - IR, MBIST_START
     - 4
     - 1730
     - 0000110
     - 0001
     - 1000
   * - DR, MBIST_START
     - 1
     - 1809
     - 0110
     - 1
     - 0
   * - IR, MBIST_STATUS
     - 4
     - 1871
     - 0000110
     - 1001
     - 1000
   * - DR, MBIST_STATUS, 387 polls
     - 1
     - 1950, then every 6 TCK cycles
     - 0110
     - 0
     - 0
   * - DR, MBIST_STATUS, poll that sees done
     - 1
     - 22390
     - 0110
     - 0
     - 1
   * - DR, MBIST_STATUS after the run
     - 121
     - 22443
     - 0, 120 x 0, 1, 1, 0
     - 121 x 0
     - 1, then 120 x 0

Read from the last bit out to the first, the IDCODE bits give 0x14E42001.
The last scan reads done = 1 with no fail flag, which is a passing run.
The run that gave this table started from random flop and memory contents
(Verilator seed 1) and has no failing macro, so the address fields are not
exercised in it.
