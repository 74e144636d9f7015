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
absolute paths, and the deck was started again on run 6's own GDS; its
result is not in this record.
