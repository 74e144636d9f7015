# Nardoo-BGC

Nardoo-BGC is the moving-background compensation chip of a spaceborne
lightning imager. Each of sixteen chips takes one 256 x 128 segment of the
camera at 1,000 frames per second, shifts its stored background by the
line-of-sight offset, flags the pixels that rise above a background-scaled
threshold as lightning events, writes back the updated background and
estimates the next frame's offset from the same pixels. It is built flat in
IHP SG13G2 at 88 MHz: about 32,000 logic cells, ten SRAM macros (two
ping-pong copies of four 2048x64 banks, and a 1,024-event FIFO in two
512x64 macros), a 74-pad ring, full scan and a March C- MBIST behind an
IEEE 1149.1 TAP.

![Routed chip: copy A banks on top, copy B below, event FIFO at the east end of the central channel](runs/route.png)

**Release 1.0** is commit 21f5904 (tag `v1.0`). From a fresh clone of that
commit, `make signoff` and then `signoff run signoff/nardoo.toml --release`
each printed

    SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks on the final routed netlist and database (scan shift
through every chain, MBIST with and without injected macro faults,
four-state reset, clock, utilization, size) passed, 7 of 7
(`runs/signoff.rst`, "Release 1.0"). The layout is run 6's, which
`make signoff` built from an empty build folder with the same stage
inputs; the release run kept every stage. The figures below come from run
6 and the release run, which agree.

## RTL freeze

The RTL is frozen at commit 6bcba86, which made its last planned change:
a clamped pixel writes the pixel as its background even when it is an
event, a whole-pixel tap on an odd row or column takes the cell below, and
`frame_ctrl` asserts that the solved error never reaches -512 (see row M1
of `doc/design_review.rst`). Later commits changed the testbench, the flow,
the documents and the records, not the RTL. The outline stays as it was
fixed at the first freeze (commit 38364ff): die 4,120 x 3,491 um
(14,382,920 um2) around a core of 3,399.84 x 2,770.74 um (9,420,073 um2).

## Targets and results

Figures come from run 6 (`runs/signoff.rst`, commit 6e1ba71), the release
run at 21f5904 on run 6's layout, and trial t1, whose layout is run 6's
(the same DEF and netlist); where a row names t1, run 6 printed the same
group's pass without the figure in its log, or the own check was run on
t1's database.

| target | specification | result | from |
|---|---|---|---|
| frame rate at R = 128 | at least 1,000 frames/s | 1,459 frames/s (the bus at its minimum gaps) | bench `+test=workload`, t1 |
| solve time after frame end | at most 1,200 cycles | 205 cycles | bench `+test=workload`, t1 |
| full MBIST run | under 50,000 cycles | 20,705 cycles (RTL bench); 20,555 on the routed netlist from Update-DR to the scan that reads done, with every macro's flag and first failing address right under 11 injected faults | bench `+test=mbist`; `scripts/mbist_sim.py` on t1's netlist |
| size | about 31,000 cells | 32,200 logic cells at N_REGIONS = 8 (104%) | sign-off `size`, t1 |
| utilization | 52% over the core, macros included | 52.2% placed (`scripts/floorplan_check.py`, run 5's placement, which run 6 rebuilt unchanged); 53.4% after the ECO | sign-off figure, t1 |
| setup, every mode and corner, 5% OCV | 88 MHz, 0.35 ns uncertainty | met: +0.409 ns at worst (slow corner, func, bist and tap modes) | sign-off `slack`, t1 and run 6 |
| hold, every mode and corner | 0.05 ns uncertainty | met: +0.045 ns at worst (fast corner) | sign-off `slack`, t1 and run 6 |
| clock insertion and skew | at most 3.5 ns and 0.6 ns | 3.355 ns and 0.470 ns | `scripts/clock_check.py` on the routed, extracted database, release run (and t1) |
| port registers, clock slew | sign-off `clocks` | 43 of 43 | sign-off `clocks`, t1 and run 6 |
| slew and capacitance | Liberty and SDC limits | no pin over, every mode and corner (46 of 46) | sign-off `electrical`, t1 and run 6 |
| static IR drop | 1.6% at the workload's power | 0.28% on VDD and 0.28% on VSS, fed at the pads; 49.6 mW on the workload at the typical corner | sign-off `ir` and `power`, t1 |
| routing, LVS | no open, no short | routing passes (5 of 5); LVS passes (25 of 25) | sign-off `routing` and `lvs`, t1 |
| DRC and density | no marker | main, front-end, well and density decks pass (3 of 3); the kit's bond-pad Pad.fR markers inside the pad cells are not counted by sign-off | sign-off `drc`, t1 |
| antennas | the kit's rule | sign-off `antenna` passes; the stricter deck for macro and pad pins finds two gates inside SRAM macros, at cumulative ratios of 205.4 and 226.5 against 200 (up to 220 may stand) | sign-off `antenna`, release run; `scripts/antenna_strict.sh` on run 6's GDS (`runs/antenna.rst`) |
| equivalence, RTL to netlist | sign-off `rtl`, `equiv` | both pass (6 of 6 each) | sign-off, t1 |
| netlist simulations | sign-off `gatesim`; own scan, MBIST and four-state runs | 24 of 24; SCAN PASS (8 chains of 666 flops), MBIST PASS, FOURSTATE PASS | sign-off `gatesim`, own checks, t1 |
| bench coverage | 90% of lines and branches | 98.4% of lines and 95.4% of branches | sign-off `coverage`, t1 |
| mutants | 85% of all, 70% in control | 90% (27 of 30) and 90% (18 of 20) at release 1.0; 95% (19 of 20) in control with the bench of commit 2c728f5, survivors in `runs/mutants.rst` | sign-off `mutants`, release run; `--only mutants` at 2c728f5 |
| hand-off views | each view against the database | VIEW CHECK PASS (0 failures, 13 notes) | `make view_check`, run 6 (`runs/views.rst`) |
| drift tracking, 0.25 px per frame | residual below 1/32 px | missed in 20 of 192 study runs at R = 32 (worst 6/32 px at alpha 7), none at R = 128 | `model/findings.py`, `drift_study` |

## What is closed and what is open

Closed, each with its record in `runs/`:

- the sign-off verdict: SIGNOFF PASS in run 6, and in `make signoff` and
  `signoff run --release` at release 1.0 (`runs/signoff.rst`);
- hold, slew and capacitance (`runs/eco.rst`, `runs/electrical.rst`): the
  ECO takes the base route's antenna diodes off their nets through its
  repairs (its `repair_design` had counted them toward the fanout limit of
  8 and split long nets with single-drive buffers), and a second ECO round
  repairs pins and hold on the first round's own extraction, with 0.1 ns
  of hold margin, rerouting only the nets it changed and the tree's rule
  nets;
- the RTL comparison (`runs/synthesis.rst`), the clock skew and the
  clock-pin slew (`runs/clock.rst`), routing, LVS and parasitics;
- DRC with the density deck (three decks pass);
- the hand-off views' check on run 6's database (`runs/views.rst`), and
  the pin list and scan description regenerated from it.

Open:

- the channel clock trunk (`doc/clock_trunk.rst`, review rows T1 to T5) is
  not in release 1.0, whose tree is the tool's, mended at the tree stage
  and by the ECO's clock step on the routed parasitics. From commit
  "Closing run 7 set-up" on, `CLOCK_TRUNK=1` is the flow's default (0
  builds the release tree). Its trial `trunk4`, on run 6's placement
  through the ECO, reads 3.180 ns and 0.417 ns on the final database, but
  only after the ECO's clock step raised 357 leaf nets (74 on run 6's
  tree), so the tree stage does not yet meet its aims and the clock round
  stays. On `trunk4`, sign-off's `clocks` failed on 10 clock pins at up to
  226.6 ps against 150 ps, behind an ECO balance buffer whose loads span
  the bottom macro row; both balance steps now split a leaf net's early
  pins into groups of at most 8 pins within 150 um (`flow/clock_groups.tcl`).
  The tree stage now builds the trunk's taps, the strip tap and the gate
  buffers (commits 6c2de88 and 401a47d): trial `trunk11` reads 2.897 ns
  and 0.527 ns on its routed database before any ECO, so with
  `CLOCK_TRUNK=1` the ECO leaves its clock steps out (commit eaccd1d).
  Closing run 7 (commit 8148ccd) ended unfinished in its ECO when its
  machine was shut down. Closing run 8 (commit eaccd1d, empty folder)
  printed `SIGNOFF FAIL nardoo (not signed off): 24 passed; failed: grid,
  ir, lvs, slack`; its clock script read 2.865 ns and 0.536 ns on the
  final database, and drc, routing, electrical, clocks and the own scan,
  MBIST and four-state runs passed. grid, ir and lvs failed because the
  trunk's root buffer sat where no row and no rail is; the trunk buffers
  now go on rows (trial t9, tree stage only: supplies connected, 3.465 ns
  and 0.450 ns). slack failed at -0.240 ns on the MBIST data broadcast,
  behind a 0.71 ns hold cell that ECO round 2 put at its root while its
  own two-corner timing still read +0.52 ns; that is not fixed
  (`runs/signoff.rst`, "Run 8");
- the stricter antenna deck finds one gate above the ratio that may stand:
  226.5 at an address pin of the FIFO macro `u_mem1`, from 70 inside the
  macro and about 150 um of Metal3 at the top (`runs/antenna.rst`). The
  flow now puts a diode beside each SRAM input pin whose net spans 60 um or
  more (1,978 pins on run 6's tree database) before global routing
  (`flow/macro_diodes.tcl`); the deck has not yet run on a GDS with them;
- the drift target at R = 32 (`drift_study`, `drift_long_run` in
  `signoff/pending`, rows of the project's own that sign-off does not
  read);
- four mutants survive the bench, each traced to a reset or a faulty macro
  that no port of sign-off's bench shows (`runs/mutants.rst`);
- the kit's extra DRC rules are left out (`[decks] extra_rules = false`,
  as at a release of over 10,000 cells).

After release 1.0, commits 7426460 and d2d53ec added the trunk behind
`CLOCK_TRUNK`, the review rows and `clock_check.py --guides`, and commit
2c728f5 a bench check of the MBIST run length. With `CLOCK_TRUNK=0` the flow builds the
release tree, but its tree stage's inputs changed, so `make` at those
commits rebuilds from the tree stage; that rebuild has not been run. The
full sign-off has not run on the new bench check; its `record` figure for
control mutants moves from 90% to 95%, so the next full run records its
figures again. CI (`make ci`) passed in a fresh clone of commit d2d53ec
with an empty HOME: 16 passed, 0 failed, in 2,096 s, niced beside a flow
run, so that time is not CI's own. Later commits changed only documents
and records; the documents that CI reads were checked again with its
docutils command, not by a whole CI run.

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
the final GDS (101 minutes on run 6's). `make signoff` rebuilds the chip from the sources to the filled GDS (synthesis,
floorplan, placement, clock tree, routing, the ECO and the GDS, each stage
stamped by the content of its inputs) and runs `signoff run
signoff/nardoo.toml` with every group, then the own checks on the final
routed netlist and database: scan shift through every chain, MBIST with and
without injected macro faults, four-state reset, clock, utilization and
size. Run 6 took 5 h 19 min at eight threads, with other runs sharing the
cores: 3 h 53 min from an empty folder to the GDS, then sign-off and the
own checks. `make signoff CLOCK_TRUNK=0` builds the tree of release 1.0
instead of the channel trunk. `make handoff` writes the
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
`scripts/view_check.py` and `scripts/worst_paths.py` (the worst path of
each mode from sign-off's timing reports, `runs/worst_paths.rst`).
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
