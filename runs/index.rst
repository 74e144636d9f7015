Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% OCV and the flow SDC, and hold is at the fast corner. Area is the
standard-cell area after the stage, macros and pads aside.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synthesis.rst``, N_REGIONS 8
     - fbe4205
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 544,471 (before scan)
   * - ``synthesis.rst``, N_REGIONS 6
     - fbe4205, N_REGIONS edited in a scratch copy
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``place.rst``
     - d52acca
     - global placement, legalised
     - -0.308
     - -0.615
     - not timed (ideal clocks)
     - not routed
     - n/a
     - see ``place.rst``
   * - ``place.rst``, stitched
     - 594ae28
     - global placement, scan stitched, legalised
     - +0.019
     - 0
     - not timed (ideal clocks)
     - not routed
     - n/a
     - see ``place.rst``
   * - ``route.rst``, tree with a buffer every 100 um
     - 38364ff and the flow changes of this record
     - clock tree, stopped in hold repair
     - +0.06 before repair
     - -3.63 before repair
     - -1.93 before repair
     - not routed
     - n/a
     - not recorded
   * - ``route.rst``, tree every 600 um, balanced
     - 38364ff and the flow changes of this record
     - global route, repaired
     - -0.11
     - -0.13
     - +0.08
     - 0
     - n/a
     - 777,245 after the tree
   * - ``route.rst``, detailed route and final report
     - 38364ff and the flow changes of this record
     - GDS with seal ring and fill, hold and clock skew missed
     - +0.04
     - 0
     - -0.29 (-0.47 at the slow corner)
     - 0
     - 0 router markers, 0 antenna
     - 784,548
   * - ``signoff.rst``, run 1 (before the ECO)
     - e79439b database, 91bfe46 configuration
     - full sign-off, stopped in the extra DRC decks (out of memory)
     - -3.278 (scan-in crossing)
     - n/a
     - -0.547 (slow corner)
     - n/a
     - 972 TV2 markers, 49 density windows
     - n/a
   * - ``eco.rst``, round 1 (tree mended and balanced)
     - c36b0c5
     - ECO on the routed database, rerouted
     - -0.60 (scan enable, flow SDC)
     - n/a
     - -0.12
     - 0
     - 0 router markers, 0 antenna
     - n/a
   * - ``eco.rst``, round 2 (timing repair)
     - c36b0c5
     - ECO, rerouted, final report and GDS
     - -0.65 (scan enable, flow SDC)
     - -11.29 (flow SDC)
     - +0.05
     - 0
     - 0 router markers, 0 antenna
     - n/a
   * - ``signoff.rst``, run 2 (after the ECO)
     - c36b0c5
     - full sign-off of every group, FAIL on drc, slack and electrical
     - -0.417 (capture mode)
     - n/a
     - +0.053
     - n/a
     - density rules only (47 windows and global Activ), LVS passes
     - 792,550

   * - ``electrical.rst``, build ``exp1`` (fitted parasitics, 20% margins)
     - 7aca3d1 RTL with the flow of c8e345e in progress
     - global route
     - -0.04
     - -0.072
     - -0.16 (event outputs)
     - 0
     - n/a
     - not recorded
   * - ``clock.rst``, eight tree-stage variants (builds ``exp2``, ``exp4``)
     - 7aca3d1 RTL with the flow of c8e345e in progress
     - clock tree
     - +0.40 (used variant)
     - 0
     - met
     - n/a
     - n/a
     - not recorded
   * - ``density.rst``, own fill on the ECO's GDS
     - c36b0c5 database, fill of c8e345e
     - GDS and the kit's density deck
     - n/a
     - n/a
     - n/a
     - n/a
     - M2.j at 34.99% (then fixed); no window marker
     - n/a
   * - ``signoff.rst``, run 3, first attempt
     - c8e345e
     - global route, stopped (GRT-0116, 13 overflows in the event FIFO gap after 42 minutes)
     - n/a
     - n/a
     - n/a
     - 13
     - n/a
     - n/a
   * - ``signoff.rst``, run 3, attempts with more reserve in the gap
     - a5c66c7 to 7de5e6f
     - global route, stopped (a region reserve gave 625 overflows; GRT-0232 after repair)
     - n/a
     - n/a
     - n/a
     - 15 to 625
     - n/a
     - n/a
   * - ``signoff.rst``, run 3 (closing run)
     - 1cc8fe0 layout, e31cde0 sign-off
     - ``make signoff``: GDS and full sign-off; FAIL on rtl, routing, drc, lvs, parasitics, clocks and stale pending rows, OPEN on electrical
     - +0.503
     - 0
     - +0.025
     - 0
     - 2 (M2.b, M3.b), 103 open clock nets
     - 796,650
   * - ``signoff.rst``, run 4 (partial: routing, parasitics, timing, clocks, electrical)
     - 899cd35 ECO on run 3's routed database
     - ECO with the whole chip rerouted, GDS
     - +0.510
     - 0
     - +0.033
     - 0
     - router 0; DRC decks not run
     - not recorded
   * - ``synthesis.rst``, register names (``signoff --only rtl`` on a scratch synthesis)
     - 9f78321
     - synthesis; sign-off ``rtl`` passes (132 registers and 3 macro inputs before)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``route.rst``, run 5, first two attempts
     - 9f78321
     - global route, stopped (GRT-0116 in the incremental route after repair_design; then EST-0005 after antenna repair with congestion allowed)
     - n/a
     - n/a
     - n/a
     - 0 after the first route
     - n/a
     - n/a
   * - ``signoff.rst``, run 5
     - 9f78321 to da6119d layout (build started empty), 9873472 pending rows
     - ``make signoff``: GDS and full sign-off; fails hold (3 scan pins) and electrical (19 slew, 6 capacitance pins); clocks, rtl, routing, lvs, parasitics, gatesim, ir pass; density deck not ended when recorded
     - met (sign-off)
     - 0
     - -0.116 (sign-off, fast)
     - 0
     - main, front-end and well decks: bond-pad Pad.fR only
     - not recorded
   * - ``eco.rst``, trial t2 (ECO round 2 alone on run 5's ECO result; ``--only`` routing, antenna, slack, electrical, clocks)
     - bb8cf2e
     - ECO round 2 with an incremental route of 420 nets; routing, clocks pass; slack and electrical fail only on stale pending rows; antenna fails on one net after three antenna rounds
     - +0.046 (sign-off)
     - 0
     - +0.055 (sign-off)
     - n/a
     - router 0; DRC decks not run
     - not recorded
   * - ``eco.rst`` and ``signoff.rst``, trial t1 (both ECO rounds on run 5's base route, full sign-off)
     - 84bd503 flow, 6e1ba71 configuration
     - GDS and full sign-off: every design group passes, drc and lvs included; SIGNOFF FAIL on ``record`` only (figures against run 3's row)
     - +0.409 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0 (three decks pass)
     - 797,968
   * - ``signoff.rst``, run 6 (closing run, build started empty)
     - bb8cf2e at the start, 6e1ba71 for every stage's inputs
     - ``make signoff RECORD=1``: GDS equal in DEF and netlist to trial t1's; SIGNOFF PASS (28 passed; lock, frozen, rebuilt, levels, faults, record not applicable); own checks 7 passed, 0 failed
     - +0.409 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0 (three decks pass)
     - 797,968
   * - ``signoff.rst``, release 1.0 (clone of 21f5904, run 6's build folder)
     - 21f5904
     - ``make signoff`` (every stage kept) then ``signoff run --release``: SIGNOFF PASS both (30 passed; frozen, rebuilt, levels, faults not applicable); own checks 7 passed, 0 failed
     - +0.409 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0 (three decks pass)
     - 797,968
   * - ``clock.rst``, trials ``trunk`` to ``trunk3`` (channel trunk, tree stage on run 6's placement)
     - 7426460 (``trunk3``: its ``clock_trunk.tcl``)
     - tree; ``trunk`` global route, ``trunk3`` global route stopped (GRT-0232 in antenna repair, root buffer over a macro)
     - -0.751 (tree, ``trunk3``)
     - n/a
     - n/a
     - 0 (``trunk``)
     - n/a
     - not recorded
   * - ``clock.rst``, trial ``trunk4`` (channel trunk through the Makefile, ``CLOCK_TRUNK=1``, on run 6's placement)
     - 7426460 with d2d53ec's ``clock_trunk.tcl``
     - tree, global route (no overflow), detailed route, both ECO rounds; clock script 3.180 ns and 0.417 ns on the final database; sign-off ``--only`` slack, electrical, antenna pass, clocks fails (10 clock-pin slews); no GDS
     - +0.566 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - router 0; DRC decks not run
     - not recorded

   * - ``clock.rst``, trials ``trunk5`` to ``trunk11`` (tree stage on run 6's placement)
     - 8148ccd and the working tree of the next commit
     - tree, ``trunk10`` and ``trunk11`` global route (no overflow); ``trunk11``: clock script 3.271 ns and 0.450 ns on the tree database, 3.403 ns and 0.633 ns on the global route
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
   * - ``clock.rst``, ``trunk6`` global route (the tree of closing run 7, six threads)
     - 8148ccd
     - global route stopped (GRT-0228, negative edge usage in the whole-chip route after power recovery)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``signoff.rst``, run 7 (closing run from an empty folder, eight threads)
     - 8148ccd
     - ECO round 2; ended unfinished when its machine was shut down, build folder lost; no final database, GDS or sign-off
     - not recorded
     - not recorded
     - not recorded
     - 0 (global route)
     - not reached
     - not recorded
   * - ``signoff.rst``, run 8 (closing run from an empty folder, twelve threads)
     - eaccd1d
     - sign-off: SIGNOFF FAIL (grid, ir, lvs: trunk root buffer off the rails; slack: setup -0.240 ns after ECO round 2's hold cell on the MBIST data broadcast); clock script 2.865 ns and 0.536 ns on the final database
     - -0.240 (sign-off)
     - -1.697 (sign-off, 8 endpoints)
     - not recorded
     - 0
     - drc 3 of 3 pass; routing 5 of 5 pass
     - not recorded
   * - ``signoff.rst``, trial t9 (run 8's placement, tree stage again with trunk buffers on rows)
     - bd0b73b (tree stage run from its working tree before the commit)
     - tree; ``check_power_grid`` connected on VDD and VSS; root buffer 632.7 um south of run 8's spot
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
   * - ``signoff.rst``, run 9 (closing run from an empty folder, twelve threads)
     - f761c0f to the tree stage, then 0f76d43 (same inputs before the ECO)
     - sign-off: SIGNOFF PASS (29 passed); own checks 7 of 7; clock script 2.914 ns and 0.526 ns on the final database
     - +0.271 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0
     - drc 3 of 3 pass; 0 router violations
     - 803,523 (sign-off, after the ECO)
   * - ``signoff.rst``, run 10 (closing run repeated from an empty folder at one commit, twelve threads)
     - 0f76d43
     - sign-off: SIGNOFF PASS (29 passed); own checks 7 of 7; the same DEF, netlist and GDS (``strmcmp``) as run 9
     - +0.271 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0
     - drc 3 of 3 pass; 0 router violations
     - 803,523 (sign-off, after the ECO)
   * - ``signoff.rst``, release 1.1 (run 10's build, every stage kept)
     - 237e260
     - ``make signoff`` and ``signoff run --release``: SIGNOFF PASS (30 passed) in both; own checks 7 of 7
     - +0.271 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0
     - drc 3 of 3 pass
     - 803,523 (sign-off, after the ECO)
   * - ``bist.rst``, placement trials 1 to 3 (main build folder, four threads)
     - working trees of adaf851 and 4b5b2b5 before their commits
     - global placement, legalised; BIST paths +4.61 to +5.38 ns on placement estimates; worst BIST chain 10, then 5 stages
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
   * - ``bist.rst``, run 12 (closing run from an empty folder, eight threads)
     - 4b5b2b5
     - sign-off: SIGNOFF FAIL (clocks: clock pin slew 155.17 ps at typical on five MBIST fail-address registers, limit 150); own checks 8 of 9 (sign-off's step)
     - +0.554 (sign-off)
     - 0 (sign-off)
     - +0.075 (sign-off)
     - 0
     - drc 3 of 3 pass
     - 845,391 (sign-off, after the ECO)
   * - ``bist.rst``, run 13 (closing run from an empty folder, eight threads)
     - 805153d
     - sign-off: SIGNOFF FAIL (equiv and the workload's power and IR: bank 6's clock below the solver's clock gate; slack: hold -0.026 ns at bank 3 A_ADDR[4])
     - not recorded
     - not recorded
     - -0.026 (sign-off)
     - 0
     - not recorded
     - not recorded
   * - ``bist.rst``, tree stage on run 13's placement with the fixed macro clock script (six threads)
     - 39ec211's flow, scratch clone
     - tree; 764 gated tree nets left out, all 20 macro clock pins on free-running nets
     - not recorded
     - 0 (flow, after repair)
     - not recorded
     - n/a
     - n/a
     - not recorded
   * - ``bist.rst``, ECO hold trial with the macro pin search on run 13's database
     - a12c7d1
     - ECO round 1 stopped: OpenROAD crashed (SIGSEGV in ``getProperty``) once the macro pins' search freed the first search's path ends; fixed in dc9cd88
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``bist.rst``, run 14 (closing run from an empty folder, twelve threads)
     - dc9cd88
     - GDS; sign-off passed every group up to ``lvs``, then ended unfinished when its machine was shut down; build folder lost
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - ``bist.rst`` and ``signoff.rst``, run 15 (closing run from an empty folder, twelve threads)
     - dc9cd88
     - sign-off: SIGNOFF PASS (29 passed); own checks 9 of 9; clock script 3.110 ns and 0.542 ns; BIST paths +4.019 ns or more, deepest BIST chain 6
     - +0.466 (sign-off)
     - 0 (sign-off)
     - +0.073 (sign-off)
     - 0
     - drc 3 of 3 pass; routing 5 of 5 pass
     - 850,070 (sign-off, after the ECO)
   * - ``signoff.rst``, release 1.2 (run 15's build)
     - 612b306
     - ``signoff run --release``: SIGNOFF PASS (30 passed)
     - +0.466 (sign-off)
     - 0 (sign-off)
     - +0.073 (sign-off)
     - 0
     - drc 3 of 3 pass
     - 850,070 (sign-off, after the ECO)
   * - ``clock.rst``, release 1.3 tree stage trials ``t1`` to ``t7`` (tree stage only)
     - 30029d5 to 8b5db6b
     - tree: balance buffers 1,390 (release 1.2's flow), 53 on run 15's placement, 161 on the gated RTL (``t7``)
     - 0.51 (tree estimate, ``t7``)
     - 0
     - 0.07 (tree estimate, ``t7``)
     - n/a
     - n/a
     - not read
   * - ``signoff.rst`` and ``power.rst``, run 16 (closing run from an empty folder, twelve threads)
     - cca3ad6
     - sign-off: SIGNOFF FAIL (26 passed; slack, clocks, electrical failed); own checks 6 of 9; clock script 3.126 ns and 0.745 ns; 41.54 mW
     - +0.589 (sign-off)
     - 0 (sign-off)
     - -0.017 (sign-off)
     - 0
     - drc 3 of 3 pass; routing 5 of 5 pass
     - 829,963 (sign-off, after the ECO)
   * - ``clock.rst``, run 16's inputs rebuilt to the base route, trials ``t1`` to ``t4`` (tree stage; ``t4`` ECO round 1)
     - 44f8516 to 2c5d731
     - tree: 158 to 161 balance buffers; routed spread 0.718 ns before the ECO; ``t4`` ECO clock step 179 buffers
     - +0.58 (ECO estimate, before ``t4``'s round)
     - 0
     - 0.05 (ECO extraction)
     - n/a
     - n/a
     - not read
   * - ``clock.rst``, run 17 (closing run, stopped in its ECO)
     - 2c5d731
     - ECO clock step: spread 0.863 ns, 794 buffers needed, none inserted; run stopped
     - +0.49 (ECO extraction, flow SDC)
     - 0
     - +0.15 (ECO extraction, flow SDC)
     - n/a
     - n/a
     - not read
   * - ``signoff.rst``, ``eco.rst``, ``power.rst``, run 18 (closing run from an empty folder, twelve threads)
     - 30d6fee
     - sign-off: SIGNOFF FAIL (28 passed; clocks failed, one pin at 159 ps); own checks 7 of 9; clock script 3.031 ns and 0.531 ns; 42.92 mW; 550 ECO hold cells
     - +0.621 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off)
     - 0
     - drc 3 of 3 pass; routing 5 of 5 pass
     - 839,290 (sign-off, after the ECO)
   * - ``eco.rst``, trials ``t5`` and ``t6`` (ECO round 2 again on run 18's round-1 database)
     - f3fea48 (``t6``)
     - ``t5``: 67 pin cells at 0.10 ns (not routed); ``t6``: sign-off clocks and electrical pass, slack fails at one macro pin
     - +0.627 (sign-off, ``t6``)
     - 0
     - -0.007 (sign-off, ``t6``)
     - n/a
     - n/a
     - not read
   * - ``eco.rst``, trial ``t7`` (round 2 at 0.10 ns, rule nets not rerouted, on run 18's round-1 database)
     - 94a5e8c, edited
     - sign-off: slack, clocks, electrical pass; routing fails (111 open clock nets with the trunk's rule)
     - +0.582 (sign-off)
     - 0
     - +0.023 (sign-off)
     - n/a
     - routing fails
     - not read
   * - ``eco.rst``, trial ``t8`` (round 2 at 0.10 ns, incremental global route only, rule nets not rerouted, on run 18's round-1 database)
     - 2feee62's edits without the rule nets' reroute
     - sign-off: slack, clocks, electrical pass; routing fails (111 open rule nets)
     - +0.595 (sign-off)
     - 0
     - +0.027 (sign-off)
     - n/a
     - routing fails
     - not read
   * - ``eco.rst``, trial ``t9`` (round 2 at 0.10 ns inside its guides, on run 18's round-1 database)
     - 2feee62's flow
     - sign-off: routing, slack, clocks, electrical pass; 239 ECO hold cells
     - +0.615 (sign-off)
     - 0
     - +0.085 (sign-off)
     - n/a
     - 0
     - not read
   * - ``signoff.rst``, run 19 (closing run, empty build folder)
     - bf94e0a
     - SIGNOFF PASS, own checks 9 of 9; 570 ECO hold cells (over 350)
     - +0.650 (sign-off)
     - 0
     - +0.019 (sign-off)
     - n/a
     - 0
     - 839,572
   * - ``signoff.rst``, run 20 (closing run of release 1.3, empty build folder)
     - 2feee62
     - SIGNOFF PASS, own checks 9 of 9; 42.89 mW, 528 balance buffers, 235 ECO hold cells
     - +0.638 (sign-off)
     - 0
     - +0.094 (sign-off)
     - n/a
     - 0
     - 834,404
   * - ``signoff.rst``, run 21 (trial at eight threads, empty build folder)
     - 7f39657
     - sign-off passes but ``record`` (excepted endpoints and power moved with the RTL); own checks 8 of 9
     - +0.636 (sign-off)
     - 0
     - +0.092 (sign-off)
     - n/a
     - 0
     - 832,312
   * - ``signoff.rst``, run 22 (closing run of release 1.4, empty build folder)
     - d958a0b
     - SIGNOFF PASS, own checks 9 of 9; 42.03 mW, 207 balance buffers, 209 ECO hold cells
     - +0.636 (sign-off)
     - 0
     - +0.092 (sign-off)
     - n/a
     - 0
     - 832,312
   * - ``gradients.rst``, two lanes per bank (scratch synthesis)
     - uncommitted RTL before d36603f
     - synthesis, 37,807 logic cells; dropped for area
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``gradients.rst``, column kept in the shifter (scratch synthesis)
     - d36603f
     - synthesis, 35,242 logic cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``signoff.rst``, run 23 (closing run of release 1.5, empty build folder)
     - d36603f (layout), 9d1bd4b (sign-off)
     - SIGNOFF OPEN (the locked cases hold release 1.4's offsets), own checks 9 of 10, mended bench passing on rerun at d84348d; 43.11 mW, 295 balance buffers, 189 ECO hold cells
     - +0.552 (sign-off)
     - 0
     - +0.081 (sign-off)
     - n/a
     - 0
     - 855,856
   * - ``background_grid.rst``, RTL freeze (flow synthesis)
     - 16d3567
     - synthesis, 34,261 logic cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``signoff.rst``, run 24 (release 1.6, tree stage on from da1aa74)
     - 16d3567 (RTL), da1aa74 (flow), 52b8978 (sign-off)
     - SIGNOFF FAIL on one hold endpoint (-0.012 ns), own checks 9 of 10; 44.17 mW, 458 balance buffers, 145 ECO hold cells
     - +0.301 (sign-off)
     - 0
     - -0.012 (sign-off)
     - 0
     - 0
     - 860,470
   * - ``ring_drc.rst``, floorplan of run 24's flow streamed to GDS (the bad input)
     - 1d31f64
     - floorplan
     - n/a
     - n/a
     - n/a
     - not routed
     - 720 TV2.a and 1,624 TV2.b (kit tables); ``ring_drc.py`` FAIL with TV2.a, TV2.b at the six VDD pads and TM2.bR twice
     - n/a
   * - ``signoff.rst``, run 25 (release 1.6, pad ring mended, empty build folder)
     - 16d3567 (RTL), a1dbc59 (flow), 3597ceb (sign-off)
     - SIGNOFF PASS, own checks 10 of 11 (``ring_drc`` of 3597ceb on Seal.n at its strip cuts); 44.25 mW, 458 balance buffers, 171 ECO hold cells
     - +0.377 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0 (sign-off); ``ring_drc.py`` of 8345a34: 0 faults
     - 861,134
   * - ``size.rst``, placement of the shared region adders (trial, working tree)
     - 2fe7d90
     - placement, 52.00% utilization, 28,866 logic cells
     - +0.693 (placement gate)
     - 0
     - n/a
     - n/a
     - n/a
     - 665,048 (placed)
   * - ``clock.rst``, run 26 (shared region adders, empty build folder)
     - 2fe7d90
     - stopped in global routing: tree stage 1,299 balance buffers (a feed on a collar gate's output)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``signoff.rst``, run 27 (release 1.7, tree stage on from 4e3aab0 on run 26's placement)
     - 2fe7d90 (RTL), 4e3aab0 (flow), f71e49f (sign-off)
     - SIGNOFF PASS, own checks 12 of 12; 45.60 mW, 458 balance buffers, 215 ECO hold cells; stricter antenna deck: 2 places
     - +0.212 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0 (sign-off); ``ring_drc.py``: 0 faults
     - 803,708
