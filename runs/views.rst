Hand-off views against the final database
=========================================

``make handoff`` has not been run as a target, so ``build/flow/handoff`` does
not exist. We checked the views where the flow wrote them, in
``build/flow/results/ihp-sg13g2/nardoo/eco`` (database ``6_final.odb`` of
the ECO, models written by the three ``do-generate_abstract`` sessions), with
the ``constraints/*.sdc`` files beside them. The netlist with supply pins is
not produced by the flow yet. We wrote it as ``6_final_pg.v`` with the
command proposed for ``make handoff`` (``write_verilog -include_pwr_gnd
-remove_cells [find_physical_only_masters]`` on the same database, typical
Liberty loaded). All files were linked into one folder, and

::

    python3 scripts/view_check.py --views build/docs_d/handoff --build build/docs_d/views

ran on commit 7aca3d1 with two threads and took about 4 minutes. Its verdict
is FAIL, on one defect of the timing models (below). Everything else matched.

What is compared
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Views
     - Comparison
     - Tolerance
   * - LEF and GDS
     - macro and top cell name, SIZE against the GDS boundary (189/4), pin
       rectangles against the top cell's pin shapes layer by layer, the net
       of each rectangle through TopMetal1, TopVia2 and TopMetal2 to the GDS
       labels, every label on a rectangle of its pin
     - exact, on the 1 nm grid of both
   * - Liberty and database
     - every setup, hold and clock-to-output value of each corner's model,
       recomputed in an OpenROAD session with that corner alone loaded, the
       final database, the hand-off SPEF and the model's own SDC, derates
       removed as the model generator removes them. Outputs at 6 and 14 pF,
       two points of the model's load axis.
     - 10 ps
   * - Liberty and the ``func`` mode
     - the same values under sign-off's ``func`` constraints (derates, board
       loads, propagated clocks, case analysis), outputs at the board load
     - 5% / 0.95 of the data and clock delays plus 10 ps for inputs, in
       the looser direction only, and 5% of the delay plus 30 ps for outputs
       (for the interpolation between 6 and 14 pF), in both directions
   * - SPEF
     - drivers that the SPEF leaves without parasitics, judged against the
       netlist's loads
     - none with loads
   * - Netlists
     - ports, instances and connections of the two netlists, ports against
       the LEF pins and the models' pins, LEF directions and supply USE
     - exact

Sign-off's timing reports hold slacks of the port paths but no port setup,
hold or clock-to-output figures, so the ``func`` figures above come from our
own session with sign-off's mode constraints, not from sign-off's reports.
That session reads the hand-off SPEF (``6_final.spef``), while sign-off
extracts its own, and the two SPEFs were not compared.

Figures
-------

In the LEF and the GDS the outline is 4,120 x 3,491 um, and the GDS holds
nothing outside its boundary. The 94 TopMetal1 and 543 TopMetal2 pin shapes
of the GDS top cell and the LEF's rectangles cover the same areas, all 637
rectangles lie on the net their pin names, and each of the 76 top-level
labels lies on a rectangle of its own pin.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Model
     - Values compared with the database
     - Worst difference
     - Values compared with ``func``
     - Least room to the allowance
   * - slow
     - 227
     - 0.0 ps
     - 124
     - 16.8 ps
   * - typ
     - 227
     - 0.0 ps
     - 124
     - 14.3 ps
   * - fast
     - 227
     - 0.0 ps
     - 124
     - 12.9 ps

In the SPEF, 717 drivers have no parasitics. 50 of them are ports and pad
pins, whose nets are the bond pads themselves, and 667 drive no load (654 CTS
dummy loads ``clkload*`` and 13 balance buffers ``clkbal_*`` that the ECO left
without loads). No net with a load is missing.

The two netlists hold 47,921 instances each, with the same signal connections,
and ``6_final_pg.v`` has 95,970 supply connections. The ports agree with the
54 LEF pins and with every model's pins.

What failed
-----------

Each model gives ``evt_clk`` a clock-to-output arc whose related pin is
``evt_clk`` itself (``rising_edge`` and ``falling_edge``, rise and fall), 4
values in each corner. The forwarded clock is a generated clock defined on
its own output port, and the model generator relates the arc to that clock's
pin. No timer can use such an arc, so a user of the models cannot time the
event link against ``evt_clk``. The values (7.48 ns at 6 pF, slow) have the
size of the ``clk`` to ``evt_clk`` delay, but were not compared, because no
timing path ends at a clock source. The fix is in the generation, not in the
design.

Other findings, printed as notes:

- The models come from the flow's constraints (``6_final.sdc``), which leave
  ``test_mode``, ``scan_en`` and ``bist_active`` free and time the tester
  inputs against ``clk``. 91 arcs of each model have no path in ``func``:
  the hold of the pixel, SPI, TAP and ``evt_ready`` inputs against ``clk``
  (46), every ``scan_en`` arc (20), ``rst_n`` and ``tap_trst_n`` against
  ``clk`` through the test clock muxes (3), ``evt_data[7:0]`` from the rising
  and ``tap_tdo`` from the falling ``clk`` edge (18) and the four ``evt_clk``
  arcs. A user of the models sees these as extra constraints.
- ``rst_n`` has a setup arc against ``clk`` that is 5.74 ns (slow), 3.79 ns
  (typ) and 2.63 ns (fast) stricter than in ``func``, because in test mode
  the pin resets every flop directly. Against ``pix_clk`` it is 1.12, 0.70
  and 0.45 ns stricter.
- 24 arcs of each model are false paths under the model's own constraints.
  The generator times the inputs from an unclocked arrival, so clock-based
  false paths do not remove them.

Known limits of the views
-------------------------

- The abstract LEF carries no antenna figures, and its OBS covers the whole
  die from 70 um inward on every layer from Metal1 to TopMetal2.
- The LEF's VDD and VSS pins include the TopMetal1 and TopMetal2 stripes of
  the core grid besides their pads.
- The models carry no OCV derates and only the late clock-to-output delay,
  so a receiver's hold check against them is optimistic by the early
  delay's difference.
- The models list VDD, VSS, IOVDD and IOVSS as plain input pins without
  ``pg_pin`` groups, and the cell's ``area`` attribute has no semicolon.
  That area (10,113,059 um2) is not the die area and was not checked.
- The fast models use the SRAM Liberty at -55 C with the cell and pad
  Liberty at -40 C, as the flow's fast corner does.
- Both netlists leave out the fill cells and the 487 antenna diodes
  (``sg13g2_antennanp``), so neither serves as the LVS netlist of the GDS.
- Not compared: the clock tree arcs of the models (``min_clock_tree_path``,
  ``max_clock_tree_path``), the netlist's instances against the database,
  the SPEF's values, and the SDC beyond its use in the sessions.

Seen failing
------------

Each bad input below was a copy of the views with one file changed, and the
check failed on it with exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Failure reported
   * - ``nardoo_chip_typ.lib`` removed
     - ``nardoo_chip_typ.lib: missing``
   * - ``clk`` pin rectangle moved by 1 um in the LEF
     - pin shapes on TopMetal2 differ between LEF and GDS at
       (3516,3351;3517,3421) and (3586,3351;3587,3421)
   * - ``PROPERTY foo 1 ;`` added to the LEF macro
     - line 11: unparsed statement
   * - a stray ``; }`` in the slow model
     - unparsed statement
   * - the slow model copied over the fast one
     - 308 failures, for example ``evt_ready`` hold against ``clk``
       -2.4056 ns in the model and -0.6281 ns in the fast database
   * - ``6_final.v`` in place of ``6_final_pg.v``
     - lacks the supply ports and connects no supply pin

Closing run's views
-------------------

``make handoff`` and ``make view_check`` ran as targets on the closing run's
database (commit 1cc8fe0, ``signoff.rst`` run 3)::

   pins on TopMetal1: LEF 94 rectangles, GDS 94 pin shapes, 0 areas differ
   pins on TopMetal2: LEF 543 rectangles, GDS 543 pin shapes, 0 areas differ
   slow: 227 model values against the database under the model's constraints, worst difference 0.0 ps (tolerance 10 ps)
   slow func: 124 model values against the mode, worst margin to the allowance 14.9 ps; 91 model arcs have no path in the mode
   netlists: 48000 instances without supply pins, 48000 with them, 96128 supply connections
   402 failures, 13 notes
   VIEW CHECK FAIL

The LEF, the three models against the database and the functional mode,
and both netlists match. The failures are the twelve self-related
``evt_clk`` arcs (four a model) and 390 SPEF lines of clock nets whose
loads the RC network does not reach: the 103 clock nets that the ECO's
incremental route left open, which sign-off's routing check also found.

Run 5: models without the evt_clk self-arc
------------------------------------------

``make handoff`` now writes the three timing models from ``6_model.sdc``,
the final SDC with ``evt_clk`` as a plain output timed from ``clk``
(``scripts/model_sdc.py``: the generated clock and its uncertainty and
propagation lines dropped, the event outputs' output delays moved from
``evt_clk`` to ``clk``), and ``view_check.py`` times the models against that
file. The first run of the script stopped on a line it did not expect
(``set_propagated_clock [get_clocks {evt_clk}]``), as it is written to do,
and that kind of line is now dropped too.

``make handoff`` and ``make view_check`` on run 5's database (commit
da6119d with that fix, two threads)::

   pins on TopMetal1: LEF 94 rectangles, GDS 94 pin shapes, 0 areas differ
   pins on TopMetal2: LEF 543 rectangles, GDS 543 pin shapes, 0 areas differ
   slow: 231 model values against the database under the model's constraints, worst difference 0.0 ps (tolerance 10 ps)
   slow func: 124 model values against the mode, worst margin to the allowance 17.0 ps; 89 model arcs have no path in the mode
   typ func: 124 model values against the mode, worst margin to the allowance 14.4 ps; 89 model arcs have no path in the mode
   fast func: 124 model values against the mode, worst margin to the allowance 12.9 ps; 89 model arcs have no path in the mode
   netlists: 47406 instances without supply pins, 47406 with them, 94940 supply connections
   0 failures, 13 notes
   VIEW CHECK PASS

Each model now holds 231 compared values (227 before, with the four
``evt_clk`` arcs now related to ``clk``). The notes are those listed above
for the earlier views: no antenna figures in the LEF, supplies as plain
pins, the cell area without its semicolon, 24 false-path arcs, the
``rst_n`` setup arcs stricter than in ``func`` (4.554 ns slow), and 89 arcs
without a path in ``func``, among them the four ``evt_clk`` arcs, since in
``func`` ``evt_clk`` is a clock. The SPEF has 718 drivers without
parasitics, all on port and bond-pad nets or without loads.

Run 6: views of the closing run's database
------------------------------------------

``make view_check`` in the closing run's build (run 6, commit 6e1ba71,
``signoff.rst``), after ``make signoff`` had built the GDS; every stage
before the views printed "inputs unchanged, stage kept". The tool's last
lines::

   slow: 231 model values against the database under the model's constraints, worst difference 0.0 ps (tolerance 10 ps)
   slow func: 124 model values against the mode, worst margin to the allowance 17.0 ps; 89 model arcs have no path in the mode
   typ func: 124 model values against the mode, worst margin to the allowance 14.5 ps; 89 model arcs have no path in the mode
   fast func: 124 model values against the mode, worst margin to the allowance 12.9 ps; 89 model arcs have no path in the mode
   netlists: 47419 instances without supply pins, 47419 with them, 94966 supply connections
   0 failures, 13 notes
   VIEW CHECK PASS

The notes are those of run 5 (the LEF has no antenna figures, the models
list the supplies as plain pins, ``rst_n`` is stricter in the model than
in the mode by up to 4.87 ns at the slow corner, and 89 hold arcs of the
model have no path in the functional mode). ``make docs`` regenerated
``doc/pinout.rst``, ``doc/scan.rst`` and ``doc/scan_chains.txt`` from the
same database: eight chains of 666 flops and 37 lockup latches.

Run 10
------

``make view_check NUM_CORES=12`` in run 10's clone (commit 0f76d43), after
its ``make signoff``: every stage was kept ("inputs unchanged"), the
hand-off views were written from the final database and compared with it::

   slow: 231 model values against the database under the model's constraints, worst difference 0.0 ps (tolerance 10 ps)
   slow func: 124 model values against the mode, worst margin to the allowance 17.0 ps; 89 model arcs have no path in the mode
   typ func: 124 model values against the mode, worst margin to the allowance 14.5 ps; 89 model arcs have no path in the mode
   fast func: 124 model values against the mode, worst margin to the allowance 12.9 ps; 89 model arcs have no path in the mode
   netlists: 47230 instances without supply pins, 47230 with them, 94588 supply connections
   0 failures, 13 notes
   VIEW CHECK PASS

``make docs`` then regenerated ``doc/pinout.rst``, ``doc/scan.rst`` and
``doc/scan_chains.txt`` from run 10's database: the pin list is unchanged
but for its header; eight chains of 666 flops and 37 lockup latches, with
the chains' order and the lockup latches' common clock nets now those of
the channel trunk's tree.

Run 15
------

``make docs``, ``make route_image`` and ``make view_check NUM_CORES=12`` in
run 15's clone (commit dc9cd88), after its ``make signoff``: every stage
was kept ("inputs unchanged"), the hand-off views were written from the
final database and compared with it::

   slow: 231 model values against the database under the model's constraints, worst difference 0.0 ps (tolerance 10 ps)
   slow func: 124 model values against the mode, worst margin to the allowance 16.8 ps; 89 model arcs have no path in the mode
   typ func: 124 model values against the mode, worst margin to the allowance 14.3 ps; 89 model arcs have no path in the mode
   fast func: 124 model values against the mode, worst margin to the allowance 12.8 ps; 89 model arcs have no path in the mode
   netlists: 49572 instances without supply pins, 49572 with them, 99272 supply connections
   0 failures, 13 notes
   VIEW CHECK PASS

``make docs`` regenerated ``doc/pinout.rst``, ``doc/scan.rst`` and
``doc/scan_chains.txt`` from run 15's database: the pin list is unchanged
but for its header; eight chains of 707 flops (the last 706) and 36 lockup
latches, 5,655 scan flops.

Run 22
------

``make docs``, ``make route_image`` and ``make view_check NUM_CORES=4`` in
run 22's clone (commit d958a0b), after its ``make signoff`` (view check
from 00:18 to 00:21): every stage was kept ("inputs unchanged"), the
hand-off views were written from the final database and compared with
it::

   slow: 231 model values against the database under the model's constraints, worst difference 0.0 ps (tolerance 10 ps)
   slow func: 124 model values against the mode, worst margin to the allowance 16.6 ps; 89 model arcs have no path in the mode
   typ func: 124 model values against the mode, worst margin to the allowance 14.2 ps; 89 model arcs have no path in the mode
   fast func: 124 model values against the mode, worst margin to the allowance 12.8 ps; 89 model arcs have no path in the mode
   netlists: 48521 instances without supply pins, 48521 with them, 97170 supply connections
   0 failures, 13 notes
   VIEW CHECK PASS

``make docs`` regenerated ``doc/pinout.rst``, ``doc/scan.rst`` and
``doc/scan_chains.txt`` from run 22's database: the pin list is unchanged
but for its header; eight chains of 707 flops (the other seven 706) and 80
lockup latches, 5,649 scan flops.

Run 27
------

``make view_check NUM_CORES=4`` in run 27's layout clone (flow 4e3aab0,
05:45 to 05:49), after its sign-off: every stage was kept, the hand-off
views were written from the final database and compared with it::

   slow: 231 model values against the database under the model's constraints, worst difference 0.0 ps (tolerance 10 ps)
   slow func: 124 model values against the mode, worst margin to the allowance 15.1 ps; 89 model arcs have no path in the mode
   typ func: 124 model values against the mode, worst margin to the allowance 13.3 ps; 89 model arcs have no path in the mode
   fast func: 124 model values against the mode, worst margin to the allowance 12.2 ps; 89 model arcs have no path in the mode
   netlists: 44688 instances without supply pins, 44688 with them, 89504 supply connections
   0 failures, 13 notes
   VIEW CHECK PASS

``make docs`` in the same clone regenerated ``doc/pinout.rst``,
``doc/scan.rst`` and ``doc/scan_chains.txt`` from run 27's database: the
pin list is unchanged but for its header; three chains of 718 flops and
five of 717, 80 lockup latches, 5,739 scan flops, 55 clock gates.
