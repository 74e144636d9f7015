ECO on the routed chip
======================

The routed database of ``route.rst`` missed hold at the macro address pins
and the core clock skew, and the first full sign-off run on it
(``signoff.rst``, run 1) added more. The macro clock pins and some clock
gates' subtrees hung on long leaf nets behind two-drive balance buffers, the
roots of the gated and TCK subtrees drove 16 to 32 buffers, the
falling-edge event link registers were the latest sinks, and the pad straps'
TopVia2 arrays overlapped pdngen's arrays at the core ring. ``make eco``
mends these on the routed database in flow variant ``eco``, and ``make
eco_final`` and ``make gds`` continue from its result. All runs below used
eight threads in ``build/route`` (``BUILD=build/route``).

Each round reads parasitics that ``flow/eco_extract.tcl`` extracts from its
input in a session of its own, with the kit's rules and via resistances, the
capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one as
sign-off does. Its timing before the ECO matched sign-off's to the
picosecond (-0.547 ns of hold at the slow corner on the same path).

Steps of a round
----------------

``flow/eco.tcl`` removes the filler cells, starts an incremental global
route and, in the first round (``ECO_CLOCK=1``):

- copies the root buffer of every clock net with more than eight loads, each
  copy driven from the root's own input, so no stage is added;
- takes out the 29 balance buffers ahead of the event link registers;
- gives each macro a buffer of its own at its clock pins and upsizes the
  leaf drivers of macro clock nets to ``sg13g2_buf_16``, and those of leaf
  nets over 150 um to ``sg13g2_buf_8``;
- repairs slew and capacitance with 10% margins;
- feeds every late subtree (the event link inverters, clock gates whose
  registers are late, and late leaf drivers) from an earlier net of the tree
  through a new buffer, aiming at the median clock arrival, and climbing
  further where the chosen net already has eight loads;
- balances what is still early, as the flow's own balance did, on extracted
  parasitics.

Every round then repairs setup in functional mode (scan_en and test_mode at
0), hold at both corners with 0.05 ns of margin and the test inputs free,
slew and capacitance again with 20% margins, and hold once more. Only new
and resized cells are legalised. Nets whose pins changed or moved lose their
wiring and their non-default rule, the pad straps' TopVia2 cuts within 1.2 um
of a ring array are removed, and the incremental global route, detailed
route, antenna repair and filler cells follow. The second round
(``ECO_CLOCK=0``) repairs timing alone on the first round's extracted
result.

What failed on the way
----------------------

- Extraction in the same session as the detailed route left diagonal wire
  segments in the database, and the router stopped::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(445.22, 1106.63) end=(445.44, 1106.7), layer Metal3

  Extraction now runs in ``flow/eco_extract.tcl`` alone.
- Measured at their active (falling) edge, the event link registers were
  the latest sinks at 3.36 ns, and the balance raised 4,147 pins with 1,743
  buffers to meet them. That run was stopped. They are now measured apart
  and moved earlier instead.
- A second round on the first round's output stopped in the router's
  connectivity check on 62 clock nets, every one of them with the
  double-width rule of the tree::

     Error: checkConnectivity break, net clknet_6_11_0_clk_core_regs
     [ERROR DRT-0206] checkConnectivity error.

  Sign-off's routing check on that first-round database found 95 open
  clock nets, 175 minimum-area faults and shorts at the ``clk`` and
  ``pix_clk`` pads, all on rerouted nets with the rule. A rerouted net now
  keeps the default rule.

Results
-------

Figures are from ``flow/eco_extract.tcl`` with the flow SDC, in which scan_en
and test_mode are free. The setup misses there are scan enable paths to SCE
pins, which the flow SDC times at the core period and the sign-off modes at
50 ns or not at all.

============================================  ===========  ===========  ===========
Flow SDC, extracted (ns)                      Before       Round 1      Round 2
============================================  ===========  ===========  ===========
Hold, clk, slow corner                        -0.55        +0.06        +0.25
Hold, clk, fast corner                        -0.24        -0.12        +0.05
Hold, evt_clk outputs, fast corner            +0.81        -0.06        -0.07
Setup, clk (scan enable paths), slow corner   -0.39        -0.60        -0.65
Clock insertion, slow, nominal RC             3.463        3.451        3.451
Clock skew over all sinks, slow, nominal RC   1.196        0.902        0.910
============================================  ===========  ===========  ===========

The clock figures come from ``scripts/clock_check.py``, which now measures
each sink at the edge it acts on, so the falling-edge event link registers
count at their real latency (3.463 ns before the ECO). In round 1 the
script made 15 copies of root buffers, took out 29 balance buffers, added 10
macro clock buffers, upsized 25 clock drivers, fed 38 late subtrees from
earlier nets and added 285 balance buffers::

   [INFO FLW-1055] ECO: 38 late subtrees fed from earlier tree nets, aiming at 2.776 ns
   [INFO FLW-1045] ECO clock balance: latest pin 2.923 ns, 522 pins below 2.473 ns on 205 leaf nets, 285 buffers
   [INFO FLW-1056] ECO: 299 clock trunk nets rerouted without their rule
   [INFO FLW-1057] ECO: 264 pad strap TopVia2 cuts removed beside the ring's arrays

Repair added 159 buffers for slew and capacitance and 28 hold buffers, and
1,216 nets were rerouted. Round 2 added 71 buffers and 21 hold buffers and
rerouted 220 nets. Each detailed route converged to no marker, with two or
three antenna rounds. Round 1 took 17 minutes and round 2 22 minutes.

Sign-off's routing check passed on the round 1 database, where the earlier
trial with the rule kept had 95 open clock nets.

Not met or not checked
----------------------

- The skew stays at 0.91 ns against the 0.6 ns limit. Routed without their
  double-width rule, the 299 trunk nets are slower, and the latest sinks (the
  bank 7 read registers) now arrive at 3.45 ns. The estimates that placed the
  taps and balance buffers had no parasitics on the new nets, so they were
  off by a few tenths of a nanosecond. A tree built as the planned trunk,
  with its rule kept, is the fix, and it needs the flow from the tree on.
- Three event link outputs miss hold by up to 0.07 ns at the fast corner in
  the flow SDC. Hold repair does not buffer outputs timed against the
  forwarded clock.
- The ECO's own timing uses the flow SDC. The sign-off modes are judged in
  ``signoff.rst``.

ECO of the closing run
----------------------

The tree is now mended at the tree stage (``clock.rst``), so the ECO has
lost its clock round. It is one round of slew, setup and hold repair on
extracted parasitics, with ``scan_en`` free, and it no longer takes the
rule off the trunk nets. Only nets whose pins changed are rerouted. A step
on extracted parasitics brings the falling-edge event registers to the
other registers' median arrival, since the tree stage left them early once
routed. The strap cuts beside the ring's arrays are now left out at the
floorplan (``flow/pad_straps.tcl``).

On the closing run's database (commit 1cc8fe0 and later, ``signoff.rst``,
run 3)::

   [INFO FLW-1089] ECO: 12 falling-edge registers brought towards 2.976 ns with 27 buffers
   [INFO RSZ-0038] Inserted 59 buffers in 83 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-1048] ECO: 118 new or resized cells to legalise
   [INFO FLW-1046] ECO: 202 nets rerouted

The incremental detailed route converged with no marker and no antenna
violation after two antenna rounds, and the flow's timing after the ECO was
+0.55 ns of setup and +0.00 ns of hold at the event outputs. Sign-off's
routing check then found what the first trial of the earlier ECO had
found::

   fail opens: 103 of 47965 signal nets open: clock_tap_1_net (clock_tap_1/X on Metal1 at 3749.690 1766.170 um does not reach u_core.u_event_tx/_812__21483/A), ...
   fail rules/Min_Area/Metal3: 112 ...: clknet_0_clk_core at 2129.280 1286.040 um, ...
   fail rules/Short/Metal2: 8 ...: inst:u_pad_clk and net21501 at 3550.802 3171.000 um, ...

Every open net is a trunk net with the double-width rule or a net that the
ECO rerouted beside one. The ECO changed no pin of a trunk net, so the
incremental router itself rewrote their wiring. The flow's own SPEF agrees:
``clknet_0_clk_core`` holds 64.7 fF before the ECO and 45.6 fF after, with
loads that its RC network no longer reaches. So the cause of the earlier
DRT-0206 stop is the incremental detailed route on a database with rule
nets, not the rerouting of those nets as such. The ECO now destroys every
wire after its edits and routes the whole chip again from the global
route's guides, rule nets included (commit 899cd35). On run 3's database
that took 25 minutes at eight threads, and sign-off's routing and
parasitics checks then passed with the rule kept (``signoff.rst``, run 4,
a partial run).

Clock balance and pin limits on extracted parasitics (run 5)
------------------------------------------------------------

Run 4 left two classes that the ECO's repairs could not see: slew at SRAM
data pins (1.154 ns against 0.595 ns) and at a few other inputs, with
capacitance over the limit at ten buffers and two event FIFO outputs, and
the clock skew (0.612 ns against 0.6 ns, by ``scripts/clock_check.py``). The
ECO's ``repair_design`` and ``repair_timing`` estimate the parasitics again
from placement as they start, so the routed loads that break the limits
never reach them. Two steps now work on the SPEF of the routed database,
before any repair (commit da6119d):

- ``flow/eco_clock.tcl`` measures every rising-edge register and macro
  clock pin in functional mode (``test_mode``, ``scan_en`` and
  ``bist_active`` at 0). Leaf nets with a clock pin over 0.18 ns of slew at
  the slow corner (sign-off allows 150 ps at the typical corner) get their
  driver one size up, and the pins of a leaf net that arrive more than
  0.42 ns before the latest pin go behind up to three buffers, one round
  only, and none if the plan needs over 600 buffers.
- ``flow/eco_pins.tcl`` reads ``report_check_types`` at both corners and
  mends every pin within 20% of its limit: an input pin gets a four- or
  eight-drive buffer beside it (one for the pins of a net within 200 um), a
  buffer over its capacitance limit the smallest buffer that holds the load
  with the margin, and any other driver (an SRAM output) a buffer at its
  pin. Pad pins are left out, and so are clock nets.

The resizer refused to insert a buffer once a cell had been replaced
(EST-0104), so all new sizes are applied after the last insertion. The
nets at the new buffers are kept (``setDoNotTouch``) through the repairs,
since keeping the buffers themselves stopped ``repair_design`` where it
buffers a net that feeds one (RSZ-3006). Both steps were first tried on the
tree database with placement estimates.

On the routed database of run 5 (``signoff.rst``), from the ECO's log::

   [INFO FLW-1089] ECO: 12 falling-edge registers brought towards 3.124 ns with 30 buffers
   [INFO FLW-1102] ECO clock: 5 leaf nets with a clock pin over 0.180 ns at the slow corner, 3 drivers to be upsized
   ECO clock: 4867 sinks, p1 2.964, p5 3.005, p50 3.124, p95 3.304, p99 3.400 ns
   [INFO FLW-1098] ECO clock: sinks from 2.797 ns (u_core.u_mbist/fail_addr\[50\]$_DFFE_PN0P_/CLK) to 3.450 ns (u_core.u_config_regs/edge_thresh\[6\]$_DFFE_PN0P_/CLK)
   [INFO FLW-1099] ECO clock: 74 leaf nets below 3.030 ns raised by 76 buffers
   [INFO FLW-1094] Pin limits: 90 input pins within 20% of their slew limit, 59 drivers within it of their capacitance limit
   [INFO FLW-1095] Pin limits: 35 drivers to be resized, 24 drivers buffered at their pins, 60 buffers beside 90 input pins
   [INFO FLW-1105] ECO: 38 drivers resized

The 90 input pins were 66 SRAM data pins ``A_DIN`` and one address and one
BIST address pin, and 22 standard-cell inputs of the configuration, frame
control and background store logic at up to 2.95 ns against their 2.51 ns,
which the earlier runs' reports had not named because sign-off prints only
the worst pin. The 59 drivers were repair buffers near their 600 fF (worst
645 fF) and eight SRAM outputs ``A_DOUT``. The latest clock pins were the
configuration registers, 3.45 ns; the earliest was one MBIST register that
hangs directly on a trunk net, 2.80 ns.

Two rounds, antenna diodes off the repairs (run 6)
--------------------------------------------------

Run 5 left hold at three scan inputs and slew and capacitance at 25 pins,
every one of them made by the ECO itself (``electrical.rst``). Two changes
(commits bb8cf2e and 84bd503):

- The base route's antenna diodes are taken off their nets before the
  ECO's ``repair_design`` and put back on the same nets after the hold
  repair (``FLW-1108``, ``FLW-1109``). ``repair_design`` counted them
  toward the fanout limit of 8 and split 29 nets with single-drive
  buffers; sign-off counts diodes as capacitance, not as fanout.
- ``do-eco`` runs two rounds. Round 1 is the former ECO and writes
  ``6_1_eco1``; the chip is extracted again (``eco1``), and round 2 runs
  the pin step and the repairs on that extraction, with 0.1 ns of hold
  margin, skipping the falling-edge and clock steps. Round 2 takes the
  wiring off only the nets whose pins changed and the nets with the
  tree's double-width rule, and routes them incrementally, with up to
  six antenna rounds. The rule nets are routed again from their guides,
  since the incremental router rewrites a routed rule net with opens
  (run 3 above); routed again, they passed sign-off's routing check.

Two trials, by hand in flow variants of the build folder, at the flow's
thread counts:

- **t2**: round 2 alone on run 5's ECO result (six threads, the
  incremental route of 420 nets with three antenna rounds). ``signoff run
  --only routing,antenna,slack,electrical,clocks -D variant=t2``: routing
  5 of 5, clocks 43 of 43, and slack and electrical failed only on the
  pending rows under which nothing failed any more (worst setup +0.046 ns,
  worst hold +0.055 ns); antenna failed on one net left after the third
  antenna round (``net22788`` on Metal2, ratio 344 against 200). Hence
  the six antenna rounds of round 2.
- **t1**: both rounds on run 5's base route (eight threads), the code of
  commit 84bd503, which is what ``make`` runs. Its base route is byte for
  byte the one that the closing run rebuilt from an empty folder
  (``6_final.def`` and ``6_final.v`` have the same MD5).

From t1's logs::

   round 1
   [INFO FLW-1105] ECO: 38 drivers resized
   [INFO FLW-1108] ECO: 396 antenna diodes off their nets through the repairs
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-1046] ECO: 47272 nets rerouted
   [INFO ANT-0002] Found 218 net violations.   (then 20, 1, 0)
   round 2
   [INFO FLW-1094] Pin limits: 44 input pins within 20% of their slew limit, 17 drivers within it of their capacitance limit
   [INFO FLW-1095] Pin limits: 4 drivers to be resized, 13 drivers buffered at their pins, 26 buffers beside 44 input pins
   [INFO FLW-1108] ECO: 1034 antenna diodes off their nets through the repairs
   [INFO RSZ-0046] Found 37 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   [INFO FLW-1090] ECO: 129 nets changed
   [INFO FLW-1046] ECO: 357 nets rerouted
   [INFO ANT-0002] Found 8 net violations.     (then 1, 0)

Round 1 found no fanout violation (run 5: 29). Round 1 took 65 minutes,
the second extraction 9 and round 2 40, with another run sharing the cores.

============================================  ===========  ===========  ===========
Flow SDC, extracted (ns), trial t1            Before       Round 1      Round 2
============================================  ===========  ===========  ===========
Setup, clk, slow corner                       +0.21        +0.46        +0.41
Hold, clk, fast corner                        -0.07        +0.02        +0.05
Hold, evt_clk outputs, fast corner            -0.04        +0.05        +0.02
============================================  ===========  ===========  ===========

(Each column is ``eco_extract.tcl`` on the database before the ECO, after
round 1 and after round 2, with the flow SDC, in which ``scan_en`` and
``test_mode`` are free; the hold at the event outputs is against the forwarded
clock, which sign-off times in its own modes.)

Hold delay at the missing pin (run 9)
-------------------------------------

In closing run 8, ECO round 2's ``repair_timing -hold`` put one
``sg13g2_dlygate4sd3_1`` (``hold22632``, 0.710 ns at the slow corner) on the
output of the MBIST data register, ahead of the whole buffer chain that
carries the bit to the macros' ``A_BIST_DIN`` pins, for a hold miss at one
macro pin; sign-off then read -0.240 ns of setup on that chain. The
resizer walks a missing path from its start and takes the first net whose
setup slack covers the delay cell's delay at the fast corner; on a
broadcast that is the root. (Its source checks the cell's delay against
the vertex's setup slack and undoes an insertion only when the design's
worst setup slack falls; that reading of the source explains the choice,
but the ECO session's own figure of +0.52 ns after the insertion was not
reproduced, since run 8's databases are gone.)

``flow/eco_pin_hold.tcl`` now runs first in each hold step of a round:

- every endpoint whose hold slack (worst of both corners, test inputs free)
  is under the round's margin gets ``sg13g2_dlygate4sd1_1`` on its own pin
  (``insert_buffer -load_pins``), stepped to ``sd2`` and ``sd3`` while hold
  is still short;
- a step is kept only while the endpoint's setup slack stays at 0.15 ns or
  more and the design's worst setup slack does not fall below both its value
  before and 0.15 ns; otherwise the cell goes back to the last size that
  passed, or is taken out and the endpoint left to ``repair_timing``;
- ports are left to ``repair_timing``, which now runs with ``-setup_margin
  0.2``.
- SRAM macro input pins take 0.2 ns of margin in both rounds (since
  a12c7d1), found by a path search of their own so that register endpoints
  don't crowd them out. In run 13 bank 3's clock at the fast corner
  arrived 0.13 ns later on round 2's extraction than on that round's
  estimates (hold required at ``A_ADDR[4]`` 1.53 ns, then 1.66 ns), and the
  pin, repaired to +0.10 ns, read -0.026 ns at sign-off; the macro pins have
  about 10 ns of setup slack.

Each cell is logged (FLW-1119), with a count per step (FLW-1120). On run 9's
global placement (ideal clocks, a margin of 0.25 ns to get many endpoints)
the pass placed 350 cells on 350 endpoints in 6 s; with a setup guard of
100 ns it took all 350 out again, and the instance count and the worst hold
slack were back to their values before.

In run 9 (commit 0f76d43):

==========================================  ============  ============
                                            Round 1       Round 2
==========================================  ============  ============
Hold margin                                 0.05 ns       0.10 ns
Delay cells at pins (FLW-1119)              5             46
Endpoints left to ``repair_timing``         0             0
``repair_timing -hold`` buffers             0             4
Flow SDC before the round, setup (slow)     +0.45 ns      +0.51 ns
Flow SDC before the round, hold (fast)      -0.03 ns      +0.05 ns
==========================================  ============  ============

(The last two rows are the round's own two-corner report on the
extraction of its input, clk group.) Round 2's 4 ``repair_timing`` buffers
came after the pin pass had lifted every endpoint over 0.10 ns, on 7
endpoints that the resizer's estimate read at 0.096 ns. Sign-off on the
final database: setup +0.271 ns (the MBIST broadcast, with no delay cell on
it), hold +0.050 ns, ``slack`` 99 of 99 (``signoff.rst``, run 9).

Release 1.3: macro pin margin by launch branch
----------------------------------------------

Run 16 put 538 ``eco_hold_`` cells in, and on its inputs rebuilt at twelve
threads the first round's pin pass placed 481 of them, every one at an
SRAM input pin that already had 0.016 to 0.2 ns of hold on the round's
extraction (median 0.145 ns): 209 at ``A_DIN``, 102 at ``A_BIST_DIN``, 75
at ``A_BIST_ADDR``, 47 at ``A_ADDR``, 29 at ``A_BM`` and the rest at the
controls. None was at a register pin. The cells came from the 0.2 ns
margin alone.

Since commit fe01cbc a path to a macro pin from a register whose clock
comes through the macro's own clock buffer (the collar and the wrapper's
write data and lane registers, behind their gates) takes the register
margin, and any other path keeps 0.2 ns (``flow/eco_pin_hold.tcl``,
``FLW-1129``). On the same base route, read at the fast corner alone, 69
of the 320 macro pins under 0.2 ns still needed a cell at those margins
(36 ``A_ADDR``, 24 ``A_DIN`` of the FIFO macros, whose write data has no
gate of its own, and 9 controls).

Run 16's sign-off read -0.017 ns at a scan input that round 2 had left at
0.1 ns or more, so round 2's register margin went to 0.15 ns in the same
commit. Closing run 18 (commit 30d6fee):

========================================  ======  ======  ======  ======
Pass                                      r1a     r1b     r2a     r2b
========================================  ======  ======  ======  ======
Register margin                           0.05    0.05    0.15    0.15
Endpoints under their margin              406     279     517     235
Macro pins judged at the register margin  258     258     279     235
Delay cells at pins (``FLW-1119``)        152     19      379     0
========================================  ======  ======  ======  ======

That is 550 ``eco_hold_`` cells (``scripts/power_split.py`` on run 18's
final database): 121 at BIST pins, 197 at functional SRAM pins and 232 at
register inputs. The 0.15 ns margin of round 2 gave 379 of them. Trial ``t5`` ran
round 2 again on run 18's round-1 database with 0.10 ns (three threads,
stopped after the pin pass): 67 cells in r2a and none in r2b, which with
round 1's 171 makes 238. It was not routed, and sign-off did not see it.

Run 18's sign-off read +0.040 ns of hold at the fast corner, at
``u_core.u_event_tx/word_q[6]``'s D pin from ``u_event_fifo/pop_data[6]``,
a pin that neither round gave a cell, so round 2 had it at 0.15 ns or
more. Its launch clock comes from tap 2 and its capture clock from tap 3,
through a branch net of 0.28 ns; such branch nets carry the trunk's
double-width rule, and round 2 routes every one of them again. The same
reading came from a session with the fast corner alone and one with both
corners loaded (0.04 ns each), so loading two corners does not explain it.
A margin of 0.10 ns would have left that pin near -0.01 ns. The ECO hold
cells therefore stay over 350 until round 2 stops moving the branch nets
or its margin follows where the launch and capture clocks part.

Trial ``t6`` ran round 2 again on run 18's round-1 database with the flow
of commit f3fea48 (six threads; the same margins as run 18, and the clock
step that splits a leaf net behind a repeater), then its final report
(eight threads) and sign-off's ``clocks``, ``slack`` and ``electrical``
groups on that database (``--out`` of its own). ``clocks`` and
``electrical`` passed; ``slack`` failed on one pin::

   fail hold/func/fast_1p32V_m40C: -0.007342 ns (at least 0), u_core.u_bg_store/macro_addr[5][3]$_DFF_P_/Q to u_core.u_bg_store/g_bank[7].u_sram/u_macro/A_ADDR[3]; 1 of 12280 endpoints miss, by 0.007342 ns in all

Neither round of run 18 nor ``t6``'s round 2 gave that pin a cell, so
both had it at 0.2 ns or more, and run 18's sign-off read no pin under
+0.040 ns. The same round on the same database, at another thread count,
thus moved one macro pin's hold by more than 0.2 ns. Round 2 routes every
net with the trunk's rule again (``flow/eco.tcl``), the branch nets that
feed the macros' clock buffers among them, after its hold repair has
judged the pins; that is the cause named here for this pin, for run 18's
+0.040 ns and for run 16's -0.017 ns, and it was not proved.

Trial ``t7`` (commit 94a5e8c's flow with two edits in a scratch copy:
round 2's register margin at 0.10 ns, and round 2 routing only the nets
whose pins changed, rule nets left as they were) ran round 2 on run 18's
round-1 database (eight threads), then the final report and sign-off's
``clocks``, ``slack``, ``electrical`` and ``routing`` groups. The round
put 67 cells in its first pin pass and none in its second, changed 218
nets and routed those alone. ``slack`` (setup +0.582 ns, hold +0.023 ns at
``u_event_fifo/pop_valid``), ``clocks`` and ``electrical`` passed;
``routing`` failed::

   fail opens: 111 of 48165 signal nets open: clknet_3_2_0_clk_tap_0_net_regs (clkrep_1219996/A on Metal1 at 1173.680 1317.537 um does not reach clkload636/A), ...
   fail rules/Min_Area/Metal2: 78 ..., Metal3: 140, Metal4: 24, Metal5: 4

all on clock nets with the trunk's rule, as ``flow/eco.tcl`` records for
the incremental router. So round 2 cannot leave those nets as they are,
and hold still moved by about 0.08 ns between the round's view (0.10 ns
or more) and sign-off's (+0.023 ns) without their reroute. Neither edit
was kept.

Round 2 inside its guides (trials t8 and t9, commit 2feee62)
-------------------------------------------------------------

The ECO's ``global_route -end_incremental`` was followed, as every
incremental route of the flow is (``flow/global_route_setup.tcl``), by a
global route of the whole chip. In run 18's round 2 that route took 1,946
nets (``GRT-0014``), against the 1,031 whose wiring the round destroyed,
and the rule nets among them were routed again along new guides. Read on run 18's round-1 database (``eco1`` extraction) and on
trial ``t6``'s final database (sign-off's fast parasitics, one corner
loaded), the hold path to bank 7's ``A_ADDR[3]`` moved from +0.243 ns to
-0.007 ns:

=============================================  ==========  ==========
Fast corner, ns                                round 1     ``t6``
=============================================  ==========  ==========
Launch clock at ``macro_addr[5][3]``           1.121       1.074
``clk_tap_3`` to ``clkbuf_regs_4_`` (stage)    0.100       0.174
Capture clock at the macro's ``A_CLK``         1.298       1.379
Data slew at ``A_ADDR[3]``                     0.200       0.100
Macro hold time (its Liberty, by that slew)    0.183       0.268
Slack                                          +0.243      -0.007
=============================================  ==========  ==========

Run 18's own final database had 0.105 ns on that tap stage and +0.092 ns at
the pin. So a tap net's new route took 0.07 ns, and a data net that round 2
changed took another 0.085 ns through the macro's hold table.

Two trials ran round 2 again on run 18's round-1 database (three threads),
then the final report and sign-off's ``clocks``, ``slack``, ``electrical``
and ``routing`` groups, each with its own ``--out``; both had round 2's
register margin at 0.10 ns and the whole-chip global route left out of
round 2 (``FLW-1131``):

- ``t8`` routed only the 218 changed nets and left the rule nets' wiring as
  it was: ``routing`` failed with 111 open rule nets and 250 Min_Area
  markers on them, the same count as ``t7``. Sign-off's ``routing`` group
  passed on the round-1 database itself (``-D variant=eco1chk``), so the
  incremental detailed route opens those nets although none of their pins
  changed.
- ``t9`` routed the 218 changed nets and the 246 unchanged rule nets (464
  in all): ``routing`` (5 of 5), ``slack`` (99 of 99), ``clocks`` (43 of
  43) and ``electrical`` (46 of 46) passed, with setup +0.615 ns
  (``product[2][1]`` to ``g_region[3].total[2][39]``, slow corner) and hold
  +0.085 ns (``u_shifter/s1_b00[5]`` to ``s1_b00[8]``, fast corner, every
  mode). The round put 67 delay cells at pins (``FLW-1119``), none in its
  second pass, and the resizer's hold repair inserted none; with round 1's
  171 and its one resizer hold buffer that makes 239 ECO hold cells (238
  ``eco_hold_`` cells counted on the final database).

Commit 2feee62 takes ``t9``'s flow: round 2 at 0.10 ns, with the
incremental global route alone. Counted the same way, run 18's ECO put 565
hold cells: 550 ``eco_hold_`` cells and 15 of the resizer (``RSZ-0032``: 1
in round 1 and 14 in round 2), which earlier records left out.
