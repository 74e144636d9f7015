Mutants that survive the bench
==============================

Sign-off's ``mutants`` group passed in every closing run, but five mutants
survived every bench run at commit 21f5904 (release 1.0)::

   survivor 2 (all): rtl/mbist.sv:195: u_core.u_mbist.read2 is never reset
   survivor 4 (all): rtl/frame_ctrl.sv:302: u_core.u_frame_ctrl.frame_det_min is never reset
   survivor 14 (all): rtl/sync_2ff.sv:20: u_core.u_pixel_rx.u_fifo.g_sync[3].u_read_to_write.sync is never reset
   survivor 102 (control): rtl/mbist.sv:181: the value after 'end else if (state == MARCH) begin' stuck at 0, in the logic of u_core.u_mbist.bist_ren
   survivor 106 (control): rtl/mbist.sv:113: the arm 'if (bist_pending && frame_idle) begin' is never taken, in the logic of u_core.u_mbist.wait_count (Yosys's $pmux, pin S, bit 4 of 5)

Each was traced to what it changes at the chip's pins. The RTL was not
changed.

Survivor 106 only moves the end of an MBIST run: ``wait_count`` is not
loaded when a run starts, so the first run after ``rst_n`` ends three core
cycles early and a run after a completed one four cycles late. The bench's
``mbist`` run now starts two more runs from idle, one after a completed run
and one after ``rst_n``, and reads STATUS over SPI two cycles after and two
cycles before the 20,493 core cycles that ``doc/bist.rst`` gives from the
TCK edge that leaves Update-DR to ``done``. The read is timed so that the
register is sampled right after the chosen clock edge.

The other four stay survivors, for these reasons:

- Survivor 2: a register that loses its reset still clocks during reset,
  so ``read2`` takes ``read1``, which reset holds at 0. The core reset
  stays low for at least two rising ``clk`` edges, and the only reader of
  ``read2`` is held in reset until then. In test mode a short ``rst_n``
  pulse between two edges can leave it at 1 for one edge, but ``done`` is
  0 after reset and the next run clears the fail flags before ``done`` can
  rise, so no port shows it.
- Survivor 4: ``frame_det_min`` is read only by the solve, which needs a
  frame start first, and the same frame start loads it.
- Survivor 14: the pixel reset covers at least two ``pix_clk`` edges, so
  the stage takes 0 from the first stage. After a short reset in test mode
  the stale value reaches only ``full``, which is not used on that edge.
- Survivor 102: with ``bist_ren`` held low in MARCH no macro is read, so
  no compare is made. With fault-free macros every port looks as after a
  passing run. Only a faulty macro shows it, and sign-off's benches cannot
  make one (see the section on survivor 102 below). The own MBIST bench with injected faults (``tests/mbist``,
  ``scripts/mbist_sim.py``) fails on a copy of ``mbist.sv`` with this
  change made by hand ("macro 0 faulty: fail flags 0000000000"); that bench
  is not part of sign-off's mutant count.

These reasons were worked out from the RTL and were not proved.

==============================  ==================  ==================
``--only mutants,bench``        Before (21f5904)    After
==============================  ==================  ==================
All mutants caught              27 of 30 (90%)      27 of 30 (90%)
Control mutants caught          18 of 20 (90%)      19 of 20 (95%)
Bench                           12 runs pass        12 runs pass
Coverage, lines and branches    98.4%, 95.4%        98.4%, 95.4%
Bench time, all runs            45 s (loaded)       34.2 s
==============================  ==================  ==================

The "after" column is from ``signoff run signoff/nardoo.toml --only
mutants``, ``--only bench`` and ``--only coverage`` on the working tree of
the commit that added the test, with four cores. The bench's first run was
timed while two flow runs shared the machine, over the 40 s that sign-off
allows for all runs; the second was not. The netlist simulations
(``gatesim``) have not yet run the new checks, and the control figure
moved by more than the 2% that sign-off's ``record`` check allows, so the
next full sign-off run records its figures again.

Survivor 102 and a stuck-at cell in the bench
=============================================

We tried to catch survivor 102 with sign-off's own bench. Commit c4ea062
added one more MBIST run at the end of the ``mbist`` run, with a stuck-at-1
cell in macro 6 (background copy B, bank 2) at address 0x4D2, bit 45. The
testbench wrote the cell into the memory array of the kit's SRAM model on
every falling ``clk`` edge, as ``tests/mbist`` does, polled done with
one-bit MBIST_STATUS scans, read the whole register as soon as done was set
and expected exactly fail flag 6 with first failing address 0x4D2. It then
cleared the cell.

On the RTL the check works. The ``mbist`` run passed, and it failed on a
copy of ``rtl/mbist.sv`` outside the repository in which ``bist_ren <=
op_read`` in MARCH was replaced by ``bist_ren <= 1'b0``, which is the change
of survivor 102::

   BENCH FAIL at 4468658.30 ns: MBIST fail flags 0000000000 with macro 6 bit 45 stuck at 1 at address 0x4d2, expected 0001000000
   BENCH FAIL: 2 failed checks in run mbist

Sign-off cannot use it, though. Its design check does not allow a bench to
reach inside ``dut``::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/nardoo_tb.sv:1718 dut.u_core, tb/nardoo_tb.sv:1766 dut.u_core

The mutants group simulates each mutated design as a flattened Yosys
netlist, in which the macro is named ``\u_core.u_bg_store.g_bank[6].u_sram.u_macro`` and there is no
``u_core`` scope, so the bench no longer builds there::

   ERROR mutants      0 of 1 items passed, 26 s
           error run: the bench does not build: %Error: tb/nardoo_tb.sv:1718:11: Can't find definition of 'u_core' in dotted scope/variable: 'dut.u_core'

The flat netlists that ``gatesim`` builds spell it
``\u_u_core.u_bg_store.g_bank[6].u_sram.u_macro``. Verilator resolves a
hierarchical name when it builds the bench, and sign-off passes no define
that tells these builds apart, so the injection can neither be skipped on
netlists at run time nor be written once for all three. We found no way to
make the kit's SRAM model fail through the chip's pins alone, so we took the
fault run out again, and survivor 102 stays. ``tests/mbist`` remains
the check that catches it.

================================  =======================  ========================
Figure                            Before (2c728f5)         With the fault run
================================  =======================  ========================
``mutants``, all                  27 of 30 (90%)           not measured (ERROR)
``mutants``, control              19 of 20 (95%)           not measured (ERROR)
``design``                        PASS, 14 of 14           FAIL, ``bench/inside``
``bench``                         12 runs pass             12 runs pass
``coverage``, lines               98.42% (1123 of 1141)    98.69% (1126 of 1141)
``coverage``, branches            95.41% (457 of 479)      95.62% (458 of 479)
Bench time, all runs              47.0 s                   42.9 s
``mbist`` run, simulated time     4,218.9 us               4,471.7 us
``mbist`` run, CPU (best of 3)    4.93 s                   5.15 s
================================  =======================  ========================

The fault run added 253 us of simulated time and about 0.2 to 0.35 s of CPU
time to the ``mbist`` run. The two totals come from runs taken while layout
runs shared the machine, so their difference is noise, and both are over
the 40 s that sign-off aims at for all runs. The newly covered branch is
the fail record in ``rtl/mbist.sv`` (line 236).

These were run, with ``nice -n 10`` and two jobs, on the tree of c4ea062
and of its parent, which has the bench and RTL of 2c728f5::

   signoff run signoff/nardoo.toml --only bench --out /var/cache/nardoo/mut_so/bench -j 2
   signoff run signoff/nardoo.toml --only coverage --out /var/cache/nardoo/mut_so/coverage -j 2
   signoff run signoff/nardoo.toml --only design --out /var/cache/nardoo/mut_so/design -j 2
   signoff run signoff/nardoo.toml --only mutants --out /var/cache/nardoo/mut_so/mutants -j 2

On the parent the output folders were ``bench_before``, ``coverage_before``
and ``design_before``. ``--only mutants`` ran on c4ea062 alone, and the
"before" figures are those recorded above for 2c728f5. The mutant
counter-check was a Verilator build of the bench by hand, with the flags of
sign-off's build, and the ``+test=mbist`` run alone. The ``mbist`` run times
were taken by running each build's binary three times in turn. ``gatesim`` was not run,
since this tree has no flow results. Instead the bench was checked with
``verilator --lint-only`` against the synthesized flat netlist that sign-off
wrote for release 1.0. It fails with the same error, and the bench without
the fault run passes the same lint. ``tests/mbist`` was not run again.

Release 1.2 RTL (adaf851)
=========================

With the MBIST collars, sign-off's ``mutants`` group still passes, at 86.7%
of all mutants (26 of 30) and 90% in control (18 of 20), against 90% and
95% at release 1.1 and the bars of 85% and 70%. These survived the bench in
the CI run of commit 557094c::

   survivor 3 (all): rtl/frame_ctrl.sv:302: u_core.u_frame_ctrl.frame_det_min is never reset
   survivor 4 (all): rtl/mbist_collar.sv:32: u_core.u_event_fifo.u_mem1.u_collar.bist_ren inverted
   survivor 5 (all): rtl/mbist.sv:210: 'mismatch[m] && !fail[m]' stuck at 0 in 'if (mismatch[m] && !fail[m]) begin', in the logic of u_core.u_mbist.fail
   survivor 16 (all): rtl/sync_2ff.sv:20: u_core.u_pixel_rx.u_fifo.g_sync[3].u_read_to_write.sync is never reset
   survivor 110 (control): rtl/mbist.sv:177: u_core.u_mbist.op_read inverted in '(state == MARCH) & op_read', in the logic of u_core.u_bg_store.g_bank[0].u_sram.u_collar.command
   survivor 112 (control): rtl/mbist_collar.sv:32: u_core.u_event_fifo.u_mem1.u_collar.bist_wen stuck at 1

Survivors 3 and 16 are release 1.1's survivors 4 and 14, for the reasons
above. Release 1.1's survivor 2 (``read2`` never reset) is gone with the
engine's read pipeline, and its survivor 102 has the same shape as the new
survivors 5 and 110.

The four MBIST survivors change only what a faulty macro would show. With
fault-free macros a run still writes and reads back every background, so
every port looks as after a passing run, and the bench is locked in this
job, so it gets no faulty macro. Each mutation was made by hand in a scratch
copy of the RTL (for survivors 4 and 112 in a copy of the collar used by the
FIFO's second macro alone), and ``scripts/mbist_sim.py rtl``, whose bench
injects a stuck-at cell into each macro in turn, failed on every one after
its clean run passed:

==========  ==========================================================
Survivor    ``scripts/mbist_sim.py rtl`` on the mutated copy
==========  ==========================================================
4           macro 9 faulty: fail flags 0000000000, expected 1000000000
5           macro 0 faulty: fail flags 0000000000, expected 0000000001
110         macro 0 faulty: fail flags 0000000000, expected 0000000001
112         macro 9 faulty: fail flags 0000000000, expected 1000000000
==========  ==========================================================

That bench is not part of sign-off's mutant count, so the four stay listed
as survivors of sign-off's bench.

Release 1.3 RTL (2fcf516)
=========================

With the clock gates of the release 1.3 freeze, sign-off's ``mutants``
group passes at 86.7% of all mutants (26 of 30) and 80% in control (16 of
20), against the bars of 85% and 70%, in closing runs 16 and 18 alike.
Run 18 (commit 30d6fee, ``build/signoff/nardoo/mutants/mutants.csv``)
listed these survivors::

   survivor 4 (all): rtl/frame_ctrl.sv:302: u_core.u_frame_ctrl.frame_det_min is never reset
   survivor 12 (all): rtl/sram_2048x64.sv:84: u_core.u_bg_store.g_bank[6].u_sram.lane_q[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 4)
   survivor 17 (all): rtl/sync_2ff.sv:20: u_core.u_pixel_rx.u_fifo.g_sync[3].u_read_to_write.sync is never reset
   survivor 27 (all): rtl/mbist.sv:212: 'mismatch[m] && !fail[m]' stuck at 0 in 'if (mismatch[m] && !fail[m]) begin', in the logic of u_core.u_mbist.fail
   survivor 103 (control): rtl/mbist.sv:179: u_core.u_mbist.op_read inverted in '(state == MARCH) & op_read', in the logic of u_core.u_bg_store.g_bank[0].u_sram.u_collar.command
   survivor 105 (control): rtl/mbist_collar.sv:46: u_core.u_bg_store.g_bank[7].u_sram.u_collar.bist_ren inverted
   survivor 110 (control): rtl/mbist_collar.sv:46: u_core.u_bg_store.g_bank[3].u_sram.u_collar.bist_ren stuck at 1
   survivor 112 (control): rtl/mbist_collar.sv:46: u_core.u_bg_store.g_bank[2].u_sram.u_collar.bist_ren inverted

Control mutants 97 and 109 were set aside by sign-off's own rule, and one
mutant of each draw was found equivalent by sign-off.

Survivors 4 and 17 are release 1.2's survivors 3 and 16 (never reset, for
the reasons above). Survivors 27 and 103 have the shape of release 1.2's
survivors 5 and 110, and 105, 110 and 112 that of its survivors 4 and 112:
each changes only what a faulty macro would show, which the locked bench
never injects. They were not made by hand again for this release, so
``scripts/mbist_sim.py`` has not been run on mutated copies of the new RTL.

Survivor 12 is new with the wrapper's write lane register: bank 6's lane 3
is written on every write to the bank, with the word's data, which
``{4{data_q}}`` puts on every lane. The bench passes, so no write of that
bank in its runs leaves a wrong value in lane 3 that a later read returns.
Whether the background store's write order makes the mutant equivalent
(each address's lane 3 written last) was not worked out, and no test was
added, since ``tb/`` is locked in this release. It stays listed as a
survivor.

Release 1.4 RTL (7f39657)
=========================

With the RTL of release 1.4 and the bench of d958a0b, sign-off's
``mutants`` group in closing run 22 drew the same mutants and left the same
survivors as in run 18 (4, 12, 17, 27, 103, 105, 110 and 112, with control
mutants 97 and 109 set aside by sign-off's rule): 86.7% of all and 80% in
control. The same list came out of a ``--only mutants,coverage`` run on
7f39657 with release 1.3's bench. The new tests did not kill survivor 12,
which still has no test of its own.

Release 1.5 RTL (d36603f)
=========================

The locked bench holds release 1.4's expected offsets, so on the mended RTL
sign-off's ``mutants`` group stops before drawing (``with no mutant on, run
test=workload ... does not pass``). ``scripts/mended_bench.sh`` runs the
group in a copy of the project with the patched testbench and the mended
model's cases (the twelve runs, without the texture run). Its first draw
left survivor 12 (below) and caught 25 of 30 in the full draw (83.3%, limit
85%). Case ``edgeflag_lsb`` of the ``regions`` run was then added: its
EDGE_THRESH equals region 2's largest |Ix| + |Iy| in frame 1 (940), which
the mutant raises to 941, so region 2 is rejected in frame 1 and
KEPT_REGIONS reads 0x033 instead of 0x037. Case ``backlog`` of the same run
then caught survivor 96: a frame gap of 110 ``pix_clk`` cycles (below the
bus minimum, and above the 102 at which the FIFO overflowed in trials)
fills the receive FIFO during the solve, so the first pixels of frame 2
reach the core back to back across the clamp of columns 0 and 1, and region
0's only edge above EDGE_THRESH lies in row 0, columns 3 to 12. The mutant
leaves those pixels out of the edge flag, and KEPT_REGIONS reads 0x011
instead of 0x010 in frame 2. With both cases the draw caught 26 of 30 (86.7%,
two more proved equivalent), and the control draw left only release 1.4's
survivors 106 and 108. The survivors of the first draw:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - Change
     - Status
   * - 12
     - all
     - bit 0 of ``weighted(twist, in_fy)`` inverted in the shifter's column
       difference
     - caught by ``edgeflag_lsb``. It moves Iy by one count in about one
       pixel in 64 and changed no other run's offsets, events or kept
       regions.
   * - 13
     - all
     - bank 6's ``lane_q[3]`` stuck at 1
     - release 1.4's survivor 12. In raster order lane 3 of every word is
       written last, so a full line never shows it. No test.
   * - 26
     - all
     - ``frame_det_min`` never reset
     - release 1.4's survivor 17.
   * - 28, 31
     - all
     - MBIST fail flag and collar read check
     - as release 1.4's 4 and 27; the own fault-injection bench covers them.
   * - 96
     - control
     - ``held_usable`` loaded when no pixel arrives
     - caught by ``backlog``. It differs only when three or more pixels
       arrive back to back across a clamp boundary, which needs a frame gap
       below the bus's minimum.
   * - 106, 108
     - control
     - MBIST read command and collar read enable
     - as release 1.4's 105 and 110.

These reasons were worked out from the RTL and the logs and were not proved.

Shared region adders (2fe7d90)
==============================

The RTL of 2fe7d90 (one adder per sum for all regions, ``runs/size.rst``)
moved sign-off's draw. ``signoff run signoff/nardoo.toml --only
lock,design,bench,coverage,mutants -j 4`` on 2fe7d90 with the bench of
ea63ab3 caught 25 of 30 of all mutants (83.3%, bar 85%) and passed the
control draw. Its survivors of all modules:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Status
   * - 5
     - ``frame_det_min`` never reset
     - as before: read only by the solve, which needs a frame start, and
       the same frame start loads it.
   * - 12
     - bank 6's ``lane_q[3]`` stuck at 1
     - caught by the new short lines of the ``load`` run (below).
   * - 17
     - the receive FIFO's ``read_to_write`` first stage never reset
     - as before.
   * - 26, 30
     - MBIST fail flag, the collar's ``read1`` of bank 6
     - change only what a faulty macro shows; the bench cannot make one
       (section on survivor 102 above). ``tests/mbist`` covers them.

The bench's ``load`` run now ends with ``short_line_writes``: after a load
frame and a full frame, five frames in which one line stops after 6
samples (rows 3, 4, 6 and 5, so both copies and both row parities), each
followed by a frame that flashes columns 6 and 7 of the cut row. A short
line leaves the first word of its row written in lanes 0 to 2 only, and
the interface gives the positions without a sample the old contents of the
write copy, which the bench model now keeps (``background_before``). The
flashes are events, so their event words carry the stored b. With lane 3
written on every write, b there is the value of column 4 or 5 instead. The
frames check format_error after each short line and the frame count.

With this bench the same command (``--only mutants``, three jobs) caught 26
of 30 (86.7%): survivor 12 was caught by ``test=load``, and 5, 17, 26 and
30 stay. The control draw left 103, 105, 110 and 112 (the MBIST read
command and the collars' read enables, as at release 1.4). These reasons
were worked out from the RTL and were not proved.
