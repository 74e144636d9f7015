Slew and capacitance
====================

Sign-off run 2 (``signoff.rst``) failed the ``electrical`` group::

   slew/func/slow_1p08V_125C  65 pins over; worst u_core.u_bg_store/g_bank[0].u_sram/u_macro/A_BM[63] 1.245 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  25 pins over; worst place18632/X 316.6 fF (at most 300)
   capacitance/func/typ_1p20V_25C  2 pins over; worst u_core.u_event_fifo/u_mem1/u_macro/A_DOUT[43] 69.31 fF (at most 64)

Every stage of the flow had repaired slew and capacitance on its own
estimates, so the estimates were the first suspect.

Cause
-----

``place18632`` is a single-drive buffer with two loads, one of them 860 um
away. Global routing took the net around the east macros on Metal4 and
Metal5, 1,386 um in all, and the extraction gives it 277.6 fF of wire,
311 fF with the slow corner's factor of 1.12. ``scripts/rc_correlate.py``
fits the capacitance of each routing layer to the extraction of the routed
chip (the ECO's database and its SPEF from the kit's rules, 8,497 nets of
100 um or more, median error 13%)::

   set_layer_rc -layer Metal2 ... -capacitance 1.27996E-04
   set_layer_rc -layer Metal3 ... -capacitance 1.50810E-04
   set_layer_rc -layer Metal4 ... -capacitance 1.50274E-04
   set_layer_rc -layer Metal5 ... -capacitance 1.59243E-04

The platform gives Metal5 8.57E-05 pF/um, about half of the fitted value,
and the other layers 10 to 30% more than the fit. Long nets routed on
Metal5 were therefore estimated far below their extracted load, at global
route too, and the flow repaired them to limits with no margin. The A_BM
nets are one lane enable fanned out to 16 byte-mask pins along 600 um of a
macro edge, and the FIFO's A_DOUT nets ran 280 um to capture registers that
placement had left away from the pins.

Fix
---

- ``flow/parasitics.tcl`` (the flow's layer parasitics file) sets each
  layer's capacitance from the fit, scaled by 1.12 at the slow corner and
  0.88 at the fast one as sign-off does, keeping the platform's value at the
  slow corner where that is larger.
- ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20% for every repair of the flow.
- A hook that moved the event FIFO's capture registers to their macro pins
  after global placement was tried and taken out again. All 128 registers
  then stood in the 77 um gap between the two FIFO macros, and global
  routing could not clear it (13 overflows after 42 minutes of retries,
  then GRT-0232 after repair). The registers stay where placement puts
  them, and the capacitance margin is left to keep their A_DOUT nets in.

At global route, the flow's repair on the new estimates found and mended
(the RTL of commit 7aca3d1 with this flow, build ``exp1``)::

   [INFO RSZ-0034] Found 290 slew violations.
   [INFO RSZ-0036] Found 165 capacitance violations.
   [INFO RSZ-0038] Inserted 319 buffers in 326 nets.

Result
------

Closing run (``signoff.rst``, run 3)::

   fail slew/func/slow_1p08V_125C: 51 pins over; worst u_core.u_bg_store/g_bank[5].u_sram/u_macro/A_DIN[39] 1.119 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place19613/X 624 fF (at most 600)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_bg_store/g_bank[5].u_sram/u_macro/A_DIN[39] 0.3811 ns (at most 0.38)

==========================================  ====================  ====================
Slow corner unless named                    Run 2                 Run 3
==========================================  ====================  ====================
Pins over their slew limit                  65 (worst 1.245 ns)   51 (worst 1.119 ns)
Nets over their capacitance limit           25 (300 fF limit)     5 (600 fF limit)
Event FIFO A_DOUT, typical corner           69.3 fF of 64         none over
==========================================  ====================  ====================

The capacitance class is down to five two-drive buffers just over their
600 fF, and the FIFO's outputs are inside their limit. Slew is not closed.
A_DIN[39] and A_DIN[55] of bank 5 share one net driven by
``u_core.u_bg_store/wire23235``, a single-drive buffer that repair put 840
um from the macro edge. The flow's repair passed it, on its own estimates
and at the driver's own limit, while the SRAM pin allows 0.595 ns. The
repair's handling of the macro pins' slew limit was not traced further in
this session. The next fix is a repair step on extracted parasitics that
upsizes or splits every net whose load pins are over their limit.

Run 5: pin limits on extracted parasitics
-----------------------------------------

Cause found: the ECO's ``repair_design`` estimates the parasitics again as
it starts, so the routed loads never reached it, and the SRAM pin of run 4
(1.154 ns) passed it. The ECO now reads slew and capacitance from the SPEF
first and mends every pin within 20% of its limit (``flow/eco_pins.tcl``,
``eco.rst``): 60 buffers beside 90 input pins, 35 buffers resized and 24
other drivers buffered at their pins.

Sign-off run 5 (``signoff.rst``)::

   fail slew/func/slow_1p08V_125C: 19 pins over; worst u_core.u_mbist/_1999_/A1 3.82 ns (at most 2.507), u_core.u_mbist/_2177_/A1 3.82 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst fanout22789/X 604.5 fF (at most 300), fanout22805/X 345.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 7 pins over; worst u_core.u_bg_store/g_bank[6].u_sram/u_macro/A_BM[32] 0.8081 ns (at most 0.476), ...
   fail capacitance/func/typ_1p20V_25C: 3 pins over; worst fanout22789/X 543.5 fF (at most 300), ...
   fail slew/func/fast_1p32V_m40C: 7 pins over; worst u_core.u_bg_store/g_bank[6].u_sram/u_macro/A_BM[32] 0.4702 ns (at most 0.38), ...

The same pins fail in the bist mode. At the slow corner, sign-off's
``max_slew.rpt`` names, besides the output pads that the configuration
lists, seven MBIST gate inputs and four antenna diodes at 3.78 to 3.82 ns
on one net driven by ``fanout22789`` (a single-drive buffer at 604.5 fF),
the four byte-mask pins ``A_BM[32:35]`` of bank 6 at 1.37 ns, and
``A_BIST_DIN`` pins of bank 2 and of the FIFO's second macro at 1.20 ns.
Its capacitance report names three ``fanout*`` buffers, one configuration
repair buffer at 307.8 fF, the MBIST register ``fail_addr[77]`` at
306.5 fF and one SRAM output, ``A_DOUT[63]`` of bank 4, at 66.5 fF.

Cause of what is left: the ``fanout*`` buffers are the ECO's own
``repair_design``, which ran after the step, found 29 fanout violations and
mended them with single-drive buffers on its estimates. The net of
``fanout22789`` feeds seven MBIST gates and four antenna diodes
(``ANTENNA_394``, ``_735``, ``_736``, ``_971``), all of them in the slew
report. Sign-off leaves antenna diodes out of the fanout limit of 8, while
``repair_design`` counts them, so nets that the base route's antenna
repair had given diodes look over the limit to the ECO's repair. The other
pins were inside the margin on the routed database that the step read and
moved over it when the ECO routed every net again.

A second ECO round was tried on run 5's ECO result, by hand in a scratch
copy (``ECO_ROUND=2``: the pin step again on the ECO's own extraction, with
a buffer for at most eight pins, then the repairs; six threads)::

   [INFO FLW-1094] Pin limits: 74 input pins within 20% of their slew limit, 24 drivers within it of their capacitance limit
   [INFO FLW-1095] Pin limits: 12 drivers to be resized, 12 drivers buffered at their pins, 46 buffers beside 74 input pins
   [INFO RSZ-0035] Found 45 fanout violations.
   [INFO RSZ-0038] Inserted 67 buffers in 45 nets.

With the step's buffers held to eight pins, ``repair_design`` still found 45
fanout violations, which fits the diodes as their cause. The round was
stopped in its last antenna route, unfinished, when the session's time
ran out, so it has no sign-off result. Not yet done: the ECO removes the
base route's antenna diodes before its repairs (it routes every net again
and repairs antennas itself), and a second round on the ECO's own
extraction for what the reroute moves.

==========================================  ====================  ====================
Slow corner unless named                    Run 4                 Run 5
==========================================  ====================  ====================
Pins over their slew limit                  53 (worst 1.154 ns    19 (worst 3.82 ns at
                                            at an SRAM data pin)  MBIST gates behind one
                                                                  fanout buffer)
SRAM pins over their slew limit             not counted           7 (A_BM of bank 6,
                                                                  A_BIST_DIN), 1.37 ns
                                                                  worst
Pins over their capacitance limit           10 (600 fF buffers)   6 (3 fanout buffers)
SRAM outputs over 64 fF, typical corner     2                     none (A_DOUT[63] of
                                                                  bank 4 is over at the
                                                                  slow corner only)
==========================================  ====================  ====================

Run 6: diodes off the repairs, and a second round
-------------------------------------------------

The ECO now takes the antenna diodes off their nets through its repairs
and runs a second round on its own extraction (``eco.rst``). In round 1,
``repair_design`` found no fanout violation (29 in run 5) and added no
``fanout*`` buffer. Round 2 read the first round's routed parasitics and
mended 44 input pins and 17 drivers within 20% of their limits, and only
the nets it changed and the tree's rule nets were routed again. Sign-off's
``electrical`` group passed all 46 items in trial t1 and in run 6, both
with the same layout (``signoff.rst``); the pending rows for slew and
capacitance were removed before run 6.

==========================================  ======================  ========================  ========
Slow corner unless named                    Run 4                   Run 5                     Run 6
==========================================  ======================  ========================  ========
Pins over their slew limit                  53 (worst 1.154 ns      19 (worst 3.82 ns at      0
                                            at an SRAM data pin)    MBIST gates behind one
                                                                    fanout buffer)
SRAM pins over their slew limit             not counted             7 (A_BM of bank 6,        0
                                                                    A_BIST_DIN), 1.37 ns
                                                                    worst
Pins over their capacitance limit           10 (600 fF buffers)     6 (3 fanout buffers)      0
SRAM outputs over 64 fF, typical corner     2                       none                      0
==========================================  ======================  ========================  ========
