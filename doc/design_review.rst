========================
Nardoo-BGC design review
========================

Before any design work the plan was reviewed independently, with only the
requirements and the plan as input. Concrete cases were worked through it,
its budgets were recomputed against the kit's datasheets and Liberty, and
only faults that a failing case could show were reported (rows 1 to 10). A
second reading of the plan and the requirements found four more cases (rows
S1 to S4), which were worked on paper and not run. Every case held, and each
was fixed in the specification except where a reason for no change is given.
A later change to the architecture gets the same review and a row here. Rows
C1 to C9 are the review of the clock tree change, again with only the
requirements and the plan as input, and rows T1 to T5 that of the channel
trunk (``doc/clock_trunk.rst``) before it was built. Rows T6 to T9 are the
same review of the trunk's later additions (the strip tap, the buffers
after the large clock gates and the feeds of the falling-edge registers),
made after their trial builds and before a closing run used them. Rows B1
to B6 are the review of the MBIST distribution (``mbist_collar``), again
with only the requirements and the plan as input, made after one placement
trial and before any routed build, and rows B7 to B9 a second such review of
it together with the write bus registers in each SRAM wrapper. Rows G1 to
G13 are the review of the clock gating of release 1.3 (collars, wrapper
write and read registers, the engine's results) and of the tree stage's
new balance rule, with only the requirements and the plan as input, made
before the change was built. Rows D1 to D4 are the review of the centred
gradients and the four-row background store of release 1.5, with only the
requirements and the plan as input, made on the RTL and the model before the
closing run. Rows E1 to E9 cover the background write of release 1.6, which
replaced them: E1 to E4 came from the chip and the model, E7 and E8 from the
model while the change was made, and E5, E6 and E9 from a review of the
change with only the requirements, the specification, the model and the RTL
as input, before the closing run. Row M1 came from the
reference model's long runs, and its change to the background update and the
offset update was then reviewed independently. That review is summarised
after the table.

The last column names the test or run that covers each case. Bench runs are
``tb/nardoo_tb.sv`` with ``+test=NAME``. Model checks are in
``model/findings.py``, and the cases that ``model/gen_cases.py`` writes for
the bench are in ``tests/cases/``. Sign-off checks are named as the
``signoff`` command names them. Results are recorded in ``runs/`` and the
README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - After reset or MBIST the background is 0 or random. Every pixel is an
       event, event pixels keep b, so b stays at 0, the FIFO drops about
       21,800 events a frame and no region is ever kept.
     - serious
     - Background-load mode after reset, after MBIST and on SPI command. For
       a programmable number of frames p is written as the background, with
       no events and no accumulation.
     - ``+test=load`` from power-up and ``+test=mbist`` after a run, in
       which events stop after the load frames. Every generated case starts
       with load frames.
   * - 2
     - MBIST_START mid-frame raises A_BIST_EN beside live accesses, against
       the macro's rule of no access one cycle either side. The pipeline then
       sends March patterns as events and moves FIFO pointers over unwritten
       words.
     - serious
     - The start waits for the frame's end. During the run pixels are
       discarded and the event FIFO is emptied, and MEN and BIST_MEN are low
       one cycle on each side of each A_BIST_EN change. ``func`` and ``bist``
       are split by case analysis on ``bist_active``, and the A_BIST_EN nets
       get a ``set_max_delay`` bound.
     - ``+test=mbist`` with the start mid-frame. Sign-off ``slack`` and
       ``exceptions`` in ``bist``.
   * - 3
     - At zero offset the right-hand tap of pixel (40, 255), at column 256,
       reads pixel (42, 0), and row 127 wraps to row 0, so column 255 and row
       127 add gradients between unrelated points to 5 of 8 regions every
       frame. At R = 16 rows that were never written are read.
     - serious
     - Taps clamped to columns 0 to 254 and rows 0 to R - 2, weights 0 to
       32/32 inclusive. Clamped pixels are left out of the region sums.
     - Model check for finding 3: tap clamping with the largest offsets at
       R = 16 and R = 128, clamped pixels out of the sums. ``+test=edges``.
   * - 4
     - The MBIST start toggle has its two ends in different reset domains. A
       core reset alone with the toggle at 1, or a TAP reset that clears it,
       reads as a new toggle and starts MBIST.
     - serious
     - The start is a level request cleared by the TAP resets. The core
       starts on a 0-to-1 change of the synchronized level, and its edge
       register has no reset and follows the level.
     - ``+test=resets``: core reset alone with the request high,
       ``tap_trst_n`` alone, five TCKs with TMS high, and no run starts.
       ``+test=tap``.
   * - 5
     - The solve gives the residual after the applied offset, and the plan
       loaded it as the next offset. A drift of 0.25 pixel per frame settles
       at 0.235 pixel of error, about 94 counts of false difference on a
       400-count cloud edge.
     - serious
     - The next offset adds the solved shift to the applied offset, through
       the drift estimate of row S1.
     - Model check for finding 5: 0.25 pixel per frame settles below 1/32
       pixel. ``+test=drift``.
   * - 6
     - TDO changed on the falling TCK edge and sampled on the rising edge
       has 4.65 ns. The TCK input pad and the TDO output pad at 5 pF take
       more than 4.2 ns of it at the slow corner, so the path fails in every
       layout.
     - serious
     - TDO keeps the IEEE 1149.1 falling edge. The tester drives TMS and TDI
       and samples TDO on the falling edge, which gives the inputs 10 ns and
       TDO 55 ns. The integration notes say so.
     - Sign-off ``slack`` and ``sdc`` in ``tap`` and ``func`` at the slow
       corner.
   * - 7
     - Regions tiled as 4 columns by N_REGIONS/4 bands only allow 4, 8 or
       12, and the sizing rule picks 10. A band height of R/3 at R = 16 maps
       row 15 to a band that does not exist.
     - moderate
     - N_REGIONS/2 columns by 2 bands, column k from floor(k x 256 / (N/2)),
       band 1 from row floor(R/2), N even from 4 to 12.
     - Model check for finding 7: the region decode for every R from 16 to
       128 and every even N. ``+test=regions`` at R = 16.
   * - 8
     - Every board load (5 and 10 pF) exceeds the output pads' Liberty limit
       of 2.63 pF at the slow corner, so the electrical check fails on all 21
       outputs.
     - moderate
     - Each output pad's outside pin is listed under
       ``[[timing.macro_pin]]`` with the board load as the reason, and its
       delay comes from the pad's tables.
     - Sign-off ``electrical``.
   * - 9
     - The locked limit of 62,000 cells lets a 60,000-cell netlist pass
       ``size``, twice the required size.
     - moderate
     - No change to the limit, which is a ceiling because synthesis settings
       alone move the count by half. Our size script compares the logic cell
       count with 31,000, and N_REGIONS is set from the first synthesis.
     - ``scripts/size_check.py`` (``make size_check``) in CI, README
       table.
   * - 10
     - No limit bounds the 3.5 ns insertion or the 0.6 ns skew. A tree at
       4.2 ns and 0.8 ns would pass sign-off, whose clock figures count
       registers only.
     - moderate
     - Our clock script measures insertion from the ``clk`` pad to every
       flop and all twenty macro clock pins, and the skew, at the slow
       corner on the routed database, and fails above the limits.
     - Clock script in ``make signoff``.
   * - S1
     - Under a steady drift of 0.25 pixel per frame with alpha = 6, the
       written-back background keeps 63/64 of each residual, and adding the
       residual to the old offset gives offsets 0, 0.25, 0.5, 0.5, 0.25, 0,
       0 for ever. With alpha = 0 the rule converges, so a test at alpha = 0
       passes.
     - serious
     - A drift estimate v beside the applied offset o. With the solved shift
       e, v' = sat(v + e) and o' = sat(v' + e - (e >>> alpha)).
     - Model check for finding 5 at alpha 4 and 6, where the rule without
       the drift estimate must fail to settle. ``+test=drift`` with
       alpha > 0, and its case ``drift_limits`` with negative and saturating
       solved shifts. ``drift_long_run`` in ``model/findings.py`` holds
       alpha 4 and 6 on target over 160 frames (see row M1).
   * - S2
     - With the usual valid/ready rule, the synchronizer needs two to three
       core cycles and the next ``evt_clk`` edge comes after two. A beat
       sent after the receiver lowered ready is lost, and a held beat is
       taken twice when ready rises.
     - serious
     - ``evt_ready`` is permission to start an event. Every beat with
       ``evt_valid`` high transfers, and the receiver accepts up to 8 beats
       after lowering ``evt_ready``.
     - ``+test=link``: ``evt_ready`` dropped at every beat of an event and
       between events, at most 8 beats after the fall, every event whole,
       once and in order.
   * - S3
     - MBIST ends 233 us after a frame end, so with a 100 us frame gap the
       load starts near row 26 and rows 0 to 25 keep the zeros of March C-.
       Releasing ``rst_n`` mid-frame does the same, and raising the row
       count from 64 to 128 exposes rows never loaded without any load.
     - serious
     - After reset or MBIST, pixels are discarded until the next frame
       start. Only complete load frames count. A row-count change applies at
       a frame start and starts a new load.
     - ``+test=load``: ``rst_n`` released mid-frame, R raised from 64 to 128.
       ``+test=mbist`` with a 100 us frame gap. Later frames match the model.
   * - S4
     - Case analysis holds ``bist_active`` at 0 in ``func`` and at 1 in
       ``bist``, and a constant launches no path. Its fan-out, including the
       A_BIST_EN bound, is timed in neither mode, so a 14 ns route to the
       farthest macro would pass sign-off.
     - moderate
     - ``bist_active`` is left free in ``tap`` with ``clk`` at 11.36 ns, so
       its whole fan-out and the A_BIST_EN bound are timed there.
     - Sign-off ``slack``, ``constrained`` and ``exceptions`` in ``tap``,
       with the ``bist_active`` paths in the report.
   * - M1
     - Found in the reference model, not by review. Under a steady drift of
       0.25 pixel per frame at alpha 6, pixels whose tap is clamped blend the
       held edge tap into the background, so the border falls 0.25 pixel
       further behind the scene every frame. The stale edge reaches about
       16 pixels in, gives false events along the border and biases the
       solve, which leaves the 1/32 pixel target from frame 53. A negative
       shift also got one count less lead than a positive one.
     - serious
     - A clamped pixel writes p16 as its background, event or not, so the
       clamp rule takes precedence over the event rule. The carried part of
       the offset update is e / 2^alpha truncated toward zero. A whole-pixel
       tap on an odd row or column took the cell below with weight 32,
       until row D1 replaced it. ``frame_ctrl`` asserts that e never reaches -512.
     - ``drift_long_run``, ``clamped_event`` and ``drift_study`` in
       ``model/findings.py``, the last still failing (see below). Bench
       cases ``edges16p``, ``edges16n``, ``drift_limits``, ``edgeflag_*``
       and ``cloud_border``, which fail on the earlier rules.
   * - C1
     - Clock tree change, shift hold: a flop behind a clock gate that was
       not re-fed, fed by a flop near the median 20 um away, shares only the
       root with it. About 2.7 ns of unshared tree on each side at 5% OCV
       and 0.14 ns of skew need 0.47 ns of clock to Q, and a direct Q to SI
       hop gives about 0.3 ns. The plan's latch rule (arrival differs by more
       than the hold margin) cannot be evaluated at stitching, which comes
       before the tree.
     - serious
     - The specification now gives the rule the stitch applies: a latch
       wherever a chain changes clock root, clock gate or edge, known from
       the netlist before the tree. Every other shift path is a hold path
       that the flow repairs at both corners with ``scan_en`` free.
     - Sign-off ``slack`` hold in ``shift`` at the slow and fast corners,
       and the scan shift simulation on the final netlist.
   * - C2
     - Clock tree change: with 5% OCV on the latest and earliest sinks, the
       aims of 3.2 ns and 0.45 ns give 0.75 ns of skew.
     - moderate
     - No change. The limits are read as the nominal arrivals of the tree
       at the slow corner, which the clock script measures. OCV is applied
       by sign-off to every timing check, clock paths included.
     - The clock script on the routed database, and sign-off ``slack`` at
       5% derate.
   * - C3
     - Clock tree change: the clock gates stay on the tool's shallow tree
       with 4 to 5 mm of wire to each gate, so gated registers share little
       clock path with their neighbours.
     - moderate
     - Not changed in the tree. The gated registers' arrival is in the clock
       script and in the balance, and their paths in sign-off's timing.
     - The clock script, and sign-off ``slack`` and ``clocks`` (clock-pin
       slew).
   * - C4
     - Clock tree change: in test mode the pixel and TCK trees are reached
       through their muxes after the core tree, about 0.8 ns late, so the
       crossings become same-clock hold paths.
     - moderate
     - The flow repairs hold with ``test_mode`` free, so these paths are
       repaired as core-clock paths, and the tester inputs get delay cells
       behind their pads.
     - Sign-off ``slack`` hold in ``shift`` and ``capture`` at both
       corners.
   * - C5
     - Clock tree change: the event link registers launch every 11.36 ns on
       the falling edge and ``evt_clk`` rises every 22.72 ns, so an
       unconstrained check pairs the wrong edges (-4.7 ns).
     - moderate
     - Already constrained by a setup multicycle of 2 and hold of 1 from
       the falling clk edge to the event outputs, with its reason, in
       ``constraints/nardoo_io.sdc``.
     - Sign-off ``slack`` in ``func`` (``evt_clk`` group) and
       ``exceptions``, and bench run ``link``.
   * - C6
     - Clock tree change: a macro clocked at the median while its capture
       registers lie anywhere in the 0.45 ns band loses up to half of the
       1.3 ns read budget to skew and OCV.
     - moderate
     - No change in the tree. The read paths are timed by sign-off with OCV
       and the flow repairs them at every stage.
     - Sign-off ``slack`` setup at the slow corner on the macro read paths.
   * - C7
     - Clock tree change: buffers hung on full eight-load nets after the
       tree exceed the fanout limit, and root copies made last shift the
       arrivals that the taps were chosen on.
     - moderate
     - Root copies are made first, right after the tree. A tap climbs past
       any net that already has eight loads, and balance buffers move loads
       off a net rather than adding to it.
     - Sign-off ``electrical`` fanout.
   * - C8
     - Clock tree change: a falling-edge flop between two rising-edge flops
       of a chain copies its neighbour and adds no shift cycle.
     - minor
     - Already so, because every falling-edge flop opens a chain (chain
       6). The scan description states that chain 6 then needs one shift
       clock less when the tester changes its inputs after the rising edge.
     - Scan shift simulation and ``doc/scan.rst``.
   * - C9
     - Clock tree change: the insertion aim of 3.2 ns is not derived from
       stage delays, over 8 to 10 repeaters from the northeast corner.
     - minor
     - The aim is checked on the tree database and on the routed one.
     - ``make clock_check`` on the tree and routed databases.
   * - T1
     - Clock trunk: the plan takes 0.11 ns for each trunk stage. A
       sixteen-drive buffer with the trunk's 0.10 to 0.12 pF takes 0.15 to
       0.17 ns at the slow corner, so the taps switch at about 1.6 ns, not
       0.9 ns.
     - minor
     - Budget restated from the Liberty in ``doc/clock_trunk.rst``, and the
       trunk built with fewer, longer stages (six buffers from the pad to each
       tap).
     - Stage arrivals of the trial builds on the tree database, and of
       ``trunk4`` routed and extracted: taps at 1.59 to 1.88 ns
       (``doc/clock_trunk.rst``, ``runs/clock.rst``).
   * - T2
     - Clock trunk: the tree database is timed with the placement estimate,
       which gives clock wires about eight times the routed resistance at
       double width, so the trunk misses its own tree-stage aim (about
       4.0 ns at the latest sink) while it would meet the limits routed.
     - moderate
     - The trunk is judged after global routing as well, with the clock
       script on the global route's parasitics (``--guides``).
     - ``scripts/clock_check.py`` on the tree and global-route databases of
       the trial builds and of run 6 (``runs/clock.rst``).
   * - T3
     - Clock trunk: trunk buffers and a tap planned inside the FIFO macros'
       span must sit in the gap between them, where the FIFO's pins and
       capture registers are.
     - moderate
     - No trunk buffer within the FIFO's span. The gap is 77 um on the
       database (the specification's 423 um was corrected to 460 um); the
       east split and the line buffer sit 10 to 30 um west of the FIFO and
       the east tap 10 um east of it.
     - Trial build ``trunk2`` (legal placement, tree database), global
       route of a later trial.
   * - T4
     - Clock trunk: scan chains cross the slice boundaries, and a shift
       path across a boundary sees the skew between two taps, about -0.15
       ns of hold slack at the fast corner without repair.
     - moderate
     - No change to the stitch rule. A crossing is a hold path inside one
       clock, which the flow repairs at both corners with ``scan_en``
       free, as for row C1.
     - Sign-off ``slack`` on trial ``trunk4``'s final database: 99 of 99,
       hold +0.072 ns at worst, ``shift`` at the fast corner included
       (``runs/clock.rst``).
   * - T5
     - Clock trunk: four slices of 815 um centred on the taps leave the
       71 um at each end of the core without a tap.
     - minor
     - The end slices run to the core's edges: a load west or east of the
       macro rows goes to the nearest end tap.
     - Trial builds ``trunk`` to ``trunk3``: every one of the 3,026 loads
       moved onto a tap (FLW-1111), and the clock script found no sink
       without a clock.
   * - T6
     - Clock trunk additions: on the plan's own ranges (taps up to 2.24 ns on
       the estimate, branches up to 1.6 ns) the latest sink reaches 3.84 ns,
       over the 3.2 ns aim and the 3.5 ns limit, and a 5% late derate would
       take the routed 3.48 ns over the limit.
     - major
     - The clock script times every sink with the 5% derate of the sign-off
       constraints, so its figures already carry it. The buffer after each
       large clock gate took the gated subtrees' latest sink from 3.563 ns
       to 3.285 ns on the tree database, and commit 401a47d feeds the
       gates with late subtrees from an earlier branch net. Dropping the
       line buffer was not done.
     - Clock script on ``trunk10``'s tree database (3.285 ns), on closing
       run 9's tree database (3.465 ns, placement estimate, the root buffer
       moved onto a row) and on its routed, extracted final database
       (2.914 ns, skew 0.526 ns), and on the trials' databases
       (``runs/clock.rst``, ``runs/signoff.rst``).
   * - T7
     - Clock trunk additions: balancing to a 0.45 ns window leaves no room
       for the 5% derate within the 0.6 ns skew limit between a strip
       register and an east-quarter register (0.66 ns with the derate).
     - moderate
     - No change. The skew limit is the spread of the sinks' arrivals, which
       the clock script measures with the derate applied to every arrival.
       On-chip variation between a launching and a capturing register is
       judged on each path by sign-off's ``slack``, with 5% OCV and the
       common path's pessimism removed.
     - Clock script and sign-off ``slack`` on the final database of each
       closing run.
   * - T8
     - Clock trunk additions: a single event link inverter fed through a
       buffer would give the link registers the true clock.
     - major
     - No fault in the netlist: each of the 18 falling-edge link registers
       has an inverter of its own ahead of its clock pin, and the shared
       feed buffers drive those inverters. The plan's text was corrected to
       say so.
     - Sign-off ``equiv`` and ``gatesim`` on the final netlist of each
       closing run; the clock script counts those registers at their
       falling-edge arrival.
   * - T9
     - Clock trunk additions: a lockup latch put on the tap of its own
       location can sit on the capturing register's tap, which would fail
       hold in shift mode by about 0.1 ns at the fast corner.
     - moderate
     - No change. The latch is placed at the launching register and clocked
       from that register's clock net, so it moves onto the launching
       register's tap. A shift path between two taps without a latch is a
       hold path inside one clock, which the flow repairs at both corners
       with ``scan_en`` free (row T4).
     - Sign-off ``slack`` in shift mode at the fast corner on the final
       database of each closing run.
   * - B1
     - MBIST collars: flattened into one module, the ten copies of the
       engine's registers (same inputs, clock and reset) are merged by
       synthesis into one register, which drives 640 data pins again, and
       the equivalence check cannot tell.
     - high
     - The synthesis hook keeps the ten SRAM wrappers as modules of their
       own and asserts that it found ten. The flow already kept them (each
       is above the keep size), but nothing held it.
     - Synthesis stops when the assertion fails (seen with 11 asked for).
       ``scripts/bist_slack.py`` counts each collar's registers and fails
       on any path from the engine to a BIST pin that bypasses a collar.
   * - B2
     - The command's ``load`` field was described as the engine being in
       its March state, read as the next cycle's state: at the edge that
       enters March the collars would load MEN = 0 and miss w0 at address
       0, and at the last read they would hold MEN = 1 into the guard
       cycle.
     - high as reported, holds
     - No fault in the design: the engine's own registers were loaded from
       the current state too, and the collars copy them, so w0 at address
       0 is written one cycle after March is entered, as before, and MEN
       falls one cycle after the last read. The command is now sent as the
       next value of each macro control (``men``, ``men_low_half``, ``wen``,
       ``ren``), with no load enable, and the table says so.
     - ``scripts/mbist_sim.py`` on the RTL and the routed netlist, whose
       memories start random, so a missed write at address 0 fails the
       clean run. Bench ``+test=mbist``.
   * - B3
     - A FIFO read requested just before an MBIST start gives a functional
       A_MEN in the cycle before or after A_BIST_EN rises.
     - medium as reported, holds
     - No change: ``bist_active`` gates the FIFO's A_MEN from the cycle in
       which the engine leaves idle, and A_BIST_EN rises four cycles later
       (three settle cycles and the guard), as in release 1.1. The
       specification now names the four quiet cycles.
     - Bench ``+test=mbist`` starts a run with events queued and the link
       stalled. No run starts one while the link is reading, and no check
       looks at the macro pins in that window, so the case rests on the RTL
       reading.
   * - B4
     - The command budget left out clock skew and OCV, and its 2 mm guess
       of the wire was not tied to the floorplan.
     - low
     - Budget restated with 0.45 ns of skew and 5% OCV from the engine's
       position in the placement trial, in two legs (engine to collar,
       collar to pin).
     - ``scripts/bist_slack.py`` on the final extracted database, every clk
       mode, at 2.5 ns.
   * - B5
     - The modes text still named A_BIST_EN as part of ``bist_active``'s
       fan-out, and the A_BIST_EN bound as covering it.
     - low
     - Text reworded: A_BIST_EN is driven by the collars' ``bist_en``
       registers, timed in every clk mode, and the bound covers the net
       from each of them to its pin.
     - Sign-off ``sdc``, ``exceptions`` and ``slack`` groups.
   * - B6
     - In scan shift the collars' enable registers toggle with the chain,
       so the macros are written at random at 20 MHz, now from ten places.
     - low
     - No change. The macros' contents are not used by scan tests, MBIST
       writes every word before reading it, and the engine's registers did
       the same before the change.
     - Scan shift simulation on the routed netlist
       (``scripts/scan_shift_sim.py``).
   * - B7
     - Write bus copies and collars: 346 more scan flops (about 0.022 mm2)
       and their hold cells are not in the fixed outline's budget.
     - medium
     - The placement trial's utilization is given in the specification's
       floorplan section. The repair chains that the copies remove offset
       part of the area.
     - ``scripts/floorplan_check.py`` (52 +/- 2%) on the placed database of
       each closing run.
   * - B8
     - The command and result budgets put the farthest collar about 1.7 mm
       from the engine; from the floorplan's pin edges it is 2.3 to 2.6 mm.
     - low
     - Budgets restated from the engine and collar positions of the
       placement trial, with 2.4 mm to the farthest collar.
     - ``scripts/bist_slack.py`` at 2.5 ns on the final extracted database.
   * - B9
     - The write bus to the wrappers' registers has no budget, and the text
       counted 20 bits crossing the die where address, MEN and WEN cross
       too.
     - low
     - Budget row added (register in ``diff_stage``, one decode gate, wire
       to eight wrappers), and the wording fixed.
     - Sign-off ``slack`` in ``func`` at the slow corner; the net report of
       ``scripts/net_spans.py`` for the bus's repair chains.
   * - G1
     - A collar clocked only during a run is never loaded between power-up
       and the first run, so A_BIST_EN could stay unknown and hold its
       macro on the BIST port.
     - high
     - No change. Every collar control and read check register resets
       asynchronously to the idle command, so it is known without a clock
       edge; the specification now says so.
     - ``scripts/fourstate_sim.py`` on the RTL and on the routed netlist
       (no unknown output after reset); bench ``+test=mbist``.
   * - G2
     - A core reset in the middle of a run clears ``bist_active`` before
       the collars take the idle command, so they could freeze with
       A_BIST_EN, MEN and WEN set.
     - high
     - No change. The same reset clears the collars asynchronously, and a
       TAP reset does not reset the engine.
     - Not run. No bench case resets the core during a run; the reset is
       covered only at power-up by the four-state run.
   * - G3
     - The read gate's BIST term was named as the collar's delayed read,
       which is two cycles late, and the first edge of the collar gate was
       stated one edge early.
     - medium
     - Wording fixed. The BIST term is the collar's read register (A_BIST_MEN
       and A_BIST_REN of the last edge), with the timing of the functional
       term, and the first and last passed edges are stated.
     - Bench ``+test=mbist`` (fail flags, 20,493 cycles at the TAP);
       ``scripts/mbist_sim.py`` on the routed netlist with 11 injected
       faults.
   * - G4
     - The write data and lane registers stay unknown until their macro's
       first write, and reads before it see unknown A_DIN and A_BM.
     - low
     - No change. The macro samples A_DIN and A_BM only on a write. The
       wording now says the registers load on every edge that sets A_WEN.
     - ``scripts/fourstate_sim.py`` (no unknown output).
   * - G5
     - Gates on the net that feeds the macro's buffer end about 0.5 ns after
       the median, so they either set the balance window's top or are fed
       from an earlier net, and the hold margin at the macro pins is lost.
     - high
     - Taken in another form. The gates hang on the output of the macro's
       own clock buffer, and the tree stage never feeds a wrapper gate from
       elsewhere. The buffer aims so that the wrapper's latest gated
       register ends 0.15 ns after the median (``wrapper_tail``), with the
       macro pins at least 0.15 ns before it (``macro_lead``), and the
       balance raises macro pins that end below its window. A first trial
       that aimed the macro pins alone 0.15 ns before the median left the
       gated registers about 0.6 ns after it and set the window's top.
     - ``scripts/clock_check.py`` on the routed database; sign-off
       ``slack`` (hold at the fast corner); hold cells counted by the pin
       they end at (``scripts/power_split.py``).
   * - G6
     - Three more loads on the macro's source net can pass the fanout limit
       of 8.
     - medium
     - The gates load the macro buffer's own net, five loads with the two
       macro pins, and the source net keeps one.
     - Sign-off ``electrical`` (fanout and slew on every net).
   * - G7
     - A single late leaf can fix a high window top for every round, and
       the buffers a round adds can move the real latest pin past it
       unseen.
     - medium
     - The tree stage logs the five latest pins that set the top
       (``FLW-1035``) and the real latest pin of every round
       (``FLW-1032``), and warns above 700 buffers.
     - The tree stage's log of each closing run; ``scripts/clock_check.py``
       on the routed database.
   * - G8
     - The enables of the new gates have no budget, and ``bist_active`` is
       constant in ``func`` and ``bist``.
     - low
     - The specification names the mode in which each enable is timed.
     - Sign-off ``slack`` in every mode.
   * - G9
     - Stitching by location alone could change clock domain every few
       flops along a macro edge, each time with a lockup latch.
     - medium
     - No change. The stitch script already places each gated branch as
       one unit, so a chain enters and leaves it once.
     - The stitch log's lockup count; ``scripts/scan_shift_sim.py`` on the
       routed netlist.
   * - G10
     - A stuck-at fault on a read gate's functional enable only decides
       whether a capture register loads the macro's output, which scan
       cannot observe.
     - low
     - Listed as untestable by scan. MBIST exercises the BIST term only.
     - None. The project runs no fault simulation of the scan patterns.
   * - G11
     - The plan claimed about 4 mW without an estimate, and the gates alone
       may save less.
     - high
     - The power is split by group before and after (``runs/power.rst``).
       A gate on the engine's address copies and results (164 registers)
       was built and withdrawn: its subtree across the strip ended at
       4.56 ns on the tree database and set the balance window's top. The
       configuration registers, the FIFO write data, the pipeline stages
       and repeated reads of one word were not gated.
     - Sign-off ``power``; ``scripts/power_split.py``.
   * - G12
     - The 50.0 mW figure depends on an activity that the plan did not
       name.
     - medium
     - The specification names it: the activity that sign-off records from
       the bench's ``+test=workload`` run.
     - Sign-off ``power``.
   * - G13
     - No test shows that a gated register never differs from an ungated
       one where a consumer uses it.
     - medium
     - Not taken as a second build with every gate open. The bench checks
       every port against the model and passed unchanged.
     - Bench, all tests (same frame rate, solve and MBIST figures as
       release 1.2). A two-way comparison was not run.

   * - D1
     - Found in the chip and the model, not by review. On a scene with a
       12 px wave (R = 128, ALPHA 6, drift 0.25 px per frame along x) the
       offset across the drift swings from frame 9, reaches o = (109, 56) at
       frame 43, and from frame 44 every solve is rejected with thousands of
       events a frame. Ix and Iy were differences across the 2x2 cell, half a
       pixel from the tap, and read the resampling blur as a shift.
     - serious
     - Ix and Iy are central differences of the shifted background, centred
       on the tap at every offset. The banks hold rows r mod 4, so the four
       rows y0 - 1 to y0 + 2 come from the four macros in one cycle, with one
       fetch cycle at each line start. The odd-row cell rule is gone.
     - Replaced in release 1.6, which returned to the 2x2 cell and removed
       the blur itself (rows E1 to E4). The texture run is now the long run
       ``+test=long +case=texture_a4`` and ``texture_a6``.
   * - D2
     - Review: with the participation rule also applied to the saturated
       and event flags, events at (31, 100) and (10, 255) and saturated
       samples at (0, 10) and (20, 0) at R = 32 leave their regions kept
       (KEPT_REGIONS 0xff), where every unclamped pixel used to reject its
       region.
     - medium
     - Every unclamped pixel sets the saturated and event flags on a path of
       its own in ``motion_est``. The rule holds for the sums and the edge
       flag only.
     - ``check_clamped_out_of_sums`` and ``twin_agrees``. Since release 1.6
       every unclamped pixel takes part again, so the two sets are the same.
   * - D3
     - Review: a frame start inside an enabled frame, after the FIFO lost a
       frame end. The pixels of the lost frame popped in the eight cycles
       before the new start reach ``motion_est`` after its clear, and six of
       them entered region 0 of the new frame in a unit bench. Release 1.4
       has the same window (eight pixels).
     - medium
     - None in this release. The frame-start marker would have to travel
       with the pipeline. It is listed as open in the README.
     - Not covered. The unit bench was not kept.
   * - D4
     - Review: the plan put the line-start fetch in the bus's line gap,
       while the frame controller holds the line's first sample for that
       cycle, and the reason given for leaving out row R - 2 at fy = 0 did
       not hold.
     - low
     - The text said what happens. Release 1.6 has no line-start fetch and
       no row rule, so the case no longer applies.
     - None needed.

   * - E1
     - Found in the chip and the model. Fine texture (twelve waves of 12 to
       58 px) moving 0.25 px a frame at R = 128 and ALPHA 7, with
       OFFSET_X = 8 written in every frame: from frame 44 the events grow to
       411 a frame and from frame 52 every region is rejected. The
       background was resampled at the fractional offset every frame, which
       left a 13 px wave at 65% of its amplitude by frame 44.
     - serious
     - Each pixel writes its nearest tap stepped by It >>> alpha, so the
       copy moves by whole pixels and is never resampled. The core keeps the
       grid phase and reads at o + q (``doc/spec.rst``, "Grid phase").
     - Long runs ``fine_held_a6`` and ``fine_held_a7`` (64 frames, no event
       allowed), ``drift_study`` over 200 frames, ``twin_agrees``.
   * - E2
     - Found in the chip and the model. The same scene at R = 32 and ALPHA
       7 without offset writes: Ix and Iy came from the damped background
       and It from the sharp sample, so the solve returned up to 1.55 times
       the misalignment, above the loop's limit of about 4/3. The offset
       swung across the drift from frame 39 and froze at (3, 28) once every
       solve was rejected.
     - serious
     - As E1. The gradients and b now come from the same undamped copy, and
       the gain reads 0.94 to 1.00 on the fine scenes.
     - Long run ``fine_r32`` (64 frames), ``solve_gain``.
   * - E3
     - Found in the chip and the model. Another fine scene at R = 128 and
       ALPHA 4 steps to o = (10, 0) at frames 22, 40 and 56, and the scene
       of row D1 at ALPHA 6 at frames 38 and 39, because the damped copy lagged
       along the drift.
     - medium
     - As E1.
     - Long runs ``fine_r128``, ``texture_a4`` and ``texture_a6``.
   * - E4
     - Found against the requirements. Release 1.5 banked the copies by
       row mod 4, and a pixel took column x0 from the pixel before, so the
       four bilinear taps did not come from four macros in one cycle.
     - low
     - Banks by row and column parity again, as in release 1.4, with the
       four taps read in one cycle.
     - ``finding_3`` (every tap of every cell at every offset and R lies in
       four different banks).
   * - E5
     - Review: a scene that drifts and then stands still, or moves whole
       pixels, leaves the phase at -16 for good. The taps then sit half a
       pixel from every pixel, b cannot see a pattern that alternates from
       pixel to pixel, and noise piles up in it. At ALPHA 0 with 60 counts of
       noise the background error reached 785 to 812 rms (16-bit) against
       241, and every region was rejected.
     - medium
     - A frame whose offset is a whole number of pixels on an axis with a
       phase other than 0 writes from b and returns the copy to the pixel
       grid.
     - ``standing_phase`` (fails without the rule: 0 regions kept and
       12,126 rms at alpha 0), ``twin_agrees`` (three resampling frames).
   * - E6
     - Review: with 30 counts of noise on a weak texture the offset leaves
       the target at every alpha from 0 to 6 and R = 16 to 128, and at low
       alpha by more than writing b does.
     - medium
     - None in this release. It is listed in ``signoff/pending`` with its
       figures and in the README.
     - ``noisy_drift`` (fails).
   * - E7
     - Found in the model. A clamped pixel that writes its sample puts it on
       the pixel grid, while the copy lies on the grid moved by the phase.
       The drift study then left the target in most runs, worst 3/32 px.
     - medium
     - A clamped pixel writes n + It, the sample moved by the background's
       own step between the two grids.
     - ``drift_study``, ``twin_agrees``.
   * - E8
     - Found in the model. With the phase, a tap held at the edge lags the
       sample by up to 0.72 pixel at 0.25 pixel per frame, and fine texture
       drifting along y raised border events every fourth frame.
     - medium
     - A clamped tap interpolates between the edge tap and one extrapolated
       a pixel beyond it.
     - ``drift_study`` (no run with events from frame 4).
   * - E9
     - Review: a diagonal drift of 0.25 px a frame on both axes over a
       texture with periods down to 4 px at R = 16 leaves the target by 21
       to 29/32 px at ALPHA 4 and 7 (writing b: 44 to 47/32 px and about
       30,000 events).
     - low
     - None in this release. Periods of 4 px lie near the limit of
       bilinear interpolation. It is listed in the README.
     - Not covered by a check.

Independent review of M1
========================

The review covered the specification, the model and the RTL of the change
and compared the RTL with the model in unit benches of its own, which are
not in the repository: the offset update of ``frame_ctrl`` over every error
from -512 to 511, alpha 0 to 7 and saturating drifts (409,600 vectors), the clamp
of ``bg_store`` at all four borders for eight row counts (789,504 vectors),
and the background write of ``diff_stage`` (121,133 vectors). All three
agree with the model bit for bit. The single mismatch is at e = -512, where
the 9-bit magnitude in ``frame_ctrl`` wraps. The solver clips e to
-511..511, so the case cannot occur, but ``frame_ctrl`` does not state that
bound. No bench run, netlist simulation or timing report was part of the
review.

The model was also run over 160 frames in more scenes than
``drift_long_run`` covers. These points stay open:

- A clamped pixel that is an event keeps its stale edge tap, which its
  neighbours interpolate. With a bright cloud of sharp rim entering at the
  leading border at alpha 6, this gave about 70,000 false events in a band
  along the border. Writing p16 for every clamped pixel gave about 10,500,
  none at the border. No check or bench case covers a clamped event pixel
  over several frames.
- ``drift_long_run`` covers one scene (+x drift, one seed, R = 32). At alpha
  6 the model leaves the 1/32 pixel target in every +y scene tried (4 of 4
  seeds, up to 3/32 pixel) and in one further +x scene (up to 6/32 pixel).
  At alpha 4 every axis direction over four seeds stayed on target.
- The truncated lead does not by itself fix the drift loop, but the p16
  write does. Over 16 runs the truncated lead missed in fewer runs than the
  floored one (7 against 13) but for more frames (216 against 174), and
  once it held a swing of 6/32 pixel.
- The specification should state that the event rule takes precedence over
  the clamp rule, and the bench uses alpha 2, 4 and 6 only.

These points were then worked in the model and the RTL, without a second
independent review.

- Precedence. The clamp rule now takes precedence, against the review's last
  point, because the model showed the event rule keeping an entering cloud as
  events for good. ``clamped_event`` gives 2,774 events with the model of
  commit 7aca3d1 (event rule first, 1,024 more than 3 pixels inside the
  cloud's rim) and 497 with the clamp rule first (none inside). The price is
  a flash on a clamped pixel, which is written into the background and moved
  the offsets by up to 9/32 pixel in the same check. The bench case
  ``cloud_border`` (R = 16, alpha 6, 8 frames) covers a clamped event pixel
  over several frames.
- Drift study. The misses come from neither the axis, the sign, the
  truncation, the border nor region rejection. With the offset held on the
  drift, the solve still reports a shift, which grows with 2^alpha and
  vanishes for a whole-pixel drift. Rounding the background update changed
  nothing, leaving a 16-pixel band at the leading border out of the sums
  changed nothing, and every region was kept. The cause is the blur that the
  bilinear resampling adds every frame (a variance of about
  f(1 - f)(2^alpha - 1) pixel squared along the drift, with f the fractional
  offset), seen through gradients that sit half a pixel from the tap. The
  alternating cell at whole-pixel taps removes the part across the drift,
  and ``drift_study`` then passes at R = 128 for every alpha. Along the drift
  the offset stays, and at R = 32 the study still misses at alpha 4 to 7.
  Gradients centred on the tap, tried in the model with four more taps per
  axis, did not remove it either. Row D1 has since replaced the alternating
  cell with centred gradients, and the remaining misses are listed with the
  study's figures in ``signoff/pending``.
- The -512 bound is stated in the specification and asserted in
  ``frame_ctrl``. A unit run with a solved shift of -512 trips the
  assertion.

