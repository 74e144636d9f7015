Clock tree at the tree stage
============================

Sign-off run 2 passed the ``clocks`` group, but the clock script read
3.451 ns of insertion and 0.910 ns of skew on the ECO's database against
3.5 ns and 0.6 ns. The ECO's clock round had mended the tree on the routed
database and rerouted its 299 trunk nets without their double-width rule.
These runs moved the mending into the tree stage, so that the ECO needs no
clock round. Each ran synthesis to the tree on the RTL of commit 7aca3d1
with four threads (builds ``exp1``, ``exp2`` and ``exp4``). Figures are
from ``scripts/clock_check.py`` on the tree database (placement
estimates, slow corner, functional mode, each sink at its active edge)
unless the row says that the flow's own balance step gave them.

What the tree looked like
-------------------------

The tree step's report shows why the macros and clock gates arrived apart
from the registers::

   [INFO CTS-0098] Clock net "clk_core"
   [INFO CTS-0099]  Sinks 33
   [INFO CTS-0101]  Average sink wire length 4906.83 um
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 3232
   [INFO CTS-0102]  Path depth 6 - 7

The tool splits the twenty macro clock pins and the clock gates onto a
shallow tree of their own from the root, with nearly 5 mm of wire to each
sink, and builds the registers' tree beside it. The ``clk`` pad also drove
1.2 mm of wire to the tree's first buffer (0.87 ns at the slow corner).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Tree stage
     - Insertion
     - Skew
     - Balance buffers
   * - Earlier flow, tool tree and balance (``route.rst``)
     - 3.416 ns
     - 0.419 ns
     - 1,699
   * - Fitted parasitics, macro clusters of two, root copies, every capture register at its macro pin
     - 3.819 ns*
     - n/a
     - 2,105
   * - Macros hung on the register tree, gate taps
     - 4.079 ns
     - 0.815 ns
     - 512
   * - Same tree database with a root buffer at the pad added
     - 3.749 ns
     - 0.831 ns
     - not rebuilt
   * - Root buffer, gate, inverter and late-leaf taps
     - 4.289 ns*
     - n/a
     - stopped
   * - Root buffer, gate and inverter taps
     - 3.849 ns
     - 0.632 ns
     - 1,678
   * - Same, only registers over 250 um from their pin moved
     - 4.028 ns
     - 0.802 ns
     - 3,075
   * - Root buffer, inverter taps, only the FIFO's registers moved (used)
     - 3.456 ns
     - 0.519 ns
     - 546
   * - Same, macros left on the tool's tree
     - 3.535 ns*
     - n/a
     - 2,203

\* the latest sink that the flow's balance step measured, not the clock
script. The first row measured each sink at its rising edge, before the
script counted the falling-edge registers at their own edge.

Three things moved the figures. The root buffer at the pad took 0.33 ns off
every sink. Hanging the macros on the register tree cut the balance buffers
by half or more. Moving every SRAM capture register to its macro pin put
them at the far macro edges, where they became the latest sinks by 0.3 ns,
so only the event FIFO's registers, whose A_DOUT nets were over their
limit, are moved. Taps for late leaf drivers climbed to distant nets and
made the tree later, and taps for the clock gates did not help, so only the
falling-edge inverters are fed from earlier nets.

The tree used (``flow/clock_root.tcl``, ``clock_fanout.tcl``,
``clock_macros_off.tcl``, ``clock_macros_on.tcl``, ``clock_taps.tcl`` and
``clock_balance.tcl``, sourced by ``pre_cts.tcl`` and ``post_cts.tcl``)::

   [INFO FLW-1084] Clock root buffer clk_root_buffer20320 placed at the clk pad
   [INFO FLW-1081] 10 macros hung on the register tree, aiming at 2.774 ns
   [INFO FLW-1082] 18 late subtrees of 18 fed from earlier tree nets, aiming at 2.774 ns
   [INFO FLW-1032] Clock balance round 1: latest sink 3.473 ns, 393 leaf nets below 3.023 ns raised by 529 buffers

   clock_check: 4_cts.odb, slow corner, func mode, placement estimate
     insertion from the clk pad: 3.456 ns at u_core.u_motion_est/g_region[3].total[0][100]$_SDFF_PP0_/CLK (limit 3.5 ns)
     skew: 0.519 ns (limit 0.6 ns)
     macro pins: 3.169 to 3.424 ns
   clock_check: pass

The sinks spread from 2.94 ns (the falling-edge event registers) to
3.46 ns, with 80% of them between 3.25 and 3.42 ns. The planned single
trunk along the channel's centre line was not built.

Closing run
-----------

The closing run (``signoff.rst``, run 3) moved no capture register (see
``electrical.rst``) and built the same tree on the new RTL:

========================================  ===========  ===========
Clock script, slow corner                 Insertion    Skew
========================================  ===========  ===========
Tree database, placement estimates        3.548 ns     0.632 ns
Routed and extracted, after the ECO       2.854 ns     0.753 ns
========================================  ===========  ===========

Routed and extracted, the tree is 0.7 ns faster than its estimate, and the
sinks spread from 2.10 ns (motion estimator region sums) to 2.85 ns
(configuration registers and some SRAM capture registers), with 90% of them
between 2.18 and 2.63 ns. A trial on the earlier RTL (build ``exp2``) read
0.719 ns of skew, of which the falling-edge registers made 0.16 ns by
arriving first. The ECO now sets those on extracted parasitics, and they no
longer define the spread. The balance is placed on placement estimates,
which do not carry over to the routed tree, so the skew limit is missed.
The next fix is to balance again on global route parasitics, before
detailed routing. Insertion is 0.65 ns inside its limit.

Run 5: balance on extracted parasitics in the ECO
-------------------------------------------------

The tree stage is unchanged. The ECO now measures every rising-edge register
and macro clock pin on the routed database's SPEF and raises the early leaf
nets, and upsizes the drivers of leaf nets whose clock pins are slow
(``flow/eco_clock.tcl``, ``eco.rst``). On run 5's routed database the sinks
spread from 2.797 to 3.450 ns before the step (p1 2.964 ns, p99 3.400 ns,
ECO's flow constraints in functional mode); 74 leaf nets got 76 buffers and
three drivers a larger size.

========================================  ===========  ===========
Clock script, slow corner, func mode      Insertion    Skew
========================================  ===========  ===========
Tree database, placement estimates        3.723 ns     0.783 ns
Run 4 database (routed, extracted)        3.287 ns     0.612 ns
Run 5, after the ECO (routed, extracted)  3.340 ns     0.449 ns
========================================  ===========  ===========

The run-5 figures are ``scripts/clock_check.py`` on the ECO's final
database with its SPEF (``6_final.spef``)::

   insertion from the clk pad: 3.340 ns at u_core.u_config_regs/reg_rdata[10]$_DFFE_PN0P_/CLK (limit 3.5 ns)
   earliest arrival: 2.891 ns at u_core.u_motion_est/g_region[2].total[0][30]$_SDFF_PP0_/CLK
   skew: 0.449 ns (limit 0.6 ns)
   macro pins: 2.930 to 3.032 ns
   clock_check: pass

Sign-off's ``clocks`` group passes all 43 items in run 5, the clock-pin
slew of ``row_count[4]`` (276 ps in run 4) included. On the tree database
that register hangs on a balance buffer with eight sinks within 35 um, so
its slew in run 4 came from the routed leaf net, which the upsizing now
covers; the routed net of run 4 was not kept and was not traced. The
planned trunk along the channel's centre line is still not built: the tree
is the tool's, mended by the tree stage's hooks and the ECO.

Channel trunk trials
--------------------

The planned trunk along the channel's centre line (``doc/clock_trunk.rst``,
review rows T1 to T5 in ``doc/design_review.rst``) was built at the tree
stage on run 6's placement, with four threads, in three trial builds. Each
ran the tree stage of the flow with ``flow/clock_trunk.tcl`` sourced after
``pre_cts.tcl`` and the root buffer of ``clock_root.tcl`` left out, which is
what ``CLOCK_TRUNK=1`` now does.

- ``trunk``: the trunk as first planned, ten buffers down the east margin
  and along the centre line, three of them over the FIFOs. Legalisation and
  repair moved the root 630 um from the pad and two taps 350 um off the
  line.
- ``trunk2``: fewer, longer stages (six buffers from the pad to each tap),
  none over the FIFOs, every trunk buffer fixed on a row before the tree is
  built.
- ``trunk3``: as ``trunk2``, with each clock gate of 64 registers or more
  moved to the centre of its registers. The eight region gates had sat
  together at x = 2,500 um, up to 1.1 mm from their registers, and the
  latest 400 sinks of ``trunk`` were all region registers.

Clock script at the slow corner in functional mode, on the tree database
(placement estimate). The rising-edge column leaves out the 18 falling-edge
event link registers, which the tree stage feeds early and the ECO sets on
extracted parasitics.

==================  ===========  ===========  ===================  =========
Tree database       Insertion    Skew         Rising-edge sinks    Balance
                                                                   buffers
==================  ===========  ===========  ===================  =========
Run 6 (tool tree)   3.723 ns     0.783 ns     3.268 to 3.723 ns    921
``trunk``           4.308 ns     1.335 ns     3.849 to 4.308 ns    2,039
``trunk2``          3.921 ns     1.254 ns     3.341 to 3.921 ns    2,052
``trunk3``          3.573 ns     0.907 ns     3.124 to 3.573 ns    514
==================  ===========  ===========  ===================  =========

In ``trunk3`` the trunk reaches its taps at 1.95 to 2.25 ns on the
estimate, and the balance step needed 514 buffers against 921 for the tool
tree. The east tap is 0.3 ns late, because its arm runs 805 um past the
FIFOs. The rising-edge sinks spread over 0.449 ns, against 0.456 ns for
run 6's tree, and arrive 0.15 ns earlier.

``trunk3`` then stopped in global routing. After timing repair the
incremental route ended with two overflows, and the antenna repair's route
stopped on them::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_root_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The ``clk`` pad lies on the north side above the top macro row, and the
root buffer, fixed at the pad's x, sat over the macro ``g_bank[3]``, where
no track reaches it. ``clock_trunk.tcl`` now moves any trunk buffer off a
macro and its halo to the nearer side, which puts the root in the east
margin at (3,699, 3,118). In ``trunk`` the legaliser had moved the root
630 um south for the same reason.

``trunk4`` is that version, built through the Makefile (``make eco_final
CLOCK_TRUNK=1 NUM_CORES=8``) in a clone of commit 7426460 with the new
``clock_trunk.tcl``, on run 6's placement. Its tree stage printed the same
lines as ``trunk3`` (10 gates moved, 3,026 loads on the taps, 514 balance
buffers, latest sink 3.562 ns), global routing ended without overflow,
and detailed routing took 43 minutes. The clock script on global-route
parasitics (``--guides``) and on the routed, extracted database before the
ECO, against run 6's databases at the same stages:

==========================  ============  ============  ====================  ===========
Slow corner, func mode      Insertion     Skew          Rising-edge sinks     Macro pins
==========================  ============  ============  ====================  ===========
Run 6, global route         3.668 ns      1.048 ns      2.793 to 3.606 ns     2.938 to 3.466 ns
``trunk4``, global route    3.734 ns      1.228 ns      2.691 to 3.734 ns     2.691 to 3.451 ns
Run 6, routed, before ECO   3.316 ns      0.814 ns      2.685 to 3.316 ns     2.893 to 3.030 ns
``trunk4``, routed          3.170 ns      0.807 ns      2.595 to 3.170 ns     2.628 to 2.830 ns
==========================  ============  ============  ====================  ===========

On global-route parasitics the trunk is no better than the tool tree: the
region registers behind the moved gates are the latest sinks there, 0.13
ns later than run 6's latest. Routed and extracted, the trunk's sinks
arrive 0.15 ns earlier, and its rising-edge sinks spread over 0.575 ns
against 0.631 ns. In both, the whole skew is set by the falling-edge event
link registers, which arrive first until the ECO's clock step feeds them
again.

The ECO (both rounds, ``make eco_final``) then ran on ``trunk4``'s routed
database. Its clock step found the sinks from 2.677 to 3.314 ns and raised
357 leaf nets with 374 buffers, where run 6's found 2.797 to 3.450 ns and
raised 74 leaf nets with 76 buffers::

   [INFO FLW-1098] ECO clock: sinks from 2.677 ns (u_core.u_mbist/fail_addr\[5\]$_DFFE_PN0P_/CLK) to 3.314 ns (u_core.u_config_regs/thresh_shift\[3\]$_DFFE_PN1P_/CLK)
   [INFO FLW-1099] ECO clock: 357 leaf nets below 2.894 ns raised by 374 buffers

The clock script on the ECO's final database with its SPEF::

   insertion from the clk pad: 3.180 ns at u_core.u_config_regs/thresh_shift[3]$_DFFE_PN1P_/CLK (limit 3.5 ns)
   earliest arrival: 2.763 ns at u_core.u_shifter/s1_diff_top[12]$_DFF_P_/CLK
   skew: 0.417 ns (limit 0.6 ns)
   macro pins: 2.796 to 2.906 ns
   clock_check: pass

==========================  ============  ============
After the ECO               Insertion     Skew
==========================  ============  ============
Run 6 (release 1.0)         3.355 ns      0.470 ns
``trunk4``                  3.180 ns      0.417 ns
==========================  ============  ============

With the trunk the final database meets the aims of 3.2 ns and 0.45 ns
as well as the limits. It does so only with the ECO's clock step, which
had five times as much to raise as on run 6's tree, so the tree stage
does not yet meet the aims, and the clock round cannot be removed. The
earliest sinks were MBIST and shifter registers; why their branches come
out early once routed was not traced.

Four sign-off groups then ran on the trial's final database, in the clone
(``signoff run signoff/nardoo.toml --only slack,electrical,clocks,antenna
-j 8``, 7 minutes)::

   PASS  antenna      1 of 1 items passed, 84 s
   PASS  electrical   46 of 46 items passed, 215 s
   PASS  slack        99 of 99 items passed, 216 s
   FAIL  clocks       38 of 43 items passed, 391 s
           fail slew/func/typ_1p20V_25C: 226.62 ps (at most 150), u_core.u_mbist/fail_addr[2]$_DFFE_PN0P_/CLK; 10 of 5365 pins over
   figures: period_ns=11.36 setup_slack_ns=0.56591 hold_slack_ns=0.072029

and the same slew failure in the other four modes. Setup (+0.566 ns) and
hold (+0.072 ns) are better than release 1.0's (+0.409 and +0.045 ns).
The slow clock pins hang on ``eco_clkbal_8_0``, a four-drive buffer that
the ECO's clock step put in front of 11 MBIST fail-address registers of
one leaf net, which reaches from the strip under the bottom macro row
(y = 446 um) across bank 4 to the channel (y = 1,142 um). The ECO's
balance step groups the early pins of a leaf net without regard to their
spread, and on the trunk a leaf net spans the macro row. It must split
such a group by distance before the trunk can close. The other groups
(drc, lvs, routing, power, ir and the rest) were not run on the trial, and
no GDS was written.


Trunk tree stage, trials ``trunk5`` to ``trunk11``
---------------------------------------------------

These trials ran the tree stage through the Makefile in clones of the
working tree, on run 6's placement (the place stage's stamps matched, so
synthesis to placement were kept), with the clock script on the tree
database afterwards. ``trunk5`` and ``trunk6`` used six threads, the others
four.

- ``trunk5``: the east split moved north of the FIFO pair, halfway between
  its two taps, and the midpoint moved east so that both halves had the
  same wire length to their farther tap. The taps still arrived 0.23 ns
  apart (1.97 to 2.20 ns), because the east split's longer net is slower
  than its length suggests, and nothing else improved. The trunk went back
  to ``trunk4``'s geometry.
- ``trunk6``: ``trunk4`` with the balance buffers grouped by distance
  (``flow/clock_groups.tcl``), the tree of closing run 7 (commit 8148ccd).
  Its global route stopped (below).
- ``trunk7``: the strip tap, hung on the midpoint's net, and the
  falling-edge event link registers balanced with the others by their
  falling-edge arrival less half a period. The skew met, but the strip's
  1.4 mm net on the midpoint made every quarter tap 0.07 to 0.1 ns later.
- ``trunk8``: the strip tap behind a buffer of its own, and the
  falling-edge feeds kept off the trunk. Only 7 of the 18 event link
  inverters found room on their tap's net, and the other 11 stayed late.
- ``trunk9``: a sixteen-drive buffer after each of the ten large clock
  gates. The clock gate (one drive strength in the kit) had taken 0.50 ns
  with 0.59 ns of slew into its subtree's first buffer::

     2    0.092    0.586    0.500   13.808 ^ u_core.u_motion_est/g_region[3].u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)

- ``trunk10``: the event link inverters share a feed buffer within 100 um,
  so all 18 are fed.
- ``trunk11``: a clock gate whose subtree ends 0.15 ns or more after the
  median is fed from an earlier net of its tap's branch, as the event link
  inverters are (27 late subtrees fed, 9 of them below clock gates).

===========  =========  ========  ===============  ======================================
Trial        Insertion  Skew      Balance buffers  Latest sinks
===========  =========  ========  ===============  ======================================
``trunk4``   3.563 ns   0.902 ns  514              region registers behind moved gates
``trunk5``   3.589 ns   1.032 ns  646              region registers
``trunk6``   3.563 ns   0.902 ns  575              region registers
``trunk7``   3.673 ns   0.449 ns  1,287            region registers
``trunk8``   3.532 ns   0.452 ns  1,672            region registers
``trunk9``   3.379 ns   0.452 ns  969              11 event link registers without a feed
``trunk10``  3.285 ns   0.446 ns  696              region registers
``trunk11``  3.271 ns   0.450 ns  569              MBIST fail address registers
===========  =========  ========  ===============  ======================================

The figures are the clock script's at the slow corner in functional mode,
on placement estimates, all sinks counted (the falling-edge registers by
their falling-edge arrival less half a period). ``trunk10`` meets the skew
aim of 0.45 ns on the tree database and misses the insertion aim of 3.2 ns
by 0.085 ns. The estimate put ``trunk4``'s trunk 0.33 ns slower than it
was once routed (``doc/clock_trunk.rst``, "Budget"), so ``trunk10`` is
expected near 2.95 ns routed; that has not been measured yet.

Both were then routed globally (six and four threads), with the clock
script on the global route's parasitics (``--guides``):

==================  ============  ============  ====================
Global route        Insertion     Skew          Macro pins
==================  ============  ============  ====================
Run 6               3.668 ns      1.048 ns      2.938 to 3.466 ns
``trunk4``          3.734 ns      1.228 ns      2.691 to 3.451 ns
``trunk10``         3.532 ns      0.646 ns      2.922 to 3.195 ns
``trunk11``         3.403 ns      0.633 ns      2.921 to 3.206 ns
==================  ============  ============  ====================

On run 6 and ``trunk4`` the global route's parasitics read 0.35 to 0.56 ns
more insertion than the routed, extracted database did. ``trunk11`` went
on to detailed routing and the ECO.

Global route of ``trunk6``
^^^^^^^^^^^^^^^^^^^^^^^^^^

``trunk6`` stopped in global routing after 24 minutes, on the whole-chip
route that ``flow/global_route_setup.tcl`` runs after every incremental
route, here after the power recovery step had changed nothing::

   [INFO FLW-1100] Global route of the whole chip after the incremental route
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (515, 433) usage=65534 limit=3400

A usage of 65,534 is a negative count in the router's 16-bit edge usage.
Closing run 7, with the same inputs at eight threads, passed the same step.
The whole-chip route is now skipped when the cells, their masters and the
nets are those of the last route (FLW-1101).

``trunk11`` routed
^^^^^^^^^^^^^^^^^^

``trunk11`` was routed (six threads, trial clone of commit 401a47d) and its
final database extracted. The clock script on it, before any ECO::

   insertion from the clk pad: 2.897 ns at u_core.u_motion_est/g_region[4].total[4][39]$_SDFF_PP0_/CLK (limit 3.5 ns)
   earliest arrival: 2.371 ns at u_core.u_mbist/fail_addr[3]$_DFFE_PN0P_/CLK
   skew: 0.527 ns (limit 0.6 ns)
   macro pins: 2.444 to 2.695 ns
   clock_check: pass

==========================  ============  ============  ====================
Routed, before the ECO      Insertion     Skew          Sinks, 1% to 99%
==========================  ============  ============  ====================
Run 6 (tool tree)           3.316 ns      0.814 ns      not recorded
``trunk4``                  3.170 ns      0.807 ns      not recorded
``trunk11``                 2.897 ns      0.527 ns      2.466 to 2.874 ns
==========================  ============  ============  ====================

The strip registers, the latest sinks of ``trunk4`` once routed, now
arrive at 2.416 to 2.584 ns, and the falling-edge link registers at 2.541
to 2.670 ns. The earliest sinks are MBIST fail address registers, whose
gated subtree spans the bottom macro row. The routed tree meets both limits
without the ECO's clock steps, so the ECO leaves them out when
``CLOCK_TRUNK=1`` (FLW-1114); the release tree keeps them. Trial ``trunk11e``
ran that ECO on ``trunk11``'s routed database (commit eaccd1d, four
threads; round 1 printed "clock steps off" and changed 246 nets), but its
machine was shut down during the ECO and its folder was lost, so it gives
no figure. Closing run 8 builds the same tree and ECO from an empty folder.

Release 1.3: balance target and wrapper gates
---------------------------------------------

The tree stage of release 1.2 raised every pin below 3.203 ns towards a
latest sink of 3.653 ns, 1,389 buffers in run 15 (``FLW-1032``). The trials
below reran the tree stage (``do-cts``, eight threads, four for ``t1``) on a
placed database and read its log. ``t1`` is run 15's own placement with the
flow of 30029d5 and a print of the latest sinks; the others are the new RTL
(commit 2fcf516 and its first trial with the engine gate) placed from
synthesis in one build folder.

===========  =============================================  ===========  =======  ============
Trial        Change                                         Window top   Balance  Hold buffers
===========  =============================================  ===========  =======  ============
``t1``       release 1.2's flow on run 15's placement       3.653 ns     1,390    97
``t1b``      top fixed once; late repeaters fed earlier     3.313 ns     53       not read
``t2``       new RTL with a gate on the engine's results    4.562 ns     2,514    stopped
``t3``       engine gate removed; macros 0.15 ns early      3.809 ns     2,120    not read
``t4``       full tap nets give way to a net with room      3.468 ns     278      744
``t5``       wrapper registers aimed 0.30 ns after median   3.396 ns     205      680
``t7``       buffers ahead of a wrapper's shallower gates   3.358 ns     161      521
===========  =============================================  ===========  =======  ============

In ``t1`` the three latest pins were MBIST fail address registers at
x = 408 to 439 um in the strip, 959 to 965 um from their leaf buffer, behind
the two leaf repeaters of ``clock_leaf_repeat.tcl``. After the first round
the latest pin read 3.459 ns. With the repeaters fed from an earlier net of
the strip tap's branch and the top measured once, the region registers
below their gate buffers set the top and 53 buffers were left.

In ``t2`` the gate on the engine's 164 address and result registers fed a
subtree across the whole strip that ended at 4.562 ns, so the gate was
taken out of the RTL before the freeze. In ``t3`` the wrapper registers sat
0.7 to 0.8 ns below their gate (gate, sixteen-drive gate buffer and leaf),
and two event link inverters stayed late (3.809 ns) because their tap's net
and its shared feed buffer both had eight loads. ``t4`` lets such a head
take the earliest net of its climb that has room. From ``t4`` on, each
macro buffer aims at the median plus ``wrapper_tail`` less its wrapper's
deepest gated subtree (``FLW-1083``: 2.43 to 2.69 ns), and the balance
raises the macro pins into the window. ``t7`` puts a short chain of
two-drive buffers ahead of each wrapper gate whose subtree is 0.14 ns or
more shallower than its wrapper's deepest, one buffer for each 0.14 ns
(17 in all), so that the groups of a wrapper end near the same arrival.

The hold buffers are the tree stage's own repair at 0.08 ns of margin,
before routing. Most of them end at the macros' A_DIN and A_BIST_ADDR pins
(120 and 95 of the 680 in ``t5``). Closing run 16 built ``t7``'s flow from
an empty folder.

Release 1.3: routed against the tree database
---------------------------------------------

Run 16's own build folder was gone, so its inputs (commit 44f8516, whose
flow is run 16's) were built again from synthesis to the base route's
final database at twelve threads, in one build folder. The tree stage gave
run 16's figures again (161 balance buffers, latest sink 3.358 ns at bank
7's read capture registers). ``scripts/clock_check.py`` on the tree
database (placement estimate) and on the base route's final database with
its SPEF, before any ECO, sink by sink:

===========================  =====  ===============  ===============  ==================
Sinks                        Count  Tree database    Routed           Routed less tree
===========================  =====  ===============  ===============  ==================
macro clock pins             20     2.925-3.010 ns   2.416-2.630 ns   -0.538 to -0.310 ns
read capture registers       640    3.162-3.349 ns   2.700-3.030 ns   -0.550 to -0.298 ns
other wrapper registers      170    2.961-3.319 ns   2.398-2.950 ns   -0.612 to -0.325 ns
region totals (gated)        1600   3.075-3.320 ns   2.572-2.843 ns   -0.516 to -0.450 ns
other registers              2586   2.910-3.334 ns   2.312-2.947 ns   -0.627 to -0.318 ns
===========================  =====  ===============  ===============  ==================

The spread grew from 0.439 ns to 0.718 ns (2.312 ns at
``u_bg_store/macro_men[4]``, 3.030 ns at bank 7's ``rdata_q[7]``); 1% of
the sinks lie under 2.409 ns and 1% over 2.996 ns. Each group moves by an
amount that spans about 0.3 ns, so no window on the tree database holds the
routed spread. The latest 230 sinks (over 2.9 ns) are 192 read capture
registers (two banks and the second FIFO macro), 16 write data registers
and the 18 event link registers.

Trials on that placement (tree stage only, ``do-cts``, three or four
threads, commit fe01cbc's flow at the end):

========  ================================================  ===========  =======
Trial     Change                                            Window top   Balance
========  ================================================  ===========  =======
``t1``    leaf repeat reach 300 um                          3.358 ns     158
``t2``    and read capture gates on free-running nets       3.396 ns     not read
``t3``    and no trunk net, one read gate a net             3.396 ns     160
========  ================================================  ===========  =======

In ``t1`` 22 repeaters serve 34 clock pins (10 for 13 at 500 um), and no
register or macro clock pin stands more than 300 um from its net's driver
but the ones on a repeater's own net. In ``t2`` four of the read gates
chose a trunk tap net; ``t3`` keeps them off the trunk. With the read
capture registers moved to the median, the tree database's latest sinks are
region 3's ``total`` registers (3.396 ns), which the base route above put
at 2.57 to 2.84 ns. What the trials do not show is the routed spread: that
is left to the ECO's clock balance (``flow/eco_clock.tcl``), which on the
base route above planned 101 buffers for 96 pin groups under 2.480 ns.

Closing run 17 (commit 2c5d731, ``t3``'s tree from an empty folder at
twelve threads) was stopped in its ECO. The tree stage left 152 balance
buffers and the tree database's window was 2.943 to 3.393 ns, but the ECO's
clock step read the base route's extraction (both corners loaded) as::

   ECO clock: 5016 sinks, p1 2.517, p5 2.579, p50 2.741, p95 3.023, p99 3.285 ns
   [INFO FLW-1098] ECO clock: sinks from 2.453 ns (u_core.u_mbist/fail_addr\[7\]$_DFFE_PN0P_/CLK) to 3.316 ns (u_core.u_event_fifo/u_mem0/rdata_q\[3\]$_DFF_P_/CLK)
   [WARNING FLW-1106] ECO clock: 531 leaf nets would need 794 buffers, over 400; none inserted

The two FIFO macros' read gates had found no branch net near them that
arrived before 2.57 ns (``FLW-1086``, aims 2.31 and 2.33 ns), so their
read capture registers ended 0.3 ns later than on the macro's buffer, and
bank 3's read gate read 0.323 ns of clock slew at the slow corner at the
end of its branch net's wire. The read gates went back to the macro's
buffer (the flow of commit 44f8516 for ``clock_macros_on.tcl``), and the
spread is left to the ECO's clock balance, which on run 16's inputs
(trial ``t4``, two corners loaded) planned 179 buffers for 158 pin groups
under 2.591 ns, within its bound of 400.

Closing run 18 (commit 30d6fee, read gates on the macro's buffer again):
the tree stage added 528 balance buffers towards a window top of 3.493 ns
(bank 1's read capture registers, on a placement that the SRAM read data
buffers had changed). The ECO's clock step read::

   round 1: ECO clock: sinks from 2.548 ns (u_core.u_mbist/fail_addr\[1\]$_DFFE_PN0P_/CLK) to 3.166 ns (u_core.u_bg_store/macro_wen\[3\]$_DFF_PN0_/CLK)
            ECO clock: 27 pin groups below 2.616 ns raised by 27 buffers, 0 groups held lower by their registers' setup slack
   round 2: ECO clock: sinks from 2.621 ns (u_core.u_mbist/fail_addr\[68\]$_DFFE_PN0P_/CLK) to 3.139 ns (u_core.u_bg_store/macro_wen\[3\]$_DFF_PN0_/CLK)
            ECO clock: 0 pin groups below 2.589 ns raised by 0 buffers, 0 groups held lower by their registers' setup slack

and ``scripts/clock_check.py`` on the final database and its SPEF::

   insertion from the clk pad: 3.031 ns at u_core.u_bg_store/g_bank[3].u_sram/rdata_q[6]$_DFF_P_/CLK (limit 3.5 ns)
   earliest arrival: 2.500 ns at u_core.u_mbist/fail_addr[14]$_DFFE_PN0P_/CLK
   skew: 0.531 ns (limit 0.6 ns)
   macro pins: 2.578 to 2.754 ns
   clock_check: pass

The step's own readings (two corners loaded, the ECO's extraction) run
about 0.1 ns later than the clock script's, which reads the final SPEF at
the slow corner alone; the spreads agree (0.518 ns in round 2, 0.531 ns
on the final database).

Run 24: collar gates
--------------------

On run 24's placement (RTL 16d3567) the tree stage measured the event FIFO
collar's registers as the latest sinks::

   [INFO FLW-1035] Clock balance: late pin u_core.u_event_fifo/u_mem0/u_collar.bist_men$_DFF_PN0_/CLK at 3.802 ns
   [INFO FLW-1032] Clock balance round 1: latest sink 3.802 ns, 1259 pin groups below 3.352 ns raised by 1864 buffers
   [INFO FLW-1033] Clock balance: 2403 buffers

The collar's one-drive gate fed four tree buffers (0.12 pF, 0.59 ns with a
0.76 ns slew), and its 20 registers lie along 500 um of the macro's pin
edge, so the tree under the gate took two levels of sixteen-drive buffers.
A first change moved small gates to the centre of their registers before
the tree (not kept): the centre lies inside the macro, the legaliser put the
gate back beside it, and the balance stayed at 2,635 buffers towards the
same 3.802 ns. The kept change (da1aa74) treats a collar gate as the trunk
already treated the large gates: it goes to its register nearest the
centre, with a sixteen-drive buffer at its output::

   [INFO FLW-1113] 30 clock gates moved to the centre of their registers (a collar's to its register nearest the centre), each with a sixteen-drive buffer at its output
   [INFO FLW-1035] Clock balance: late pin u_core.u_frame_ctrl/frame_alpha\[0\]$_DFF_PN0_/CLK at 3.538 ns
   [INFO FLW-1033] Clock balance: 458 buffers

The ECO's clock step then read sinks from 2.636 to 3.257 ns in round 1 and
from 2.682 to 3.264 ns in round 2 (``FLW-1098``), and raised 26 and 29 pin
groups.

Run 26: a feed on a collar gate's output
----------------------------------------

On run 26's placement (RTL 2fe7d90, whose smaller motion estimator moved
the placement) the balance step measured the event FIFO's second collar
as the latest sinks and placed 1,299 buffers::

   [INFO FLW-1035] Clock balance: late pin u_core.u_event_fifo/u_mem1/u_collar.bist_addr\[8\]$_DFF_PN0_/CLK at 3.649 ns
   [INFO FLW-1032] Clock balance round 1: latest sink 3.649 ns, 575 pin groups below 3.199 ns raised by 961 buffers
   [INFO FLW-1033] Clock balance: 1299 buffers

In the tree stage's database the collar's one-drive gate drove its
sixteen-drive buffer 72 um away and ``clock_tap_7``, 230 um away, with
0.08 pF and a 0.50 ns slew (0.47 ns through the gate). ``clock_taps.tcl``
had fed a late leaf repeater below that gate from the earliest tree net of
its climb, and the climb passed the gate's buffer and stopped only at the
gate itself. From 4e3aab0 the climb stops at the output of a moved gate's
buffer, as it stops at a trunk tap's net. Run 27, the tree stage again on
run 26's placement::

   [INFO FLW-1035] Clock balance: late pin u_core.u_event_fifo/u_mem1/u_collar.bist_addr\[8\]$_DFF_PN0_/CLK at 3.417 ns
   [INFO FLW-1032] Clock balance round 1: latest sink 3.417 ns, 325 pin groups below 2.967 ns raised by 401 buffers
   [INFO FLW-1033] Clock balance: 458 buffers
