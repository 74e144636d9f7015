Pad ring and core ring against the kit's decks
==============================================

The final GDS of release 1.6 (run 24, commit 1d31f64) broke three of the
kit's rules around the pad ring, where sign-off's DRC passed it:

- TV2.a (TopVia2 exactly 0.9 um wide) and TV2.b (TopVia2 at least 1.06 um
  apart) at the six core VDD pads, for example at (285.450, 1457.970),
  (620.930, 285.450) and (3078.790, 3198.450) um;
- TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel
  run of more than 50.0 um) twice, at (2059.92, 343.10) and
  (2059.92, 3145.84) um: the gap between the VDD and VSS rings along the
  south and north sides.

Sign-off holds the kit's pads as black boxes, whose pins are compared and
whose metal is checked for spacing and shorts (``signoff help decks``,
"Macros and pads"); the TopVia2 cuts that clash lie inside the pad's
layout. Its decks leave out the extra rules on a design of this size.

Cause
-----

**TV2.a and TV2.b.** ``flow/pad_straps.tcl`` joins each core supply pad to
its ring with a strap. A VDD pad's strap runs on TopMetal2 and took TopVia2
arrays onto the pad's TopMetal1 rail (140 to 158 um into the pad). The VDD
pad's layout already holds TopVia2 cuts there, between that rail and its
own TopMetal2 ``vdd`` pin (141.5 to 156.5 um), which its LEF does not show.
The strap's cuts, on a 1.96 um pitch, overlapped the pad's cuts or stood
closer than 1.06 um to them. The VSS pads have no TopVia2 over their rail
(the pad's own cuts end at 130.45 um), so their straps were clean.

**TM2.bR.** ``flow/pdn.tcl`` drew the VDD and VSS rings 10 um wide and
3 um apart. The north and south sides are on TopMetal2, so the two rings ran
3 um apart over the whole width of the core.

Both were seen again on the floorplan of 1d31f64, streamed to GDS from
``2_floorplan.odb`` with the flow's ``def2stream.py`` and checked with the
kit's ``run_drc.py`` (tables ``topvia1``, ``topvia2``, ``topmetal1``,
``topmetal2``): 720 TV2.a and 1,624 TV2.b markers in six places, the six
VDD pads. The kit's TM2.bR gave no marker on that GDS. A KLayout script
with the rule's own numbers showed why: the kit's form, a separation
between TopMetal2 and its own parts wider than 5 um, gave no marker on the
rings (deep and flat modes, KLayout 0.30.8), while a space check of
TopMetal2 under 5 um over more than 50 um gave the two.

Mend (a1dbc59)
--------------

- The rings are 5 um apart (``add_pdn_ring -spacings {5.0}``).
- A strap keeps 5 um from shapes of the other net, since a strap is up to
  30 um wide and runs more than 50 um.
- Where the pad has a pin of its own on the strap's layer over the rail that
  the strap lands on, the strap joins that pin by overlap and places no cut
  on the rail. This is the case at every VDD pad.

The floorplan of a1dbc59 logs::

   [INFO FLW-1006] u_pad_vdd_n0: VDD strap joins the pad's own TopMetal2 pin, no cut on its rail
   [INFO FLW-1003] u_pad_vdd_n0: VDD strap on TopMetal2, 25 um wide, 0 vias
   [INFO FLW-1006] u_pad_vdd_e0: VDD strap joins the pad's own TopMetal2 pin, no cut on its rail
   [INFO FLW-1003] u_pad_vdd_e0: VDD strap on TopMetal2, 10 um wide, 16 vias
   [INFO FLW-1003] u_pad_vss_s0: VSS strap on TopMetal1, 30 um wide, 48 vias
   [INFO FLW-1005] 12 pad straps

with ``flow/pad_join_check.tcl`` finding all twelve pads joined. The VDD
straps of the north and south pads end on their TopMetal2 ring (no cut),
those of the east and west pads take 16 cuts onto their TopMetal1 ring,
clear of the pad. The same four tables on the new floorplan's GDS gave no
marker, and the space check no TM2.bR marker.

.. image:: pad_straps.png

The south pads ``u_pad_vdd_s0`` (left, x 570 to 650 um) and
``u_pad_vss_s0`` (right, x 763 to 843 um) in run 25's final GDS, y 250 to
370 um, core side up: TopMetal1 blue, TopMetal2 orange and hatched, TopVia2
white. The VDD strap runs on TopMetal2 from the pad's own TopMetal2 pin,
whose cuts are the pad's, to the outer ring (VDD, y 329.6 to 339.6 um); the
VSS strap runs on TopMetal1 under the VDD ring and takes its cuts on the
inner ring (VSS, y 344.6 to 354.6 um). Made by
``$PYTHON_EXE scripts/gds_picture.py GDS runs/pad_straps.png 550 250 870 370
--width 800``.

The check
---------

``scripts/ring_drc.py GDS FOLDER`` (``make ring_drc``, and a step of ``make
signoff``) cuts four strips out of the final GDS, one along each side, from
the die's edge to 20 um inside the core. It runs the kit's ``run_drc.py``
on each, with the main deck (recommended rules on) and the extra deck
``sg13g2_maximal.drc``, density left out. Each strip runs twice, as drawn
and as a reference of the kit's cells alone (standard cells, I/O cells,
bond pads and SRAM macros, clipped the same way). A marker of the same
rule in the same cell at the same place in both is the kit's cells' own; a
marker of the top cell or of a clipped copy within 1.5 um of a cut line is
the cut's; every other marker fails the check. Seal.n (an unbroken Passiv
ring round the seal ring) can't be judged on a strip, which cuts the ring
open, so from 8345a34 the kit's sealring table runs on the whole die and its
every marker fails the check. TM2.bR is checked on the whole die as its text
states it, beside the kit's form. The script's docstring gives the details.
A fault of the design's own shapes that fell exactly on a marker of the
kit's cells (same rule, cell and place), or within 1.5 um of a cut line,
would not be seen.

``scripts/ring_drc_selftest.py`` (a CI step) draws a small die with two
overlapping TopVia2 cuts, two 0.5 um apart, two 10 um TopMetal2 lines 3 um
apart over 200 um and, from 8345a34, an EdgeSeal shape without Passiv inside
the core, where no strip reaches: ``ring_drc.py`` must fail on it and name
TV2.a, TV2.b, TM2.bR and (on the whole die) Seal.n, and pass on the same die
with the cuts 2 um apart, the lines 6 um apart and no EdgeSeal shape. It
passed by hand and in CI at 8345a34; its form without the EdgeSeal shape
passed in CI at 3597ceb.

On the floorplan GDS of 1d31f64 (the bad input; its 5,676 tie cells, which
stand stacked at the core's lower edge before placement, 5,274 of them at
its corner, were taken out), the check
failed (``python3 scripts/ring_drc.py`` of bf4d588, three threads,
19:57 to 20:20)::

   ring_drc: south: 2856 markers drawn, 1428 in the kit cells' reference
     TV2.a: 312 (FAULT) at (3320.95, 295.35); (3320.95, 291.39); (3320.95, 293.37)
     TV2.b: 1074 (FAULT) at (3319.95, 284.47); (3319.95, 283.47); (3319.95, 282.49)
   ring_drc: north: 3377 markers drawn, 1949 in the kit cells' reference
     TV2.a: 312 (FAULT) at (3074.83, 3204.39); (3074.83, 3206.37); (3072.85, 3208.35)
     TV2.b: 1074 (FAULT) at (3063.93, 3196.47); (3063.93, 3197.47); (3063.93, 3196.47)
   ring_drc: west: 1923 markers drawn, 1655 in the kit cells' reference
     TV2.a: 48 (FAULT) at (285.45, 1459.95); (289.41, 1461.93); (295.35, 1457.97)
     TV2.b: 192 (FAULT) at (282.49, 1457.97); (288.43, 1457.97); (290.41, 1457.97)
   ring_drc: east: 1743 markers drawn, 1503 in the kit cells' reference
     TV2.a: 48 (FAULT) at (3829.43, 1760.97); (3837.35, 1766.91); (3835.37, 1764.93)
     TV2.b: 192 (FAULT) at (3825.47, 1760.97); (3828.45, 1760.97); (3824.49, 1762.95)
   ring_drc: TM2.bR (rule text, whole die): 569 TopMetal2 shapes, 421 wider than 5 um, 2 markers
     TM2.bR: 3.00 um at (2059.92, 3145.84)
     TM2.bR: 3.00 um at (2059.92, 343.10)
   ring_drc: 3254 faults, 112 markers at cut lines, 6535 the kit cells' own
   exit 1

The kit cells' own markers in those strips include the pad rules Pad.kR,
Pad.fR_* and Pad.d1R of the bond pads and I/O cells, and front-end and via
rules of the I/O cells and SRAM macros cut at the strip's edge.

Run 25
------

``python3 scripts/ring_drc.py`` of 8345a34 on run 25's final GDS (the
layout of a1dbc59, ``runs/signoff.rst``, "Run 25"), three threads, 21:43 to
22:30, printed::

   ring_drc: south strip 0.0 0.0 4120.0 379.1 um, 5483 kit cell instances in its reference
   ring_drc: north strip 0.0 3109.8 4120.0 3491.0 um, 195 kit cell instances in its reference
   ring_drc: west strip 0.0 0.0 380.0 3491.0 um, 4581 kit cell instances in its reference
   ring_drc: east strip 3739.8 0.0 4120.0 3491.0 um, 2876 kit cell instances in its reference
   ring_drc: south: 1523 markers drawn, 1433 in the kit cells' reference
     Seal.n: 13 (judged on the whole die by the sealring table, not counted) at (34.30, 51.10) in sealring$1; (38.50, 49.00) in sealring$1; (42.70, 44.80) in sealring$1
   ring_drc: north: 2027 markers drawn, 1949 in the kit cells' reference
     Seal.n: 13 (judged on the whole die by the sealring table, not counted) at (4068.90, 3454.60) in sealring$2; (4073.10, 3450.40) in sealring$2; (4077.30, 3446.20) in sealring$2
   ring_drc: west: 4320 markers drawn, 4239 in the kit cells' reference
     Seal.n: 13 (judged on the whole die by the sealring table, not counted) at (34.30, 51.10) in sealring$3; (38.50, 49.00) in sealring$3; (42.70, 44.80) in sealring$3
   ring_drc: east: 3201 markers drawn, 3073 in the kit cells' reference
     Seal.n: 13 (judged on the whole die by the sealring table, not counted) at (4068.90, 3454.60) in sealring$4; (4073.10, 3450.40) in sealring$4; (4077.30, 3446.20) in sealring$4
   ring_drc: whole die, sealring table: 0 markers
   ring_drc: TM2.bR (rule text, whole die): 570 TopMetal2 shapes, 421 wider than 5 um, 0 markers
   ring_drc: 0 faults, 327 markers at cut lines, 10692 the kit cells' own
   exit 0

No marker is a fault. Of those set apart, 10,692 are the kit's cells' own,
given by the reference at the same place: most are NW.e (1,831), Cnt.c
(1,684), CntB.h1 (1,126), Pad.fR_* (1,081), Cnt.g2 (991) and Pad.kR (804)
of the I/O cells, bond pads, SRAM macros and standard cells. 327 lie at the
strips' cut lines, in the seal ring, the fill cells and the wiring that the
cut ends. The Seal.n markers of the strips (13 in each, where the cut opens
the Passiv ring) are judged by the sealring table on the whole die, which
gave none, as did TM2.bR by its text. The sign-off of run 25 passed its own
DRC (3 of 3) on the same GDS.

In run 25's own checks, ``ring_drc`` of 3597ceb (the script before it
judged Seal.n on the whole die) was stopped: on the same GDS (20:45 to
21:20) that script had failed on 44 Seal.n markers, 11 in each strip, and on
nothing else.
