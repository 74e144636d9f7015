# Nardoo-BGC

Nardoo-BGC is the moving-background compensation chip of a spaceborne
lightning imager. Each of sixteen chips takes one 256 x 128 segment of the
camera at 1,000 frames per second, shifts its stored background by the
line-of-sight offset, flags the pixels that rise above a background-scaled
threshold as lightning events, writes back the updated background and
estimates the next frame's offset from the same pixels. It is built flat in
IHP SG13G2 at 88 MHz: about 29,000 logic cells, ten SRAM macros (two
ping-pong copies of four 2048x64 banks, and a 1,024-event FIFO in two
512x64 macros), a 74-pad ring, full scan and a March C- MBIST behind an
IEEE 1149.1 TAP.

![Routed chip of run 27: copy A banks on top, copy B below, event FIFO at the east end of the central channel](runs/route.png)

**Release 1.7** is the chip of run 27: the RTL frozen at commit 2fe7d90,
laid out with the flow of 4e3aab0 (`runs/size.rst`) and judged by `make
signoff RECORD=1 NUM_CORES=12 JOBS=12` in a fresh clone of f71e49f with
the same build folder (04:03 to 05:39). It meets the size targets that
release 1.6 missed: one adder per region sum now serves all eight regions
through an AND-OR read mux, in place of one adder per sum and region, so
synthesis gives 28,866 logic cells (93% of 31,000; release 1.6 had 34,261),
the placed core stands at 52.00% (52.65%), and the routed database holds
803,708 um2 of standard cells (861,134), below the 850,070 of the target.
The sums are meant to equal release 1.6's modulo 2^40: the region miter
(`scripts/region_miter.sh`) compares the unit with release 1.6's in every
cycle of random frames and found no difference, and the bench, its cases
and the six long runs pass as before; the equality is not proved. `scripts/size_targets.py` holds the three
size figures; on run 25's netlist and databases it fails on all three.
Run 27's synthesis, floorplan and placement are those of run 26 (a fresh
clone of 2fe7d90 from an empty build folder), whose tree stage placed
1,299 balance buffers and which was stopped in global routing; the stages
from the tree on were run again with the flow of 4e3aab0 on a copy of its
build folder. The sign-off command printed

    SIGNOFF PASS nardoo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the own checks `12 passed, 0 failed`. The release bars (`signoff run
--release`) were not run on run 27, and release 1.7 is not tagged.

**Release 1.6** is the chip of run 25 (RTL 16d3567, flow a1dbc59, sign-off
at 3597ceb), which mended the loss of fine texture under the rated drift
(`runs/background_grid.rst`): the background is written from each pixel's
nearest tap, stepped by It >>> alpha, so the stored copy moves by whole
pixels and is never resampled, and the core keeps the copy's grid phase.
Its flow mended the pad ring of run 24's GDS, which broke the kit's rules
TV2.a and TV2.b at the six core VDD pads and TM2.bR between the core rings
(`runs/ring_drc.rst`). Sign-off printed SIGNOFF PASS, but release 1.6
missed the size targets (34,261 logic cells, 861,134 um2). It is not
tagged.

**Release 1.5** (tag `v1.5`, commit 849d908) is the chip of closing run
23 (layout of d36603f, sign-off at 9d1bd4b), with Ix and Iy centred on the
tap and the banks holding rows r mod 4 (`runs/gradients.rst`). Sign-off
printed SIGNOFF OPEN, because the locked testbench and cases then held
release 1.4's offsets. Its datapath still resampled the background every
frame and lost fine texture at large alpha (`runs/background_grid.rst`), and
it missed the area target (855,856 um2).

**Release 1.4** (tag `v1.4`, commit e9db56f) is the chip of closing run 22
at commit d958a0b, which mended four faults at the ports of release 1.3
(`runs/ports.rst`). `make signoff` from an empty build folder and `signoff
run signoff/nardoo.toml --release` each printed SIGNOFF PASS
(`runs/signoff.rst`, "Runs 21 and 22" and "Release 1.4"), with 42.03 mW,
207 balance buffers, 209 ECO hold cells and 832,312 um2 of standard cells.

**Release 1.3** (tag `v1.3`, commit 92b29f5) is the chip of closing run
20 at commit 2feee62, with clock gates on the MBIST collars and on the SRAM
wrappers' write and read capture registers (RTL freeze 2fcf516), and an ECO
whose second round routes its changed nets inside their own guides. `make
signoff` from an empty build folder and `signoff run signoff/nardoo.toml
--release` each printed SIGNOFF PASS (`runs/signoff.rst`, "Runs 19 and 20"
and "Release 1.3"), with 42.89 mW, 528 balance buffers and 235 ECO hold
cells.

**Release 1.2** (tag `v1.2`, commit 612b306) is the chip of closing run
15 at commit dc9cd88, with an MBIST collar at each macro and the write data and lane
registers in each SRAM wrapper (`runs/bist.rst`). The release commit
differs from dc9cd88 only in documents and records. In a fresh clone of
dc9cd88, with its build folder empty at the start, `make signoff RECORD=1
NUM_CORES=12 JOBS=12` (08:15 to 10:17, 2 h 2 min) printed

    SIGNOFF PASS nardoo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    9 passed, 0 failed

(`runs/signoff.rst`, "Runs 12 to 15"). In run 15's clone,
moved to 612b306 with run 15's build folder, `signoff run signoff/nardoo.toml --release -j 12` (12:13 to 13:02,
49 min) printed

    SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as run 15 (`runs/signoff.rst`, "Release 1.2").

**Release 1.1** is commit 237e260 (tag `v1.1`), the chip with the channel
clock trunk that closing runs 9 and 10 built: `make signoff` and
`signoff run signoff/nardoo.toml --release` each printed SIGNOFF PASS
(`runs/signoff.rst`, "Release 1.1"). Its worst setup path was the MBIST
data bit through a repair chain of 55 buffers (+0.271 ns); the comparison
with release 1.2 is in `runs/bist.rst`, "Before and after".

**Release 1.0** is commit 21f5904 (tag `v1.0`), with the tree tool's own
clock tree from a root buffer at the `clk` pad. The flow of later commits
builds only the channel trunk; `git checkout v1.0` and `make signoff`
rebuild release 1.0.

## Releases

Tags do not travel with every copy of the repository, so each release is
named here by its commit. `git checkout COMMIT` and then `make signoff`
from an empty build folder rebuild it, and `signoff run
signoff/nardoo.toml --release` judges it under the release bars.

| release | commit | what it is |
|---|---|---|
| 1.0 | 21f5904 | the tree tool's own clock tree from a root buffer at the `clk` pad |
| 1.1 | 237e260 | the channel clock trunk |
| 1.2 | 612b306 | MBIST collars, write registers in each SRAM wrapper |
| 1.3 | 92b29f5 | clock gates on the collars and wrapper registers, ECO round 2 inside its guides |
| 1.4 | e9db56f | four faults at the ports mended in the RTL |
| 1.5 | 849d908 | Ix and Iy centred on the tap, banks of rows r mod 4; SIGNOFF OPEN on the locked cases |
| 1.6 (not tagged) | run 25: RTL 16d3567, flow a1dbc59, sign-off at 3597ceb | nearest-tap write with a grid phase, parity banking again, the pad ring mended; SIGNOFF PASS, size targets missed |
| 1.7 (not tagged) | run 27: RTL 2fe7d90, flow 4e3aab0, sign-off at f71e49f | one adder per region sum for all regions; size targets met; SIGNOFF PASS, release bars not run |

A copy without the tags gets them back with

    git tag v1.0 21f5904
    git tag v1.1 237e260
    git tag v1.2 612b306
    git tag v1.3 92b29f5
    git tag v1.4 e9db56f
    git tag v1.5 849d908

## RTL freeze

The RTL is frozen at commit 2fe7d90. Its motion estimator adds each
pixel's products into its region's sums with one adder per sum for all
regions, selected by the one-hot load enables through an AND-OR read mux
(`doc/spec.rst`, "Sums and reject flags"; `runs/size.rst`). The freeze
before it was commit 16d3567, which writes the background from each
pixel's nearest tap and keeps the grid phase, so the stored copy is never
resampled, moves a clamped tap's cell outward onto taps extrapolated one
pixel past the edge, and writes from b once when an offset of whole pixels
would hold the phase off the grid (`runs/background_grid.rst`, review rows
E1 to E9), and which returned to release 1.4's banking by row and column
parity and its 2x2 gradients. Before that came commit d36603f (release 1.5),
which made Ix and Iy central differences (`runs/gradients.rst`). The freeze
before that was commit 7f39657, which mends four faults at the ports
of release 1.3 (`runs/ports.rst`): the bus pins reach the receive FIFO's
words and clock gates directly, so each sample and frame end is written on
the `pix_clk` edge that takes it; the MBIST fail flags and addresses have
no reset and only a new run clears them; SOLVE_CYCLES loads only at a frame
end with a solve; and a format error counts only in a frame with
CONTROL.enable = 1. The freeze before it was commit 2fcf516, which put clock
gates on each MBIST
collar (open while `bist_active` is set), on each background wrapper's write
data and lane registers (open when the macro is written in the next cycle)
and on each wrapper's read capture register (open in the cycle after a read
by either port), each with its test enable on `scan_en` and with every
macro clock left free-running (`doc/spec.rst`, "Clock gating", review rows
G1 to G13). The reason for that change was the power report
of release 1.2: 54.09 mW on the workload against 48.68 mW at release 1.1,
with 21.1 mW in the clock network and about a thousand registers clocked in
every cycle though idle (`runs/power.rst`). The freeze before it was
commit 16f0f73, which wrote the engine's next A_BIST_EN
as a signal of its own so that Icarus elaborates the engine (the logic of
commit adaf851, the first freeze of that change). Release 1.1's worst setup
path was the MBIST data bit, which one register sent to 640 macro pins
through a repair chain of 55 buffers (+0.271 ns), and the write lane enables
reached 128 mask pins through a chain of 22. That commit gives each macro a
collar with copies of the MBIST engine's macro controls and its own read
check, and registers the write data and lane enables in each SRAM wrapper,
with the same cycles at every port (`doc/spec.rst`, "BIST distribution",
review rows B1 to B9). The freeze before that was commit 6bcba86 (row M1 of
`doc/design_review.rst`). The outline stays as it was fixed at the first
freeze (commit 38364ff): die 4,120 x 3,491 um (14,382,920 um2) around a core
of 3,399.84 x 2,770.74 um (9,420,073 um2).

## Targets and results

Figures come from run 27 (`runs/signoff.rst`, "Run 27": sign-off's
`report.json` and log at f71e49f on the layout of 4e3aab0, RTL 2fe7d90, and
the own checks of that run), and the drift figures from `model/findings.py`
on the model, which this change did not touch.

| target | specification | result | from |
|---|---|---|---|
| frame rate at R = 128 | at least 1,000 frames/s | 1,459 frames/s (the bus at its minimum gaps) | bench `+test=workload`, run 27 |
| solve time after frame end | at most 1,200 cycles | 205 cycles | bench `+test=workload`, run 27 |
| full MBIST run | under 50,000 cycles | 20,705 cycles (RTL bench); MBIST PASS on the routed netlist (`scripts/mbist_sim.py`) | bench `+test=mbist`; `scripts/mbist_sim.py` on run 27's netlist |
| size | about 31,000 cells; `scripts/size_targets.py`: 27,900 to 34,100 logic cells | 28,866 logic cells at N_REGIONS = 8 (93.1%); release 1.6 had 34,261 and release 1.4 32,945 | `scripts/size_targets.py` and sign-off `size`, run 27 |
| utilization | 52% over the core, macros included; `scripts/size_targets.py`: at most 52.5% placed | 52.00% at placement (release 1.6: 52.65%); 53.47% with the routed database's cells | `scripts/size_targets.py`, sign-off `report.json`, run 27 |
| setup, every mode and corner, 5% OCV | 88 MHz, 0.35 ns uncertainty | met: +0.212 ns at worst (slow corner, func, bist and tap: a region sum's loop from `load[5]`); +1.030 ns in shift and capture | sign-off `slack`, run 27 |
| MBIST paths | at least 2.5 ns of setup slack, no repair chain over 8 stages | +4.935 ns engine to collars, +7.762 ns collars to BIST pins, +6.459 ns read data to the collar checks, +6.183 ns to the fail flags; deepest BIST chain 7 stages | `scripts/bist_slack.py`, `scripts/net_spans.py`, run 27 |
| hold, every mode and corner | 0.05 ns uncertainty | met: +0.065 ns at worst (fast corner, func, tap, shift and capture); +0.135 ns at the typical corner, +0.227 ns at the slow one | sign-off `slack`, run 27 |
| clock insertion and skew | at most 3.5 ns and 0.6 ns | 3.010 ns and 0.488 ns; macro clock pins 2.606 to 2.684 ns | `scripts/clock_check.py` on the routed, extracted database, run 27 |
| port registers, clock slew | sign-off `clocks` | 43 of 43 | sign-off `clocks`, run 27 |
| slew and capacitance | Liberty and SDC limits | no pin over, every mode and corner (46 of 46) | sign-off `electrical`, run 27 |
| static IR drop | 1.6% at the workload's power | 0.30% (3.59 mV), fed at the pads | sign-off `ir`, run 27 |
| routing, LVS | no open, no short | routing passes (5 of 5, 0 violations); LVS passes (25 of 25) | sign-off `routing` and `lvs`, run 27 |
| DRC and density | no marker | main, front-end, well and density decks pass (3 of 3) | sign-off `drc`, run 27 |
| DRC of the pad ring and core ring | no marker of the kit's main and extra decks; TM2.bR by its text | met: no fault in the four strips (331 markers at their cut lines and 10,799 of the kit's cells' own set apart), none of the sealring table on the whole die, no TM2.bR by its text | `scripts/ring_drc.py` in run 27's own checks |
| antennas | the kit's rule | sign-off `antenna` passes; the stricter deck (`make antenna_strict`, the kit's deck without its diode test) marks 2 places, at ratios 200.8 and 201.8 (open, below) | sign-off `antenna`, run 27; `make antenna_strict` |
| equivalence, RTL to netlist | sign-off `rtl`, `equiv` | both pass (6 of 6 each) | sign-off, run 27 |
| region sums against release 1.6 | the same sums, kept flags and solves in every cycle | MITERS PASS: 4 seeds of 12 frames; fails with the product's sign extension dropped | `scripts/region_miter.sh` (CI) |
| netlist simulations | sign-off `gatesim`; own scan, MBIST and four-state runs | 24 of 24 on the synthesized and final netlists; SCAN PASS (8 chains of 717 to 718 flops), MBIST PASS (20,555 cycles on the routed netlist, 11 injected faults found), FOURSTATE PASS | sign-off and own checks, run 27 |
| bench coverage | 90% of lines and branches | 98.2% of lines and 95.5% of branches | sign-off `coverage`, run 27 |
| mutants | 85% of all, 70% in control | 86.7% of all and 80% in control | sign-off `mutants`, run 27 |
| power, since release 1.3 | at most 50.0 mW on the workload, typical corner | 45.60 mW (clock network 16.62, registers 12.06, SRAM macros 7.22, pads 7.03); release 1.6 had 44.25 | sign-off `power`, run 27 |
| clock and hold cells, since release 1.3 | at most 700 balance buffers, 350 ECO hold cells | 458 balance buffers; 215 ECO hold cells (211 delay cells at pins, 4 of the resizer) | tree stage and ECO logs, run 27 |
| standard-cell area, since release 1.3 | below 850,070 um2 | met: 803,708 um2, 14,430 of them antenna cells (release 1.6: 861,134; release 1.4: 832,312) | `scripts/size_targets.py` and sign-off `report.json`, run 27 |
| hand-off views | each view against the database | VIEW CHECK PASS (0 failures; model values within 0.0 ps of the database) | `make view_check`, run 27 |
| drift tracking, 0.25 px per frame | residual below 1/32 px | missed in 2 of 768 study runs over 200 frames: fine texture at R = 32, alpha 7, +y and -y, one solved 1/32 px step at frame 121 (worst 2/32 px), back on target at frame 123, no event. Coarse texture and R = 128: no miss. No run raises events from frame 4 on. With 30 counts of noise on a weak texture the offset leaves the target in all 16 runs of `noisy_drift` (worst 15/32 px) | `model/findings.py`, `drift_study` and `noisy_drift` |
| fine texture under the rated drift (long runs) | o = v = (8, 0) and no event | met in all six: `fine_held_a6` and `fine_held_a7` (OFFSET_X written in every frame, 64 frames, R = 128), `fine_r32` (64 frames), `fine_r128` (32 frames), `texture_a4` and `texture_a6` (48 frames); each fails on release 1.5's RTL | `scripts/long_runs.sh`, run 27 |
| solve gain on fine texture | below the offset loop's limit of about 4/3 | 0.94 along the drift, 0.94 to 1.00 across it | `model/findings.py`, `solve_gain` |

## What is closed and what is open

Closed, each with its record in `runs/`:

- the size targets (`runs/size.rst`): release 1.6's 34,261 logic cells,
  52.65% placed utilization and 861,134 um2 of standard cells. The motion
  estimator's forty region adders are five (RTL 2fe7d90), and run 27 gives
  28,866 logic cells (93.1% of 31,000), 52.00% placed and 803,708 um2.
  `scripts/size_targets.py` (CI with the netlist and placement, sign-off
  with the final database too) failed on run 25's files on all three
  figures and passed on run 27's;
- the region sums of the shared adders: `scripts/region_miter.sh` compares
  the unit with 16d3567's in every cycle of random frames (4 seeds of 12
  frames pass; with the product's sign extension dropped it fails), and the
  bench, the cases and the six long runs pass as on release 1.6;
- release 1.7's sign-off: SIGNOFF PASS in run 27 (layout of 4e3aab0 on run
  26's placement, sign-off at f71e49f), with setup +0.212 ns, hold
  +0.065 ns, clock insertion 3.010 ns and skew 0.488 ns, 45.60 mW on the
  workload, IR 0.30%, 458 balance buffers, 215 ECO hold cells, routing,
  LVS, DRC and antennas, both netlist simulations (24 of 24), coverage
  98.2% and 95.5%, mutants 86.7% and 80%, and in the own checks the six
  long runs, scan, MBIST and four-state on the routed netlist;
- the tree stage's feed on a collar gate (`runs/clock.rst`, "Run 26"): on
  run 26's placement a late subtree's feed hung on the FIFO collar gate's
  own output, and the balance step placed 1,299 buffers; from 4e3aab0 the
  climb stops at a moved gate's buffer, and run 27 placed 458;
- bank 6's `lane_q[3]` stuck at 1, a mutant of every draw since release
  1.3: the bench's `load` run now sends short lines in enabled frames and
  flashes the positions they leave unwritten (`runs/mutants.rst`, "Shared
  region adders (2fe7d90)");
- the hand-off views of run 27's database: VIEW CHECK PASS
  (`runs/views.rst`, "Run 27"), and the pin list and scan description
  regenerated from it (`make docs`);
- CI: `.ci/run` in a fresh clone of 4e3aab0 with an empty HOME printed
  `22 passed, 0 failed` (02:47 to 03:06, beside run 27's layout), and in a
  fresh clone of d365d07 (run 27's records, regenerated pin list and scan
  description) `22 passed, 0 failed` (05:43 to 06:00); later commits change
  only the README and `runs/`;
- the pad ring of run 24's GDS (`runs/ring_drc.rst`): TV2.a and TV2.b at the
  six core VDD pads, where the pad straps' TopVia2 cuts fell on the pads'
  own cuts, and TM2.bR between the VDD and VSS rings, 3 um apart on
  TopMetal2. The flow of a1dbc59 puts the rings 5 um apart, keeps each strap
  5 um from the other net and places no cut over a pad's own pin on the
  strap's layer. `scripts/ring_drc.py` (the kit's main and extra decks on
  strips of the pad ring, TM2.bR by its text, Seal.n on the whole die)
  failed on the floorplan of 1d31f64 with TV2.a, TV2.b and TM2.bR at the
  places found, and on run 25's GDS it passed with no fault;
- release 1.6's sign-off: SIGNOFF PASS in run 25 (layout of a1dbc59 from an
  empty build folder, sign-off at 3597ceb), with hold met in every mode and
  corner (+0.080 ns at the fast corner); the hold miss of run 24 at the
  event FIFO's `A_DIN[59]` is gone in that layout, and its two rows are out
  of `signoff/pending`;
- CI: `.ci/run` in a fresh clone of 3597ceb with an empty HOME printed
  `19 passed, 0 failed` (21:05 to 21:44, beside run 25's sign-off), and
  in a fresh clone of 8345a34 (the pad-ring DRC script with its whole-die
  Seal.n) `19 passed, 0 failed` (21:44 to 22:01);
- the loss of fine texture under the rated drift (`runs/background_grid.rst`,
  review rows E1 to E3): each pixel writes its nearest tap stepped by
  It >>> alpha, and the core keeps the copy's grid phase (RTL 16d3567). The
  scenes that release 1.5 failed are the long runs `fine_held_a6`,
  `fine_held_a7` (R = 128, OFFSET_X written in every frame, 64 frames),
  `fine_r32` (64 frames) and `fine_r128` (32 frames), beside `texture_a4`
  and `texture_a6`. On 16d3567 each holds o = v = (8, 0) with no event; on
  release 1.5's RTL each fails, at frame 1 on the model's offsets, and the
  target check itself fails in `texture_a6`, `fine_r32` and `fine_r128`;
- `drift_study` over 200 frames: no run raises events from frame 4 on and
  none ends rejected; 2 of 768 runs take one 1/32 px step (listed below);
  the solve's gain on fine texture is 0.94 to 1.00 (`solve_gain`);
- the banking by row and column parity, with the four taps of every
  position from four macros in one cycle (review row E4, `finding_3`);
- review rows E5, E7 and E8: a resampling frame when a whole-pixel offset
  would hold the phase (`standing_phase` fails without it), the clamped
  pixel's write n + It, and the outward edge cell, whose nearest tap rounds
  ties upward on both sides (16d3567);
- the testbench and every case's expected results are the project's own
  again; `tests/mended.patch` and `scripts/mended_bench.sh` are gone, and
  CI compares the cases with what `model/gen_cases.py` writes;
- the tree stage on run 24's placement: an MBIST collar's gate goes to its
  register nearest their centre with a sixteen-drive buffer (da1aa74,
  `runs/clock.rst`, "Run 24"); the balance step went from 2,403 buffers to
  458 at the tree stage;
- CI: `.ci/run` in a fresh clone of 52b8978 with an empty HOME printed
  `18 passed, 0 failed` (21:50 to 22:25, beside run 24's layout);
- the sign-off verdict of release 1.4: SIGNOFF PASS in closing run 22 at
  commit d958a0b from an empty build folder in a fresh clone, with the own
  checks 9 of 9 (`runs/signoff.rst`, "Runs 21 and 22"), and SIGNOFF PASS
  under the release bars at e9db56f (tag `v1.4`, `runs/signoff.rst`,
  "Release 1.4");
- the four faults at the ports of release 1.3 (`runs/ports.rst`), each
  mended in the RTL (7f39657) and each with a test that fails on release
  1.3's RTL and passes on 7f39657: `pix_clk_stop_run` (bench run `mbist`),
  the captures at `rst_n` in the MBIST bench, `solve_result_frames` and
  `discarded_format_errors` (bench run `load`);
- the slowest TCK at which MBIST_STATUS reads a true result, stated in
  `doc/bist.rst` ("Pin timing") and in the fail flags' crossing reason in
  `signoff/nardoo.toml` (`runs/ports.rst`, "MBIST_STATUS at slow TCK");
  read from the RTL and not simulated; no RTL, test or layout changed;
- release 1.4's figures in run 22: 42.03 mW on the workload (at most
  50.0), 207 balance buffers (at most 700), 209 ECO hold cells (at most
  350), 832,312 um2 of standard cells (below 850,070), clock insertion
  3.043 ns and skew 0.539 ns, setup +0.636 ns in func, bist and tap at the
  slow corner, hold +0.092 ns at the fast corner in every mode, BIST paths
  +3.915 ns or more with no chain over 8 stages, eight scan chains of 706
  to 707 flops, the MBIST run on the routed netlist, IR 0.25%; the power
  split is in `runs/power.rst`, "Release 1.4: run 22";
- the build at other thread counts: trial run 21 (eight threads) and run
  22 (twelve) built the same inputs into the same final database (equal
  md5 sums of `6_final.odb`, `6_final.v` and `5_route.odb`), so run 22's
  hold margin does not hang on the thread count between these two;
- the sign-off verdict of release 1.3: SIGNOFF PASS in closing run 20 at
  commit 2feee62 and under the release bars at 92b29f5 (tag `v1.3`,
  `runs/signoff.rst`, "Runs 19 and 20" and "Release 1.3"), with 42.89 mW,
  528 balance buffers and 235 ECO hold cells;
- the ECO's hold cells: round 2 routes its changed nets and the trunk-rule
  nets inside the guides of round 1's route (commit 2feee62, trial `t9`
  in `runs/eco.rst`), so that its 0.10 ns register margin holds (hold moved
  0.015 ns in `t9`; before, the whole-chip global route of round 2 moved
  a tap stage by 0.07 ns and forced 0.15 ns, 565 cells in run 18 and 570
  in run 19);
- the clock pin slew of run 18 (159 ps at a collar register): the ECO
  splits a leaf net whose driver has no larger size (commit f3fea48),
  and runs 19 and 20 passed `clocks`;
- the stricter antenna deck on run 22's GDS: 0 markers
  (`runs/antenna.rst`, "Run 22"), as on runs 18 and 20;
- the sign-off verdict of release 1.2: SIGNOFF PASS in closing run 15 at
  commit dc9cd88 from an empty build folder, with the own checks 9 of 9
  (`runs/bist.rst`, "Run 15"), and SIGNOFF PASS under the release bars at
  612b306 (tag `v1.2`); before it, SIGNOFF PASS in runs 9 and 10
  and at releases 1.0 and 1.1;
- the MBIST distribution as designed (`doc/spec.rst`, "BIST
  distribution", review rows B1 to B9): a collar at each macro holding
  copies of the engine's macro controls and checking its own reads, the
  collars' data fan-out built before placement repair, and the write data
  and lane registers in each SRAM wrapper. Every BIST path has +4.019 ns
  or more at the slow corner (floor 2.5 ns) and no BIST net carries a
  chain of more than 6 stages, against +0.271 ns and 55 stages at release
  1.1 (`runs/bist.rst`, "Before and after"); the other long nets
  (`scan_en`, `test_mode`, the resets, the configuration registers) are
  surveyed there with the reason each needs no structure;
- the clock tree as designed (`doc/clock_trunk.rst`, review rows T1 to T9):
  the trunk from the `clk` pad along the channel, its taps, the strip tap,
  the gate buffers and, from a12c7d1, a repeater for each clock pin more
  than 500 um from its leaf driver (7 for 10 pins in run 15; 300 um since
  fe01cbc, 20 for 32 pins in runs 18 and 20); 3.059 ns and 0.500 ns on
  run 23's final extracted database (3.043 and 0.539 ns in run 22), within
  3.5 ns and 0.6 ns;
  macro clocks stay off nets below a clock gate (`FLW-1081`, since 39ec211);
- setup and hold in every mode and corner: +0.552 ns and +0.081 ns in
  run 23 (+0.636 ns and +0.092 ns in run 22, release 1.4). The
  ECO's hold delay cells go on the missing endpoints' own pins, with 0.2 ns
  of margin at SRAM pins (`flow/eco_pin_hold.tcl`, `runs/eco.rst`);
- slew and capacitance (`runs/electrical.rst`), the RTL comparison
  (`runs/synthesis.rst`), routing, LVS and parasitics;
- DRC with the density deck (three decks pass);
- the hand-off views' check on run 22's database (`runs/views.rst`, "Run
  22"); the pin list and scan description are regenerated from run 23's
  database (`make docs`);
- the single-corner reading of -1.29 ns at `spi_miso` was traced to a
  script outside the repository that read the SDC without
  `::clock_tree_built`; sign-off's +1.34 ns is right, no constraint
  changed, and `doc/integration.rst` says to set the flag
  (`runs/bist.rst`);
- the `CLOCK_TRUNK=0` branch is gone from the flow; release 1.0's tree is
  built from its tag;
- `scripts/bist_slack.py` (commit 178ba53) expects no collar path in
  `func`, where the collar gates are held shut, and no longer counts a
  collar's clock gate as a register; it passed on run 18's database
  (+4.168 ns or more in `bist` and `tap`) and failed when `func` was given
  `bist`'s case analysis;
- CI: `.ci/run` in a fresh clone of release 1.3's commit 92b29f5 with an
  empty HOME printed `16 passed, 0 failed` (06:03 to 06:20, beside the
  release run), as it did at 94a5e8c, at cca3ad6 beside run 16 and at
  dc9cd88 beside run 15; in a fresh clone of release 1.4's commit e9db56f
  with an empty HOME it printed `16 passed, 0 failed` (00:23 to 00:40,
  beside the release run), and in a fresh clone of 15209f4 (documents and
  a crossing's reason changed since) `16 passed, 0 failed` (02:29 to
  02:43); sign-off's `crossings` check passed with the new reason on run
  22's database (`signoff run --only crossings`).

Open:

- release 1.7 is not judged under the release bars (`signoff run
  --release` was not run on run 27) and is not tagged; neither is release
  1.6;
- a hold miss like run 24's (-0.012 ns at one macro data pin) can come back
  in another layout: the ECO's hold step that left it was not traced, and
  no ECO step adds a delay cell at a pin that the step leaves;
- the region loop is now the worst setup path (+0.212 ns at the slow
  corner: 2.4 ns of load-enable fan-out and a 40-bit add that ABC maps as a
  ripple); no faster adder was kept, since ABC remapped the one written in
  the RTL (`runs/size.rst`, "Placement");
- the stricter antenna deck (`scripts/antenna_strict.sh`, the kit's deck
  without its diode test, 63 min) gave 24 markers on run 27's GDS, at 2
  places (`scripts/antenna_trace.py`): pin SCD of
  `u_core.u_mbist/fail_addr[21]` on the scan net from `fail_addr[20]`
  (ratio 201.83, 447 um of Metal2) and pin B2 of `u_core.u_bg_store/_3333_`
  behind the repair buffer `place16659` (ratio 200.80, 336 um of Metal2),
  each against the deck's 200. The kit's own rule, which sign-off's
  `antenna` applies, passes both; runs 18, 20 and 22 had no marker. No
  ECO was made for them (`runs/antenna.rst`, "Run 27");
- the region miter compares simulations of random frames; the shared
  adders' sums are not proved equal to release 1.6's;
- power rose from 44.25 mW (run 25) to 45.60 mW with the smaller design,
  within the 50.0 mW limit. `scripts/power_split.py` puts the rise in the
  ECO's clock buffers (207 cells, 1.06 mW; 58 and 0.24 mW in run 25) and in
  the motion estimator's registers (4.27 mW; 3.37 mW), `runs/size.rst`;
  the causes were not traced further;
- sensor noise (review row E6, `noisy_drift` in `signoff/pending`): with 30
  counts rms on a weak texture the offset leaves (8, 0) by more than 1/32 px
  in 2 to 45 of 56 frames in each of 16 runs, worst 15/32 px;
- review row E9: a diagonal drift over texture with periods down to 4 px at
  R = 16 leaves the target by up to 29/32 px; not covered by a check;
- the drift target in `drift_study` (`signoff/pending`): 2 of 768 runs at
  R = 32, alpha 7, one step of 1/32 px each;
- a flash on a clamped pixel stays in the background, since the tap keeps it
  and each frame takes off 2^-alpha of the difference: 9,718 (16-bit) above
  the scene 18 frames later in `clamped_event`, with the offsets unmoved;
- review row D3: a frame start inside an enabled frame, after the FIFO has
  lost a frame end, lets up to eight pixels of the lost frame into region 0
  of the new frame; not mended and not tested;
- the bench's twelve runs took 44 to 66 s on a loaded machine, against the
  40 s that sign-off asks for; the six long runs (34 to 124 s each) run
  outside them, in CI and `make signoff`;
- not run on run 27: the release bars (`signoff run --release`);
- the endpoints under exceptions were not traced to each exception;
- the kit's extra DRC rules are left out of sign-off's die-wide DRC
  (`[decks] extra_rules = false`, as at a release of over 10,000 cells);
  `scripts/ring_drc.py` runs them on the pad-ring strips only, and the
  core's interior is not checked against them;
- `scripts/ring_drc.py` sets apart the markers that the kit's cells give
  alone at the same place (10,799 on run 27's GDS) and those within 1.5 um
  of its strips' cut lines (331); a fault of the design's own shapes that
  fell on one of those places would not be seen there;
- the kit's own TM2.bR (a separation of TopMetal2 from its own wide parts)
  gave no marker on two 10 um lines 3 um apart, on the chip and on the
  self-test's die (KLayout 0.30.8); `scripts/ring_drc.py` checks the rule's
  text beside it, on TopMetal2 only. Sign-off takes the kit's pads and
  macros as black boxes, so a fault inside a pad's layout reaches no check
  but `scripts/ring_drc.py`'s strips.

## Building and testing

The tools are those of this machine: the `signoff` command (the project's
sign-off, configured in `signoff/nardoo.toml`), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog,
SymbiYosys, KLayout with its Python module (`$PYTHON_EXE`), NumPy and the
IHP SG13G2 kit in `$PDK_ROOT`.

The test command is

    make ci

which runs sign-off's source groups (lock, design, bench, coverage, mutants),
the cases that `model/gen_cases.py` writes compared with `tests/cases`, the
model's checks, the event-link proof, the four-state reset check on the
RTL, the documents, the region miter and its self-test
(`scripts/region_miter.sh`, also with `--bad`), the self-test of the pad-ring DRC script
(`scripts/ring_drc_selftest.py`), the flow through global placement with its gate, the
size checks (`scripts/size_check.py`, `scripts/size_targets.py` on the netlist and the
placement, sign-off's `size`), the floorplan check, `signoff run --early` on the placed database,
and the six long runs of the testbench (`scripts/long_runs.sh`, started
first and judged last). It prints `N passed, N failed`.

`make antenna_strict` runs the kit's antenna deck without its diode test on
the final GDS (101 minutes on run 6's, 54 on run 9's). `make signoff` rebuilds the chip from the sources to the filled GDS (synthesis,
floorplan, placement, clock tree, routing, the ECO and the GDS, each stage
stamped by the content of its inputs) and runs `signoff run
signoff/nardoo.toml` with every group, then the own checks on the final
routed netlist and database: scan shift through every chain, MBIST with and
without injected macro faults, four-state reset, clock, utilization and
size, the size targets on the netlist, the placement and the final database
(`scripts/size_targets.py`, from 2fe7d90), from commit 4b5b2b5 the MBIST paths' slack and repair chains, the
long runs, and from bf4d588 the pad-ring DRC (`scripts/ring_drc.py`, also
`make ring_drc`), which took 47 minutes on run 25's GDS at three threads
(8345a34). Run 23's sign-off and own checks took 59 min at twelve
threads after a 75 min layout. Run 15 took 2 h 2 min at twelve threads: 1 h 13 min from an empty folder to the GDS, then 46 min of sign-off and 3 of own checks. `make handoff` writes the
hand-off views to `build/flow/handoff`, `make view_check` compares them with
the database, and `make docs` regenerates the pin list and the scan
description from the final database. Stage targets: `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, `eco_final`,
`gds`, `clock_check`, `route_image`.

Own checks beside sign-off: `bash scripts/long_runs.sh [FOLDER]` (the
cases `texture_a4`, `texture_a6`, `fine_held_a6`, `fine_held_a7`, `fine_r32`
and `fine_r128`, each as `+test=long +case=NAME`, built with Verilator and
the kit's own simulation models), `python3 model/findings.py`,
`python3 scripts/fourstate_sim.py rtl|NETLIST`,
`python3 scripts/mbist_sim.py rtl|NETLIST`, `scripts/scan_shift_sim.py`,
`scripts/clock_check.py`, `scripts/size_check.py`,
`scripts/floorplan_check.py`, `scripts/pin_list.py`, `scripts/scan_report.py`,
`scripts/view_check.py`, `scripts/worst_paths.py` (the worst path of
each mode from sign-off's timing reports, `runs/worst_paths.rst`),
`scripts/bist_slack.py` (the MBIST engine, collar and fail-flag paths
against 2.5 ns of setup slack in func, bist and tap) and
`scripts/net_spans.py` (buffer chain depth and sink span of every
broadcast; fails on a BIST chain over eight stages),
`scripts/size_targets.py --netlist N --placed P --final F` (logic cells
31,000 +/- 10%, placed utilization at most 52.5%, routed standard-cell area
below 850,070 um2; `make size_targets` for the first two),
`bash scripts/region_miter.sh [FOLDER] [--bad]` (the motion estimator
against 16d3567's in every cycle of random frames),
`scripts/ring_drc.py GDS FOLDER` (the kit's main and extra DRC decks on
four strips of the pad ring and core ring, each against a reference of the
kit's cells alone, the sealring table on the whole die and TM2.bR by its
text; `runs/ring_drc.rst`) and `scripts/gds_picture.py` (a picture of a
GDS window's top metals, such as `runs/pad_straps.png`).
`signoff run signoff/nardoo.toml -D variant=NAME --only ...` judges a trial
flow variant of the build folder.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table, pin list, scan and BIST descriptions |
| `rtl/` | SystemVerilog, one module per file; top `nardoo_chip` |
| `tb/` | the top-level testbench |
| `model/` | Python reference model, case generator, finding checks |
| `tests/` | the bench cases (samples and settings of the eleven locked ones are in the lock), own simulation benches |
| `constraints/` | SDC by clock, interface and mode; the event-link proof |
| `flow/` | OpenROAD-flow-scripts settings and hooks, fill scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | own checks, generators and CI |
| `runs/` | run records and pictures |
