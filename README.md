# Nardoo-BGC

Nardoo-BGC is the moving-background compensation chip of a spaceborne
lightning imager. Each of sixteen chips takes one 256 x 128 segment of the
camera at 1,000 frames per second, shifts its stored background by the
line-of-sight offset, flags the pixels that rise above a background-scaled
threshold as lightning events, writes back the updated background and
estimates the next frame's offset from the same pixels. It is built flat in
IHP SG13G2 at 88 MHz: about 33,000 logic cells, ten SRAM macros (two
ping-pong copies of four 2048x64 banks, and a 1,024-event FIFO in two
512x64 macros), a 74-pad ring, full scan and a March C- MBIST behind an
IEEE 1149.1 TAP.

![Routed chip of run 22: copy A banks on top, copy B below, event FIFO at the east end of the central channel](runs/route.png)

**Release 1.4** (tag `v1.4`, commit e9db56f) is the chip of closing run
22 at commit d958a0b. It mends four faults that a user of
release 1.3 could meet at the pins (`runs/ports.rst`): the pixel receiver
writes each sample and frame end into its FIFO on the `pix_clk` edge that
takes it, so `pix_clk` may stop after any edge; the MBIST fail flags and
addresses have no reset, so MBIST_STATUS reads the whole result or all
zeros around `rst_n`; SOLVE_CYCLES changes only at a solve; and a frame
discarded with CONTROL.enable = 0 raises no format error. Each has a bench
test that fails on release 1.3's RTL and passes now. In a fresh clone of
d958a0b, with its build folder empty at the start, `make signoff RECORD=1
NUM_CORES=12 JOBS=12` (21:49 to 00:17, 2 h 28 min) printed

    SIGNOFF PASS nardoo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    9 passed, 0 failed

(`runs/signoff.rst`, "Runs 21 and 22"). Run 22 draws 42.03 mW on the
workload at the typical corner (42.89 mW at release 1.3), with 207 balance
buffers from the tree stage (528), 209 ECO hold cells (235), 832,312 um2 of
standard cells (834,404), clock insertion 3.043 ns and skew 0.539 ns, setup
+0.636 ns and hold +0.092 ns. Trial run 21 built the same inputs at eight
threads and gave the same final database. The release commit differs
from d958a0b only in documents and records. In run 22's clone, moved to
e9db56f with run 22's build folder, `signoff run signoff/nardoo.toml
--release -j 12` (00:23 to 01:17, 54 min) printed

    SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as run 22 (`runs/signoff.rst`, "Release 1.4"). The
table below is run 22's.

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

A copy without the tags gets them back with

    git tag v1.0 21f5904
    git tag v1.1 237e260
    git tag v1.2 612b306
    git tag v1.3 92b29f5
    git tag v1.4 e9db56f

## RTL freeze

The RTL is frozen at commit 7f39657, which mends four faults at the ports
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

Figures come from closing run 22 (`runs/signoff.rst`, "Runs 21 and 22",
commit d958a0b: sign-off's `report.json`, its log and the own checks of
that run), unless a row names another run.

| target | specification | result | from |
|---|---|---|---|
| frame rate at R = 128 | at least 1,000 frames/s | 1,459 frames/s (the bus at its minimum gaps) | bench `+test=workload`, run 22 |
| solve time after frame end | at most 1,200 cycles | 205 cycles | bench `+test=workload`, run 22 |
| full MBIST run | under 50,000 cycles | 20,705 cycles (RTL bench); 20,554 to 20,555 on the routed netlist from Update-DR to the scan that reads done, with every macro's flag and first failing address right under 11 injected faults, and the whole result or all zeros in captures at `rst_n` | bench `+test=mbist`; `scripts/mbist_sim.py` on run 22's netlist |
| size | about 31,000 cells | 32,945 logic cells at N_REGIONS = 8 (106%) | sign-off `size` and `scripts/size_check.py`, run 22 |
| utilization | 52% over the core, macros included | 52.4% placed; 53.8% with the routed database's cells (sign-off `report.json`) | `scripts/floorplan_check.py` and sign-off, run 22 |
| setup, every mode and corner, 5% OCV | 88 MHz, 0.35 ns uncertainty | met: +0.636 ns at worst (slow corner, func, bist and tap modes: region 0's `rejected` into the solver's `shift_y[1]`); +1.219 ns in shift and capture | sign-off `slack`, run 22 |
| MBIST paths | at least 2.5 ns of setup slack, no repair chain over 8 stages | +3.915 ns engine to collars, +8.914 ns collars to pins, +7.034 ns and +6.602 ns from read data to the fail flags; deepest BIST chain 8 stages | `scripts/bist_slack.py`, `scripts/net_spans.py`, run 22 |
| hold, every mode and corner | 0.05 ns uncertainty | met: +0.092 ns at worst (fast corner, every mode: `u_bg_store/side_b[27]` into `side_c[27]`) | sign-off `slack`, run 22 |
| clock insertion and skew | at most 3.5 ns and 0.6 ns | 3.043 ns and 0.539 ns; macro clock pins 2.613 to 2.738 ns | `scripts/clock_check.py` on the routed, extracted database, run 22 |
| port registers, clock slew | sign-off `clocks` | 43 of 43 | sign-off `clocks`, run 22 |
| slew and capacitance | Liberty and SDC limits | no pin over, every mode and corner (46 of 46) | sign-off `electrical`, run 22 |
| static IR drop | 1.6% at the workload's power | 0.25% (2.99 mV), fed at the pads; 42.03 mW on the workload at the typical corner | sign-off `ir` and `power`, run 22 |
| routing, LVS | no open, no short | routing passes (5 of 5, 0 violations); LVS passes (25 of 25) | sign-off `routing` and `lvs`, run 22 |
| DRC and density | no marker | main, front-end, well and density decks pass (3 of 3); the kit's bond-pad Pad.fR markers inside the pad cells (1,018) are not counted by sign-off | sign-off `drc`, run 22 |
| antennas | the kit's rule | sign-off `antenna` passes; the stricter deck for macro and pad pins finds 0 markers (`runs/antenna.rst`, "Run 22") | sign-off `antenna`, run 22; `scripts/antenna_strict.sh` on run 22's GDS |
| equivalence, RTL to netlist | sign-off `rtl`, `equiv` | both pass (6 of 6 each) | sign-off, run 22 |
| netlist simulations | sign-off `gatesim`; own scan, MBIST and four-state runs | 24 of 24; SCAN PASS (8 chains of 706 to 707 flops), MBIST PASS, FOURSTATE PASS | sign-off `gatesim`, own checks, run 22 |
| bench coverage | 90% of lines and branches | 98.4% of lines and 95.5% of branches | sign-off `coverage`, run 22 |
| mutants | 85% of all, 70% in control | 86.7% and 80%; survivors in `runs/mutants.rst` | sign-off `mutants`, run 22 |
| power, since release 1.3 | at most 50.0 mW on the workload, typical corner | 42.03 mW (clock network 14.50, registers 10.82, SRAM macros 7.22, pads 7.03) | sign-off `power` and `scripts/power_split.py`, run 22 (`runs/power.rst`) |
| clock and hold cells, since release 1.3 | at most 700 balance buffers, 350 ECO hold cells | 207 balance buffers; 209 ECO hold cells (199 `eco_hold_`, 10 of the resizer) | tree stage and ECO logs, run 22 |
| standard-cell area, since release 1.3 | below 850,070 um2 | 832,312 um2 | sign-off `report.json`, run 22 |
| hand-off views | each view against the database | VIEW CHECK PASS (0 failures, 13 notes) on run 22's database (`runs/views.rst`, "Run 22") | `make view_check`, run 22 |
| drift tracking, 0.25 px per frame | residual below 1/32 px | missed in 20 of 192 study runs at R = 32 (worst 6/32 px at alpha 7), none at R = 128 | `model/findings.py`, `drift_study` |

## What is closed and what is open

Closed, each with its record in `runs/`:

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
  fe01cbc, 20 for 32 pins in runs 18 and 20); 3.043 ns and 0.539 ns on
  run 22's final extracted database (3.084 and 0.535 ns in run 20), within
  3.5 ns and 0.6 ns;
  macro clocks stay off nets below a clock gate (`FLW-1081`, since 39ec211);
- setup and hold in every mode and corner: +0.636 ns and +0.092 ns in
  run 22 (+0.638 ns and +0.094 ns in run 20, release 1.3). The
  ECO's hold delay cells go on the missing endpoints' own pins, with 0.2 ns
  of margin at SRAM pins (`flow/eco_pin_hold.tcl`, `runs/eco.rst`);
- slew and capacitance (`runs/electrical.rst`), the RTL comparison
  (`runs/synthesis.rst`), routing, LVS and parasitics;
- DRC with the density deck (three decks pass);
- the hand-off views' check on run 22's database (`runs/views.rst`, "Run
  22"), and the pin list and scan description regenerated from it;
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

- the stricter antenna deck found no marker on the GDS of runs 18, 20 and
  22 (`runs/antenna.rst`), so `scripts/antenna_trace.py`'s reading of output
  pins (for run 16's marker inside a flip-flop) has not met a real report;
  run 16's 66 markers were not traced and its GDS is gone;
- the bench takes 37.9 s for its twelve runs on a quiet machine and 44 to
  47 s while layout runs share it, against the 40 s that sign-off asks
  for (`runs/ports.rst`, "Bench time");
- the endpoints under exceptions fell from 5,832 to 5,310 with the RTL
  (`runs/signoff.rst`, "Runs 21 and 22"); the count was not traced to each
  exception;
- the mutants of the release 1.3 and 1.4 RTL: 86.7% and 80% caught (runs
  16 to 22, limits 85% and 70%, the same survivors); the survivors are
  listed in `runs/mutants.rst`, and survivor 12 (bank 6's lane 3 write
  enable stuck at 1) is not worked out and has no test;
- the drift target at R = 32 (`drift_study`, `drift_long_run` in
  `signoff/pending`, rows of the project's own that sign-off does not
  read), so `signoff/pending` is not empty;
- mutants on the release 1.2 RTL: 86.7% and 90% caught (limits 85% and
  70%), with survivors traced in `runs/mutants.rst`, four of them MBIST
  faults that the own fault-injection bench catches;
- release 1.2's tree stage raised pins towards a latest sink that its own
  first round moved (1,389 buffers in run 15); the fixed window top of
  commit 8b5db6b left 161 in run 16, 528 in runs 18 to 20 and 207 in runs
  21 and 22; the spread between runs follows the placement and was not
  worked further;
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
the model's checks, the event-link proof, the four-state reset check on the
RTL, the documents, the flow through global placement with its gate, the size
and floorplan checks, and `signoff run --early` on the placed database. It
prints `N passed, N failed`.

`make antenna_strict` runs the kit's antenna deck without its diode test on
the final GDS (101 minutes on run 6's, 54 on run 9's). `make signoff` rebuilds the chip from the sources to the filled GDS (synthesis,
floorplan, placement, clock tree, routing, the ECO and the GDS, each stage
stamped by the content of its inputs) and runs `signoff run
signoff/nardoo.toml` with every group, then the own checks on the final
routed netlist and database: scan shift through every chain, MBIST with and
without injected macro faults, four-state reset, clock, utilization and
size, and from commit 4b5b2b5 the MBIST paths' slack and repair chains. Run 15 took 2 h 2 min at twelve threads: 1 h 13 min from an empty folder to the GDS, then 46 min of sign-off and 3 of own checks. `make handoff` writes the
hand-off views to `build/flow/handoff`, `make view_check` compares them with
the database, and `make docs` regenerates the pin list and the scan
description from the final database. Stage targets: `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, `eco_final`,
`gds`, `clock_check`, `route_image`.

Own checks beside sign-off: `python3 model/findings.py`,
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
| `tests/` | generated bench cases, own simulation benches |
| `constraints/` | SDC by clock, interface and mode; the event-link proof |
| `flow/` | OpenROAD-flow-scripts settings and hooks, fill scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | own checks, generators and CI |
| `runs/` | run records and pictures |
