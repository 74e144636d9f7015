# Nardoo-BGC

Nardoo-BGC is the moving-background compensation chip of a spaceborne
lightning imager. Each of sixteen chips takes one 256 x 128 segment of the
camera at 1,000 frames per second, shifts its stored background by the
line-of-sight offset, flags the pixels that rise above a background-scaled
threshold as lightning events, writes back the updated background and
estimates the next frame's offset from the same pixels. It is built flat in
IHP SG13G2 at 88 MHz: about 35,000 logic cells, ten SRAM macros (two
ping-pong copies of four 2048x64 banks, and a 1,024-event FIFO in two
512x64 macros), a 74-pad ring, full scan and a March C- MBIST behind an
IEEE 1149.1 TAP.

![Routed chip of run 23: copy A banks on top, copy B below, event FIFO at the east end of the central channel](runs/route.png)

**Release 1.5** (tag `v1.5`, commit 849d908) is the chip of closing run 23, laid out at
commit d36603f and judged by sign-off at 9d1bd4b. It mends the swing of the offset
loop across the drift on scenes with fine texture (`runs/gradients.rst`).
Ix and Iy are now central differences of the shifted background, centred on
the tap at every offset, and the banks hold rows r mod 4, so the four rows
y0 - 1 to y0 + 2 of a tap come from the four macros of the read copy in one
cycle. On a scene with a 12 px wave at R = 128 the chip holds o = v = (8, 0)
from frame 2 to 47 at ALPHA 4, and at ALPHA 6 to frame 37, then leaves it
for two frames ((10, 0) and (7, 0)) without an event. Release 1.4 lost lock
on that scene from frame 9, with thousands of events a frame.

The testbench and its cases are locked and hold release 1.4's expected
offsets, so sign-off's own bench cannot judge the mended datapath. Run 23's
`make signoff RECORD=1 NUM_CORES=12 JOBS=12` (06:33 to 07:32, on the layout
that `make gds` built from an empty build folder, 04:49 to 06:03) printed

    SIGNOFF OPEN nardoo (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record
    9 passed, 1 failed

Every open item stands in `signoff/pending`: four bench runs stop at frame
1 or 3 on release 1.4's offsets, in the bench and in both netlist
simulations, and coverage, mutants, power, IR and the bench goals need
those runs. `scripts/mended_bench.sh` runs the same testbench, patched with
the texture run, on cases that the mended model writes. The failed own
check was that script, whose goals check lacked the die area. With
placement added (d84348d), on run 23's build folder, sign-off's bench,
coverage, placement, power, ir, gatesim, mutants and goals checks passed in
the script's copy of the project, and it printed

    MENDED BENCH LISTED MISS: twelve runs: sign-off's design,bench,coverage,mutants,gatesim,power,ir,placement,goals pass; texture run off target at texture_a6:38,39; (signoff/pending)

(`runs/signoff.rst`, "Run 23"). The table below is run 23's. Release 1.5
misses the standard-cell area target by 5,786 um2 (855,856 um2 against
850,070). Only SIGNOFF PASS is signed off, so release 1.5 is not.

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

A copy without the tags gets them back with

    git tag v1.0 21f5904
    git tag v1.1 237e260
    git tag v1.2 612b306
    git tag v1.3 92b29f5
    git tag v1.4 e9db56f
    git tag v1.5 849d908

## RTL freeze

The RTL is frozen at commit 16d3567. It writes the background from each
pixel's nearest tap and keeps the grid phase, so the stored copy is never
resampled, moves a clamped tap's cell outward onto taps extrapolated one
pixel past the edge, and writes from b once when an offset of whole pixels
would hold the phase off the grid (`runs/background_grid.rst`, review rows
E1 to E9). It returns to release 1.4's banking by row and column parity and
its 2x2 gradients. The freeze before it was commit d36603f (release 1.5),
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

Figures come from closing run 23 (`runs/signoff.rst`, "Run 23": sign-off's
`report.json` and log at 9d1bd4b on the layout of d36603f, and the own
checks of that run). The bench, power and IR rows come from
`scripts/mended_bench.sh` in the same run's build folder at d84348d,
because sign-off's runs on the locked cases stop on release 1.4's offsets.

| target | specification | result | from |
|---|---|---|---|
| frame rate at R = 128 | at least 1,000 frames/s | 1,459 frames/s (the bus at its minimum gaps) | mended bench `+test=workload`, run 23 |
| solve time after frame end | at most 1,200 cycles | 205 cycles | mended bench `+test=workload`, run 23 |
| full MBIST run | under 50,000 cycles | 20,705 cycles (RTL bench); 20,554 to 20,555 on the routed netlist from Update-DR to the scan that reads done, with every macro's flag and first failing address right under 11 injected faults, and the whole result or all zeros in captures at `rst_n` | bench `+test=mbist`; `scripts/mbist_sim.py` on run 23's netlist |
| size | about 31,000 cells | 35,242 logic cells at N_REGIONS = 8 (114%) | sign-off `size` and `scripts/size_check.py`, run 23 |
| utilization | 52% over the core, macros included | 54.0% with the routed database's cells (sign-off `report.json`); the placement gate passes | `scripts/floorplan_check.py` and sign-off, run 23 |
| setup, every mode and corner, 5% OCV | 88 MHz, 0.35 ns uncertainty | met: +0.552 ns at worst (slow corner, func, bist and tap: `motion_est`'s `product[1][0]` into region 3's `total[1][39]`); +1.637 ns in shift and capture | sign-off `slack`, run 23 |
| MBIST paths | at least 2.5 ns of setup slack, no repair chain over 8 stages | +3.992 ns engine to collars, +7.722 ns collars to pins, +4.458 ns read data to the collar checks, +6.170 ns to the fail flags; deepest BIST chain 6 stages | `scripts/bist_slack.py`, `scripts/net_spans.py`, run 23 |
| hold, every mode and corner | 0.05 ns uncertainty | met: +0.081 ns at worst (fast corner: bank 1's `data_q[5]` into `A_DIN[37]`) | sign-off `slack`, run 23 |
| clock insertion and skew | at most 3.5 ns and 0.6 ns | 3.059 ns and 0.500 ns; macro clock pins 2.595 to 2.743 ns | `scripts/clock_check.py` on the routed, extracted database, run 23 |
| port registers, clock slew | sign-off `clocks` | 43 of 43 | sign-off `clocks`, run 23 |
| slew and capacitance | Liberty and SDC limits | no pin over, every mode and corner (46 of 46) | sign-off `electrical`, run 23 |
| static IR drop | 1.6% at the workload's power | 0.26% (3.17 mV) on VDD and 0.25% on VSS, fed at the pads | sign-off `ir` in the mended bench, run 23 |
| routing, LVS | no open, no short | routing passes (5 of 5, 0 violations); LVS passes (25 of 25) | sign-off `routing` and `lvs`, run 23 |
| DRC and density | no marker | main, front-end, well and density decks pass (3 of 3) | sign-off `drc`, run 23 |
| antennas | the kit's rule | sign-off `antenna` passes; the stricter deck was not run on run 23's GDS | sign-off `antenna`, run 23 |
| equivalence, RTL to netlist | sign-off `rtl`, `equiv` | both pass (6 of 6 each) | sign-off, run 23 |
| netlist simulations | sign-off `gatesim`; own scan, MBIST and four-state runs | 24 of 24 on the mended cases (16 of 24 on the locked ones, listed); SCAN PASS (8 chains of 706 to 707 flops), MBIST PASS, FOURSTATE PASS | mended bench and own checks, run 23 |
| bench coverage | 90% of lines and branches | 98.5% of lines and 95.6% of branches on the mended cases | sign-off `coverage` in the mended bench, run 23 |
| mutants | 85% of all, 70% in control | 86.7% and 90% on the mended cases; survivors in `runs/mutants.rst` | sign-off `mutants` in the mended bench, run 23 |
| power, since release 1.3 | at most 50.0 mW on the workload, typical corner | 43.11 mW (clock network 15.37, registers 10.80, SRAM macros 7.24, pads 7.03) | sign-off `power` in the mended bench, run 23 |
| clock and hold cells, since release 1.3 | at most 700 balance buffers, 350 ECO hold cells | 295 balance buffers; 189 ECO hold cells (177 `eco_hold_`, 12 of the resizer) | tree stage and ECO logs, run 23 |
| standard-cell area, since release 1.3 | below 850,070 um2 | **missed**: 855,856 um2 | sign-off `report.json`, run 23 |
| hand-off views | each view against the database | not run on run 23 (VIEW CHECK PASS on run 22's database) | `make view_check`, run 22 |
| drift tracking, 0.25 px per frame | residual below 1/32 px | missed. Coarse texture (four waves of 24 to 64 px): 22 of 96 study runs at R = 32 (worst 3/32 px) and 6 of 96 at R = 128 (worst 2/32 px). Fine texture (twelve waves of 12 to 60 px): 68 of 192 at R = 32 (worst 16/32 px) and 57 of 192 at R = 128 (worst 34/32 px); at alpha 6 and 7, 27 of these runs raise events from frame 4 on | `model/findings.py`, `drift_study` |
| the issue's fine-texture scene, R = 128 | o = v = (8, 0) from frame 3 | ALPHA 4: on target to frame 47. ALPHA 6: off at frames 38 and 39 ((10, 0), (7, 0)), no event | mended bench `+test=texture`, run 23 |

## What is closed and what is open

Closed, each with its record in `runs/`:

- the swing of the offset loop across the drift on fine texture
  (`runs/gradients.rst`, review row D1): Ix and Iy centred on the tap at
  every offset (RTL d36603f). The texture run (`tests/mended.patch`,
  `scripts/mended_bench.sh`) fails on release 1.4's RTL from frame 9 at
  ALPHA 6 and frame 11 at ALPHA 4, and on the mended RTL holds (8, 0) at
  ALPHA 4 and raises no event at either alpha (its two ALPHA 6 frames are
  open, below);
- the review of the change (`doc/design_review.rst`, rows D1 to D4): D2,
  the saturated and event flags taken only from pixels in the sums, is
  mended, so every unclamped pixel sets them again; D4 is a correction of
  the text; D3 stays open (below);
- release 1.5's figures in run 23, each within its limit: setup +0.552 ns
  and hold +0.081 ns in every mode and corner, clock insertion 3.059 ns
  and skew 0.500 ns, 43.11 mW on the workload (at most 50.0), IR 0.26%,
  295 balance buffers (at most 700), 189 ECO hold cells (at most 350), BIST
  paths +3.992 ns or more with no chain over 6 stages, eight scan chains of
  706 to 707 flops, the MBIST run on the routed netlist; the twelve bench
  runs on the mended model's cases pass in RTL and on both netlists, with
  98.5% and 95.6% coverage and 86.7% and 90% of the mutants caught;
- the two mutants that the mended RTL added to the survivors: 12 (the
  shifter's lowest product bit) is caught by case `edgeflag_lsb` and 96
  (the held pixel's usable flag) by case `backlog` (`runs/mutants.rst`);
- CI: `.ci/run` in a fresh clone of 5adf3aa with an empty HOME printed
  `17 passed, 0 failed` (05:41 to 05:58), with the mended bench as a step
  of its own, and in a fresh clone of 613932b (release 1.5 and its records)
  `17 passed, 0 failed` (07:53 to 08:11);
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

- release 1.5 is not signed off: SIGNOFF OPEN in run 23. The locked
  testbench and cases hold the offsets of release 1.4's datapath, so the
  bench runs `workload`, `drift`, `regions` and `border` stop on the offset
  registers, in RTL and on both netlists, and sign-off's coverage,
  mutants, power, IR and bench goals cannot run on them (`signoff/pending`).
  The mended bench runs those checks on the same testbench with
  `tests/mended.patch` and the mended model's cases; the lock would need
  that patch and those cases for sign-off to judge them. The release bars
  (`signoff run --release`) allow nothing open and were not run;
- the standard-cell area target is missed: 855,856 um2 against below
  850,070 (5,786 um2 over). Synthesis puts about 16,700 um2 more in the
  datapath than release 1.4, most in the shifter's wider products
  (`runs/gradients.rst`);
- the texture run at ALPHA 6 leaves o = v = (8, 0) at frames 38 and 39
  ((10, 0), (7, 0), no event), as the model does (`signoff/pending`, row
  `mended_bench`): linear resampling damps and delays the 12 px wave in the
  stored background, and the solve reads that as 1/32 px along the drift;
- fine texture along the drift still swings at alpha 6 and 7, from the
  same damping: the gradients come from the damped background and It from
  the sharp sample, so the solve overstates a shift in fine texture. In the
  model's twin a 12 px wave along x at ALPHA 6 loses lock from frame 11
  with thousands of events a frame (release 1.4: from frame 53), and in
  `drift_study` 27 of the 384 fine-texture runs raise events from frame 4
  on at alpha 6 and 7, 10 of them ending with every solve rejected; no run
  at alpha 5 or below does (`runs/gradients.rst`);
- the drift target in `drift_study` and `drift_long_run` (`signoff/pending`,
  figures in the table above), so `signoff/pending` has rows of the
  project's own;
- review row D3: a frame start inside an enabled frame, after the FIFO has
  lost a frame end, lets up to six pixels of the lost frame into region 0
  of the new frame (eight at release 1.4); not mended and not tested;
- the bench's time: the twelve runs took 25 s in run 23's mended bench, but
  the texture run takes about 60 s on its own (48 frames at R = 128, twice),
  against the 40 s that sign-off asks for, so it is kept out of the runs
  that coverage, mutants and gatesim repeat;
- not run on run 23: the stricter antenna deck, `scripts/power_split.py`
  and the hand-off view check (`make view_check`); the stricter deck found
  no marker on the GDS of runs 18, 20 and 22, so
  `scripts/antenna_trace.py`'s reading of output pins has not met a real
  report;
- the endpoints under exceptions (5,294 in run 23, 5,310 in run 22) were
  not traced to each exception;
- the mutants: survivor 13 of the mended bench's draw (bank 6's lane 3
  write enable stuck at 1, release 1.4's survivor 12) has no test; the
  others are listed in `runs/mutants.rst`;
- the tree stage's balance buffers follow the placement (295 in run 23,
  207 in run 22, 528 in runs 18 to 20) and were not worked further;
- the kit's extra DRC rules are left out (`[decks] extra_rules = false`,
  as at a release of over 10,000 cells).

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
RTL, the documents, the flow through global placement with its gate, the
size and floorplan checks, `signoff run --early` on the placed database,
and the six long runs of the testbench (`scripts/long_runs.sh`, started
first and judged last). It prints `N passed, N failed`.

`make antenna_strict` runs the kit's antenna deck without its diode test on
the final GDS (101 minutes on run 6's, 54 on run 9's). `make signoff` rebuilds the chip from the sources to the filled GDS (synthesis,
floorplan, placement, clock tree, routing, the ECO and the GDS, each stage
stamped by the content of its inputs) and runs `signoff run
signoff/nardoo.toml` with every group, then the own checks on the final
routed netlist and database: scan shift through every chain, MBIST with and
without injected macro faults, four-state reset, clock, utilization and
size, from commit 4b5b2b5 the MBIST paths' slack and repair chains, and
the long runs. Run 23's sign-off and own checks took 59 min at twelve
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
broadcast; fails on a BIST chain over eight stages).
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
