Size: one adder per sum for all regions
=======================================

Release 1.6 (RTL 16d3567, laid out as run 25) missed the size targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (16d3567)
     - Target
   * - logic cells at synthesis, N_REGIONS = 8
     - 34,261 (110.5%)
     - about 31,000
   * - utilization of the placed core, macros included
     - 52.65%
     - 52%
   * - standard-cell area of the routed database, antenna cells included
     - 861,134 um2
     - below 850,070 um2

These are the figures of ``scripts/size_targets.py`` on run 25's
``1_2_yosys.v``, ``3_place.odb`` and ``eco/6_final.odb``, which printed
``SIZE TARGETS FAIL: 3 figure(s) missed``. The script holds the logic
cells to 31,000 +/- 10% (27,900 to 34,100), the placed utilization to at
most 52.5% and the final cell area below 850,070 um2. Its standard-cell
area (core and antenna cells) equals sign-off's ``cell_area_um2`` on run
25's database (861,134 um2, 53,366 cells).

Where the cells were
--------------------

More than half of the logic was the motion estimator (18,329 of 34,261),
and most of that was its region sums: eight regions of five 40-bit sums,
each with its own adder, so 40 adders of a 25-bit ripple and a 15-bit
step. The drift mend of release 1.6 had added about 1,300 cells in
``bg_store``, ``diff_stage`` and ``frame_ctrl`` (``runs/background_grid.rst``,
"Size"), but these are needed for the behaviour at the ports.

The change (2fe7d90)
--------------------

One adder per sum now serves all regions. The one-hot load enables, which
are registered a stage ahead, select the region's sum through an AND-OR
read mux, the adder adds the sign-extended product, and the result goes to
every region's register of that sum. Only the loaded region's clock gate
opens, so only it takes the result, and clear still writes zero into every
region. The sums are the same modulo 2^40 as before. Five adders stand for
forty, and the region registers, their gates and the multiplier bank are
unchanged (``doc/spec.rst``, "Sums and reject flags").

``make synth`` with the flow's settings (run 26's synthesis, which run 27
kept; the trial synthesis of the working tree gave the same counts),
counted by ``scripts/size_check.py``:

.. list-table::
   :header-rows: 1

   * - Unit
     - 16d3567 (run 25)
     - 2fe7d90 (run 27)
   * - ``motion_est`` (with ``motion_solve``)
     - 18,329
     - 12,910
   * - ``bg_store``
     - 4,077
     - 4,077
   * - ``shifter``
     - 3,585
     - 3,596
   * - ``diff_stage``
     - 1,803
     - 1,803
   * - ``frame_ctrl``
     - 1,457
     - 1,470
   * - other units and glue
     - 5,010
     - 5,010
   * - chip, logic cells
     - 34,261 (110.5%)
     - 28,866 (93.1%)
   * - chip, all cells
     - 36,486
     - 30,650

The shifter and frame control moved by 11 and 13 cells, which ABC's
mapping of unchanged RTL does when its neighbours change.

The cost of a region was measured on the unit alone: Yosys with
``read_slang -G N_REGIONS=N --top motion_est`` (with ``clock_gate.sv``,
``motion_solve.sv`` and a black box for the kit's gate), ``synth
-flatten``, ``dfflibmap`` and ``abc`` on the kit's typical Liberty gave
10,752 cells at N = 8 and 11,964 at N = 10, so about 600 a region. The
estimate table of ``doc/spec.rst`` gives 8,000 + 600 per region from this.
N_REGIONS stays 8.

Placement
---------

``make place`` (eight threads) on 2fe7d90, read by ``scripts/size_targets.py``:
39,626 cells, 665,048 um2 (725,965 in run 25), 52.00% of the core
(52.65% in run 25). The placement gate read ``worst slack max 0.693``.

The region loop now runs from a load enable register through its fan-out
to the AND-OR mux, the adder and the clear into the region registers.
OpenSTA on the placed database, with the flow SDC and placement
parasitics, gave it +0.71 ns at the slow corner with ideal clocks: 2.4 ns
from the load register through four buffer stages to the mux, 7 ns
through the adder, which ABC maps as a ripple of NAND gates. The same read
of the synthesized netlists without wires gave 4.64 ns for ``+`` and 4.98 ns
for a Kogge-Stone carry written out in the RTL (not kept): ABC remaps both,
so the RTL keeps ``+``. The tree stage and its repair then own the loop
(run 27 below).

Equal sums
----------

``scripts/region_miter.sh`` builds the unit and the unit of 16d3567
(``tests/region_miter/motion_est_16d3567.sv``, written by the script's
``--write-ref`` from that commit) into one Verilator bench that drives
both with the same random frames: random row counts, gaps, flags and
frame starts that cut a frame short, gradients at and past the clip
limits, and solves at random frame ends. Every cycle the 1,600 bits of
region sums, the kept flags and the solve's outputs must be equal. Four
seeds of twelve frames passed (202,121 to 281,144 cycles, 6 to 12 solves
each, 5 to 9 of them not rejected). With ``--bad``, which drops the
product's sign extension in the copy of the new unit, seed 1 failed at
cycle 10. Both are CI steps. The miter compares simulations; it is not a
proof.

On 2fe7d90 sign-off's bench passed 17 of 17 with the figures of run 25
(1,459 frames/s, 205 solve cycles, 20,705 MBIST cycles), and the six long
runs (``scripts/long_runs.sh``) passed.

Mutants
-------

The RTL change moved sign-off's draw of mutants, and with the bench of
ea63ab3 it caught 25 of 30 (83.3%, bar 85%). The survivor that a test
could reach was bank 6's ``lane_q[3]`` stuck at 1: the bench now sends
short lines in enabled frames (``runs/mutants.rst``, "Shared region
adders (2fe7d90)").

Run 26: the tree stage
----------------------

Run 26 (``make gds NUM_CORES=12`` in a fresh clone of 2fe7d90, from an
empty build folder, 02:31) reached global routing and was stopped there,
since its tree stage had placed 1,299 balance buffers (limit 700): a feed
of the tree stage had been hung on a FIFO collar gate's own output
(``runs/clock.rst``, "Run 26"). Flow commit 4e3aab0 mends it.

Run 27
------

Run 27 is a fresh clone of 4e3aab0 with a copy of run 26's build folder,
so synthesis, floorplan and placement are run 26's and the stages from
the tree on ran again (``make cts NUM_CORES=8``, then ``make gds
NUM_CORES=12``). Its tree stage placed 458 balance buffers towards a
latest sink of 3.417 ns. Sign-off printed SIGNOFF PASS and the own checks
12 of 12 (``runs/signoff.rst``, "Run 27"). ``scripts/size_targets.py`` in
the own checks::

   logic cells 28866 (93.1% of 31000), target 27900 to 34100
   placed: 39626 cells, 665048 um2, macros 4233274 um2, utilization 52.00% of 9420073 um2 (at most 52.5%)
   final: 47255 cells, standard-cell area 803708 um2 (below 850070), utilization 53.47%
   SIZE TARGETS PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (16d3567)
     - Run 27 (2fe7d90)
     - Limit
   * - standard-cell area, of it antenna cells
     - 861,134 um2, 14,620
     - 803,708 um2, 14,430
     - below 850,070 um2
   * - worst setup, slow corner
     - +0.377 ns (the solve's accumulator)
     - +0.212 ns (the region loop)
     - met
   * - worst hold, fast corner
     - +0.080 ns
     - +0.065 ns
     - met
   * - clock insertion, skew
     - 3.112 ns, 0.510 ns
     - 3.010 ns, 0.488 ns
     - 3.5 ns, 0.6 ns
   * - power on the workload
     - 44.25 mW
     - 45.60 mW
     - 50.0 mW
   * - balance buffers, ECO hold cells
     - 458, 171
     - 458, 215
     - 700, 350
   * - wire
     - 3.974 m
     - 3.793 m
     -

Power rose by 1.35 mW although the design is smaller, within the limit.
``scripts/power_split.py --instances .../signoff/nardoo/power/instances.tsv
--odb .../eco/6_final.odb --netlist .../eco/6_final.v --format text`` on
the build folders of runs 25 and 27 split it (mW at the typical corner):

==============================================  ==========  ==========
Group                                           Run 25      Run 27
==============================================  ==========  ==========
clock network                                   16.144      16.635
of it ECO buffers on clock nets (cells)         0.240 (58)  1.060 (207)
registers                                       11.224      12.057
of it ``u_core.u_motion_est`` (2,398 each)      3.373       4.270
combinational logic (cells)                     2.545       2.576
                                                (40,689)    (34,411)
total                                           44.255      45.596
==============================================  ==========  ==========

Two groups hold the rise. The ECO's clock step raised 182 pin groups with
202 buffers in its first round (``FLW-1099``; run 25: 26 and 29 in its
two rounds), and the motion estimator's registers, the same 2,398, take
0.9 mW more of internal power. Neither cause was traced further.
