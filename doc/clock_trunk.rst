==================================
Core clock trunk along the channel
==================================

The core clock of release 1.0 is the tree tool's tree from a root buffer at
the ``clk`` pad, mended after the tree and again in the ECO
(``runs/clock.rst``). This document gives the trunk that replaces it from
release 1.1 on. The flow builds only the trunk; release 1.0's tree is built
from its tag (``v1.0``). The trial builds are recorded in
``runs/clock.rst``.

Structure
=========

The ``clk`` pad sits at the northeast corner, and the core spans x = 360 to
3,760 um and y = 359 to 3,130 um. The macro rows take y = 480 to 1,107 um
and 2,502 to 3,129 um, and the channel between them has its centre line at
y = 1,805 um. The two FIFO macros at the channel's east end (x = 2,775 to
3,560 um) leave a 77 um gap on that line, which holds their capture
registers, so no trunk buffer is placed within their span.

Every trunk buffer is a sixteen-drive buffer, placed on a row off the macros
and their halo and fixed there before the tree is built, and every trunk net takes the
double-width, double-spacing rule on Metal2 to Metal5 (``post_cts.tcl``).
TopMetal1 and TopMetal2 carry the power grid.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Stage
     - Position (um)
     - Drives
   * - Root
     - by the pad, (3,699, 3,118), east of the top macro row
     - the channel's east end
   * - East end
     - (3,724, 1,803)
     - the line buffer
   * - Line
     - (2,765, 1,803), 10 um west of the FIFOs
     - the midpoint
   * - Midpoint
     - (2,060, 1,803)
     - two split buffers
   * - Split
     - (1,245, 1,803) and (2,746, 1,803)
     - two taps each
   * - Tap
     - (838, 1,803), (1,653, 1,803), (2,467, 1,803), (3,570, 1,803)
     - every clock load in its quarter of the macro rows' width
   * - Strip feed
     - (2,060, 1,795), beside the midpoint
     - the strip tap
   * - Strip tap
     - (2,054, 412), under the gap between banks 5 and 6
     - every clock load in the strip under the bottom macro row

Each tap serves a quarter of the width of the macro rows over the full
height of the core, and the end quarters run to the core's edges. Every
load of the pad's net (registers, clock gates, lockup latches, the test
clock multiplexers and the event link inverter) is moved onto the tap of
its quarter. The tree tool then builds the branches from the taps and from
the nets below the clock gates and multiplexers only (``-clk_nets``), so it
leaves the trunk as drawn.

The configuration, SPI and MBIST registers in the strip under the bottom
macro row (159 loads) have a tap of their own in the strip. Fed from a
quarter tap on the centre line, their branch nets had to cross the macro
row, where no track runs below Metal5, and once routed they were the latest
sinks (``runs/clock.rst``, trial ``trunk4``). The strip tap is fed straight
down the 40 um gap between two banks, so that only one net crosses the row.
It hangs on a buffer of its own beside the midpoint, since a long net on
the midpoint's output made every quarter tap later.

The region, settings and solver clock gates each feed 64 registers or more,
spread over up to 1.1 mm, and their enable logic had placed them together
at x = 2,500 um. Each is moved to the centre of its registers before the
tree is built, which shortens its subtree by a level. The kit has the clock
gate in one drive strength only, and its output took 0.5 ns into the first
buffer of its subtree, so each of these gates drives a sixteen-drive buffer
placed beside it, and the subtree is built from that buffer's net.

The twenty SRAM clock pins are taken off the clock net before the branches
are built. Each macro then gets an eight-drive buffer at its pins, fed from
the branch net that brings it to the registers' median arrival. A net below
a clock gate, a test clock mux or an inverter is never used, since the
macro would then clock only while that cell passes the clock.

Each of the 18 falling-edge event link registers has an inverter of its
own ahead of its clock pin. The inverters are fed from an earlier net of
their tap's branch, through a buffer shared by the inverters within 100 um
of each other, and never from the trunk itself, whose taps a load there
made later. A register, latch or macro clock pin more than 300 um from
its net's driver (Manhattan) is moved behind an eight-drive repeater
halfway between the driver and its group's centre, groups again at most 8
pins within 150 um: the tree builder bounds a leaf cluster's diameter but
not the wire from the cluster's buffer to a late member, and run 12's
1.46 mm leaf broke the 150 ps clock pin slew limit
(``flow/clock_leaf_repeat.tcl``), and in run 16 a register 483 um from
its sixteen-drive branch buffer, on a net that also fed three leaf buffers,
read 255 ps at sign-off with the reach at 500 um. A clock gate whose subtree ends 0.15 ns or more after the
median arrival is fed from an earlier branch net in the same way, and so
is a repeater whose pins do. The gates of an SRAM wrapper (collar, write
data and read capture) are the exception: they hang on the macro's own
clock buffer, so that their registers launch to the macro's pins a gated
subtree after its clock, and stay there. The buffer aims so that the
wrapper's deepest gated subtree ends 0.30 ns after the median. Run 17 fed
the read capture gates from free-running branch nets instead, aimed at the
median; no such net near the two FIFO macros arrived early enough, and
their read capture registers became the chip's latest sinks once routed
(3.316 ns, ``runs/clock.rst``), so the read gates went back to the macro's
buffer.

Register and macro pins, the falling-edge registers included with their
falling-edge arrival less half a period, that arrive more than 0.45 ns
before the top of the window get short chains of balance buffers. The
early pins of a leaf net are grouped first, at most 8 within 150 um, so
that no balance buffer drives pins across a macro row.

Balance target
==============

The window of 0.45 ns is the skew limit of 0.6 ns less what the later
stages add. On release 1.2 the spread grew from the tree database's 0.45 ns
to 0.542 ns once routed and extracted, so we keep 0.1 ns for routing and
0.05 ns of margin. The window's top is the latest pin measured once, after
the macros, repeaters, late gates and falling-edge registers have been
moved, and it stays fixed for every round.

Release 1.2 measured the top again in every round. In run 15 the first
round's latest pin (3.653 ns) was three MBIST fail address registers at
x = 408 to 439 um in the strip, 959 to 965 um from their leaf buffer and
behind the two leaf repeaters added for them. Every pin below 3.203 ns was
raised, 1,389 buffers in 802 groups, and the buffers moved the latest pin
to 3.459 ns in the next round, so most of them aimed at a sink that no
longer existed. They took 5.9 mW of the chip's 54.1 mW
(``runs/power.rst``). The repeaters of those registers are now fed from an
earlier net of the strip tap's branch, like a late gate, and the region
registers below their gate buffers (3.313 ns) set the top. On run 15's
placement the same stage then raised 53 groups with 53 buffers.

Budget
======

The arrivals at the trunk buffers' outputs were measured in trial
``trunk4`` at the slow corner, on the tree database (placement estimate)
and on the routed, extracted database before the ECO:

=============  ===================  ===================
Buffer         Tree database        Routed
=============  ===================  ===================
Root           0.68 ns              0.61 ns
East end       1.00 ns              0.82 ns
Line           1.24 ns              1.00 ns
Midpoint       1.49 ns              1.20 ns
Splits         1.76 and 1.90 ns     1.44 and 1.57 ns
Taps           1.94 to 2.24 ns      1.59 to 1.88 ns
=============  ===================  ===================

A stage takes 0.24 to 0.41 ns on the estimate, which gives clock wires the
resistance of single-width Metal4, and 0.18 to 0.37 ns routed, where the
kit's Liberty gives 0.15 to 0.17 ns for a sixteen-drive buffer with the
trunk's loads of 0.10 to 0.12 pF. The east taps are 0.15 to 0.3 ns later
than the west ones, because the east split's arm to the last tap runs
805 um past the FIFOs.
The branches and the gated subtrees add 1.2 to 1.6 ns. We aim at 3.2 ns of
insertion and 0.45 ns of skew on the tree database, and at the limits of
3.5 ns and 0.6 ns on the routed one. The estimate is about 0.35 ns slower than the
routed trunk, so a tree that meets 3.2 ns on the estimate has that much
more margin once routed.

ECO clock balance
=================

Routing does not move every sink by the same amount. On run 16's inputs
rebuilt at twelve threads, the base route's extraction put each sink 0.30
to 0.63 ns earlier than the tree database (``runs/clock.rst``, "Release
1.3: routed against the tree database"), and the 0.439 ns spread of the
tree database became 0.718 ns. The spread of that shift is not a matter
of one kind of sink: the register, wrapper and macro groups each span
about 0.3 ns of it. So each ECO round measures every register and macro
clock pin on its own extraction and raises the pins more than 0.55 ns
before the latest one with short buffer chains, as the tree stage does
(``flow/eco_clock.tcl``), and the second round mends what the first
round's reroute moved. A group rises only as far as the setup slack of
the paths that its registers launch stays at 0.5 ns. In run 18 the first
round raised 27 groups and the final spread was 0.531 ns. The same step
mends clock pin slew: a leaf net with a pin over 0.17 ns at the slow
corner gets its driver one size up, or, if the driver is already a
sixteen-drive buffer, its slow pins go behind a repeater halfway to them
(run 18 read 159 ps at the typical corner at a FIFO collar register on
such a net).
