Stricter antenna deck
=====================

The kit's antenna deck counts a driver that only a higher metal joins as
protection, so it passes nets into the SRAM macros and pads that break the
rule in the GDS. The stricter copy that ``signoff help closing`` gives (the
kit's deck with its diode test taken out) ran once, single-threaded, on the
closing run's final GDS (commit 1cc8fe0, ``signoff.rst`` run 3), in 68
minutes::

   klayout -b -r strict.drc -rd input=.../eco/6_final.gds -rd topcell=nardoo_chip -rd report=antenna_final.lyrdb

It wrote 72 markers, all ``Ant.b`` (cumulative metal area over gate area,
without a diode), on 14 gate polygons at five places, each reported once
for every layer from the one where the ratio passes the limit up to
TopMetal2. The cumulative
ratio at each gate, from the deck's own per-layer figures:

=====================  =====================  ===============
Gates near (um)        Layers that carry it   Cumulative ratio
=====================  =====================  ===============
(1681, 1887)           Metal2 (199.7)         200.6
(3720, 1214)           Metal3 (199.6)         200.3
(3014, 1756)           Metal3 (187.4)         201.3
(2476, 1065)           Metal2 and Metal3      203.9
(3161, 1731)           Metal2 and Metal3      215.7
=====================  =====================  ===============

Every ratio lies between 200 and 216, against the rule's 200. The sign-off help gives up to 220 as a ratio that may stand on this
kit, so no fix was made. The run on the ECO's database of the previous
session stopped without a report (its report path pointed to a folder
that no longer existed), so this is the first result of the deck.

Run 6
-----

The deck ran on the GDS of trial t1 (``eco.rst``; its DEF and netlist equal
run 6's) for 127 minutes and then stopped as it wrote its report: the
script passed a relative report path, which klayout resolved from the
GDS's folder (``Unable to open file: .../t1//build/antenna_t1/antenna_final.lyrdb``).
No count came out of that run. ``scripts/antenna_strict.sh`` now passes
absolute paths.

The deck then ran on run 6's own GDS (the signed-off GDS of release 1.0,
commit 21f5904), single-threaded, in 101 minutes::

   bash scripts/antenna_strict.sh .../eco/6_final.gds /var/cache/nardoo/antenna_run6

   antenna_strict: 20 markers in .../antenna_final.lyrdb
     Ant.b_Metal3: 4
     Ant.b_Metal4: 4
     Ant.b_Metal5: 4
     Ant.b_TopMetal1: 4
     Ant.b_TopMetal2: 4

The 20 markers are two gates, each drawn as two polygons and reported on
every layer from Metal3 up. Both gates lie inside an SRAM macro, under one
of its input pins on the pin edge:

====================  ===================================  ========  ========  ========  ==========
Gate (um)             Pin                                  Metal2    Metal3    Metal4    Cumulative
====================  ===================================  ========  ========  ========  ==========
(557.2, 1,100)        bank 4, ``A_DIN[11]``                28.3      176.2     0         205.4
(3,172.7, 1,719)      FIFO ``u_mem1``, ``A_ADDR[5]`` or    70.4      146.5     8.7       226.5
                      ``A_BIST_ADDR[5]``
====================  ===================================  ========  ========  ========  ==========

The ratios are the deck's own per-layer figures (Metal1 and the vias add
under 2). The bank's gate stays under the 220 that may stand on this kit.
The FIFO's does not: the macro's own wiring already gives 70 on Metal2
(its LEF states a cumulative ratio of 70.2 for ``A_ADDR[5]``), and about
150 um of Metal3 at the top level brings the sum to 226.5. The two pins
sit 0.5 um apart and both nets run the same way, so the deck's gate is
not matched to one of them here.

OpenROAD's antenna check passes both nets, because the tech LEF's
cumulative limit rises to 3,200 once a driver's diffusion is on the net,
wherever it joins. This is the leniency the stricter deck takes out. The
fix is a diode beside each SRAM input pin whose net leaves the pin edge
on Metal3 or above, placed before global routing so that it joins the net
at the pin. It changes the layout and needs a routed run and sign-off, so
it was not made in release 1.0, which keeps this finding open.

Diodes at the SRAM pins, closing run 7
--------------------------------------

The flow now puts an ``sg13g2_antennanp`` beside every SRAM input pin whose
net spans 60 um or more, before global routing (``flow/macro_diodes.tcl``),
so that the router joins a diode to the net at the pin on the lowest
layers. Closing run 7 (commit 8148ccd) placed 1,978 of them, and 874 pins
on shorter nets were left without. The deck then ran on a GDS streamed
from that run's routed database before the ECO (``6_1_merged.gds`` of the
base variant, without seal ring or fill), single-threaded, in 47 minutes::

   antenna_strict: 10 markers in .../antenna_final.lyrdb
     Ant.b_Metal3: 2
     Ant.b_Metal4: 2
     Ant.b_Metal5: 2
     Ant.b_TopMetal1: 2
     Ant.b_TopMetal2: 2

The 10 markers are one gate, drawn as two polygons and reported on every
layer from Metal3 up:

====================  ========  ========  ==========
Gate (um)             Metal1    Metal3    Cumulative
====================  ========  ========  ==========
(2,944.0, 1,207)      3.9       198.0     203.2
====================  ========  ========  ==========

It is a standard cell's gate in the channel just above bank 7, not a
macro's, and 203.2 is under the 220 that may stand. Neither SRAM gate of
run 6 is flagged any more (205.4 at bank 4 and 226.5 at the FIFO). The
deck has not yet run on run 7's final GDS, which the ECO and the fill
change.

Run 9
-----

The deck ran once on closing run 9's final GDS (commit 0f76d43, the GDS
that sign-off passed), single-threaded at the script's level (klayout's
tiling used the machine's threads), in 54 minutes, beside run 9's sign-off::

   bash scripts/antenna_strict.sh .../eco/6_final.gds /var/cache/nardoo/run9-antenna

   antenna_strict: 0 markers in /var/cache/nardoo/run9-antenna/antenna_final.lyrdb

The report holds the deck's 31 rule categories and no item; the log names
no error. So on the final GDS with the macro diodes of
``flow/macro_diodes.tcl`` and both ECO rounds' antenna repair, no gate
breaks the rule without a diode, and none needs the ratio of up to 220
that may stand. Against earlier runs:

====================  =============================  ==================
GDS                   Gates flagged                  Highest ratio
====================  =============================  ==================
Run 3 (1cc8fe0)       14 polygons at five places     215.7
Run 6 (21f5904)       two SRAM gates                 226.5
Run 7, before ECO     one standard-cell gate         203.2
Run 9 (0f76d43)       none                           n/a
Run 15 (dc9cd88)      four polygons at one place     200.1
====================  =============================  ==================

Run 15
------

The deck ran on closing run 15's final GDS (commit dc9cd88, the GDS that
sign-off passed), as ``make antenna_strict NUM_CORES=12`` in run 15's
clone, from 11:47 to about 12:40, beside the release run::

   antenna_strict: 20 markers in .../flow/antenna/antenna_final.lyrdb
     Ant.b_Metal3: 4
     Ant.b_Metal4: 4
     Ant.b_Metal5: 4
     Ant.b_TopMetal1: 4
     Ant.b_TopMetal2: 4

The 20 markers are four gate polygons within 2 um of each other, each
reported on every layer from Metal3 up, with the same per-layer figures
from the deck:

====================  ========  ========  ========  ==========
Gates near (um)       Metal1    Metal2    Metal3    Cumulative
====================  ========  ========  ========  ==========
(2,001.7, 2,228.3)    0.4       41.7      157.9     200.1
====================  ========  ========  ========  ==========

The ratio is 0.1 over the rule's 200 and under the 220 that may stand, so
no fix was made. Which cell and net the polygons belong to was not traced.

Run 15, traced
--------------

``scripts/antenna_trace.py`` reads the deck's report and follows every
marker over a ratio to the instance pin and net under it, through the
routed database::

   scripts/antenna_trace.py .../flow/antenna/antenna_final.lyrdb .../eco/6_final.odb

   antenna_trace: 20 markers in .../flow/antenna/antenna_final.lyrdb, 20 over ratio 200, 1 place
     (2001.67, 2228.24) ratio 200.10 Ant.b Metal3-TopMetal2 (deck per layer: Metal1 0.43, Metal2 41.73, Metal3 157.94), gate polygons 4: u_core.u_mbist/_752_ sg13g2_mux2_1 pin S (by cell layout), net u_core.u_mbist/net20412, driver u_core.u_mbist/wire20413/X (sg13g2_buf_8), diodes none, routed Metal2 585.6, Metal3 1131.4, Metal4 87.4 um

The ratio is the deck's own cumulative figure, which every item carries as
a value (``sum_m1_m3`` for an ``Ant.b_Metal3`` marker, beside the per-layer
``m1_ratio`` to ``tm2_ratio``). The script finds the one instance whose box
holds the marker polygon and maps the polygon into the cell. In the kit's
standard cell GDS it then follows the GatPoly under the polygon through its
contacts to the Metal1 of an input pin. A macro's gate is matched to the
input pin whose LEF shape lies over it. A report that does not parse, has
no items section or holds a marker it cannot match to exactly one pin
stops the script with a message (a truncated copy of this report gives
``antenna_trace: truncated.lyrdb does not parse: no element found: line
588, column 42``).

The four polygons are the n and p halves of the two poly strips that pin
``S`` of ``u_core.u_mbist/_752_`` drives inside its ``sg13g2_mux2_1``
(0.4069 um² of gate in the cell's LEF). The net is a select line of the
MBIST engine with four sinks (``S`` of the muxes ``_752_``, ``_753_`` and
``_755_``, and ``A`` of the buffer ``place16011``), driven by the repair
buffer ``wire20413`` at (1,742, 1,811) um, about 670 um away by Manhattan
distance.

============  ===================  ====================  =======================
Layer         Routed length (um)   Deck at ``_752_/S``   OpenROAD at ``_752_/S``
============  ===================  ====================  =======================
Metal1        pin only             0.43                  not counted
Metal2        585.6                41.73                 41.73
Metal3        1,131.4              157.94                157.94
Metal4        87.4                 0                     12.23
Cumulative                         200.10 at Metal3      199.67 at Metal3
============  ===================  ====================  =======================

The route leaves the driver's output straight up to Metal4, runs 87 um
north on it and only then comes down to the rest of the net. Until Metal4
is made, the driver's diffusion is therefore not on the net, and all
1,131 um of Metal3 (226.5 um²) hang on the four sink gates alone
(1.434 um²). That gives 157.9 on Metal3 for every sink. ``_752_`` also has
its own 85 um of Metal2 from the Metal3 trunk at y = 2,144.9 um up to its
pin, which adds 41.7, while the other three sinks stay between 158 and 170.
No diode is on the net. The ``sg13g2_antennanp`` that abuts ``_752_``
(``ANTENNA_520``) belongs to pin ``A1``'s net ``u_core.u_mbist/net16075``.
From Metal4 up the deck counts the driver's diffusion as protection and
its ratio for the net drops to 0.

This route dates from the ECO's first round, which rerouted all 49,317
nets (``6_1_eco1.odb`` holds the same wires). Before it, the route of the
base flow had short Metal4 and Metal5 hops next to three of the sinks,
which split the Metal3, and OpenROAD's cumulative figure for ``_752_/S``
on Metal3 was 45.5. The ECO's antenna checks pass this net, because
OpenROAD counts 199.67 against the LEF's limit of 200. The gap of 0.43 is the
Metal1 of pin ``S`` inside the cell (0.17 um²), which the deck sees in the
GDS but OpenROAD does not count, since the cell's LEF gives the pin only a
gate area. So the flow's repair had no reason to act, and it could only
have caught this place with a margin on its check. The ECO's 20% margin is
used from its fourth repair round on, and only while violations remain.
Note that OpenROAD does follow the layer at which the driver joins here.
It requires 200 on Metal3, and 56,544 on Metal4 once the driver's
2.83 um² of diffusion is on the net. The kit's deck passes the net because
it counts the driver's diffusion wherever it joins (``Ant.e``, 20,000).

The ratio stays under the 220 that may stand, so release 1.2 is not
changed. A diode beside ``_752_`` on ``S`` would remove the marker. We
could not tell whether the hops of the base route were the global router's
antenna jumpers (its log counts 251 jumpers but does not name their nets).

Run 16
------

``make antenna_strict NUM_CORES=2`` ran in run 16's clone on its final GDS
(commit cca3ad6, 19:04 to about 20:00, beside sign-off, whose own
``antenna`` group passed) and printed::

   antenna_strict: 66 markers in .../flow/antenna/antenna_final.lyrdb
     Ant.b_Metal2: 8
     Ant.b_Metal3: 10
     Ant.b_Metal4: 12
     Ant.b_Metal5: 12
     Ant.b_TopMetal1: 12
     Ant.b_TopMetal2: 12

``scripts/antenna_trace.py`` stopped on one of them, as it must when a
marker does not lead to exactly one input pin::

   antenna_trace: marker polygon at (1591.560, 2094.730) in u_core.u_mbist/fail_addr\[12\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) reaches 0 input pins (none) by cell layout

so the places of run 16 are neither counted by gate nor traced, and their
ratios were not read. Run 16 is not a release, and this stays open.

Run 18
------

``scripts/antenna_strict.sh`` ran on closing run 18's final GDS (commit
30d6fee, 00:17 to 01:12, beside sign-off, whose own ``antenna`` group
passed) and printed::

   antenna_strict: 0 markers in /var/cache/nardoo/run18-antenna/antenna_final.lyrdb

The deck's log runs through its last rule (``Ant.i``) without an error,
and the report holds no item, so there is no place over a ratio of 200 to
trace. ``scripts/antenna_trace.py`` now also follows a gate to a cell's
output pin (commit fe01cbc), for run 16's marker inside
``u_mbist/fail_addr[12]``, which reached no input pin; with no marker on
run 18's GDS that change has not been exercised on a real report. Why run
16's GDS had 66 markers and run 18's none was not worked out, since run
16's GDS is gone.

Run 20
------

``scripts/antenna_strict.sh`` ran on a copy of closing run 20's final GDS
(commit 2feee62; the copy's md5 equals the build folder's,
9d69cdf3f18128386316e2a5e3671e68), from 04:55 to 05:59 beside sign-off,
whose own ``antenna`` group passed, and printed::

   antenna_strict: 0 markers in /var/cache/nardoo/run20-antenna/antenna_final.lyrdb

As for run 18, there is no place over a ratio of 200 to trace, and
``scripts/antenna_trace.py`` was not run.

Run 22
------

``scripts/antenna_strict.sh`` ran on a copy of closing run 22's final GDS
(commit d958a0b; md5 a18a95c9bdaf538d393b6ce8938985b8, copied when the
``gds`` stage ended), from 23:21 to 00:20 beside sign-off, whose own
``antenna`` group passed, and printed::

   antenna_strict: 0 markers in /var/cache/nardoo/ant22/out/antenna_final.lyrdb

There is again no place to trace, and ``scripts/antenna_trace.py`` was not
run.

Run 27
------

``scripts/antenna_strict.sh`` ran on run 27's final GDS (RTL 2fe7d90, flow
4e3aab0) in the layout's clone, from 04:04 to 05:07 beside sign-off, whose
own ``antenna`` group passed, and printed::

   antenna_strict: 24 markers in /var/cache/nardoo/antenna27/antenna_final.lyrdb
     Ant.b_Metal2: 4
     Ant.b_Metal3: 4
     Ant.b_Metal4: 4
     Ant.b_Metal5: 4
     Ant.b_TopMetal1: 4
     Ant.b_TopMetal2: 4

``scripts/antenna_trace.py`` on that report and run 27's ``eco/6_final.odb``::

   antenna_trace: 24 markers in /var/cache/nardoo/antenna27/antenna_final.lyrdb, 24 over ratio 200, 2 places
     (1654.93, 2160.20) ratio 201.83 Ant.b Metal2-TopMetal2 (deck per layer: Metal1 2.45, Metal2 199.38), gate polygons 2: u_core.u_mbist/fail_addr\[21\]$_SDFFE_PP0P_ sg13g2_sdfrbpq_2 pin SCD (by cell layout), net u_core.mbist_fail_addr\[20\], driver u_core.u_mbist/fail_addr\[20\]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_2), diodes none, routed Metal2 447.1, Metal3 58.6 um
     (1721.22, 2424.87) ratio 200.80 Ant.b Metal2-TopMetal2 (deck per layer: Metal1 0.83, Metal2 199.97), gate polygons 2: u_core.u_bg_store/_3333_ sg13g2_a22oi_1 pin B2 (by cell layout), net u_core.u_bg_store/net16658, driver u_core.u_bg_store/place16659/X (sg13g2_buf_1), diodes none, routed Metal2 335.8, Metal3 77.7 um

Each place is one gate behind a long Metal2 run, 0.4% and 0.9% over the
deck's 200. Its two gate polygons are marked on every layer from Metal2
up, since the deck's figure is cumulative. The kit's deck, with its diode test, passes
both. No diode or jumper was added; the two places stay open.
