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

![Routed chip of run 9: copy A banks on top, copy B below, event FIFO at the east end of the central channel](runs/route.png)

**Release 1.1** is commit 237e260 (tag `v1.1`), the chip with the channel
clock trunk that closing runs 9 and 10 built. In a fresh clone of that
commit, with run 10's build folder, in which every stage printed that its
inputs were unchanged, `make signoff` (46.6 min) and then
`signoff run signoff/nardoo.toml --release` (45.5 min) each printed

    SIGNOFF PASS nardoo: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks on the final routed netlist and database passed, 7 of 7
(`runs/signoff.rst`, "Release 1.1"). The table below is that run's, whose
figures equal run 9's.

**Release 1.0** is commit 21f5904 (tag `v1.0`), with the tree tool's own
clock tree from a root buffer at the `clk` pad. The flow of later commits
builds only the channel trunk; `git checkout v1.0` and `make signoff`
rebuild release 1.0.

**After release 1.1.** Commit 16f0f73 freezes the RTL for release 1.2: an
MBIST collar at each macro and the write data and lane registers in each
SRAM wrapper (`runs/bist.rst`). Release 1.2 has not been made, and the head
is not signed off. Two closing runs from an empty build folder failed
sign-off:

- run 12 (4b5b2b5) on clock pin slew alone, 155.17 ps against 150 ps at
  the typical corner on five MBIST fail-address registers at the end of a
  1.46 mm leaf net; its BIST paths had +4.29 ns or more and its worst setup
  path in the clk modes +0.554 ns;
- run 13 (805153d) on both equivalence groups, the netlist simulations
  and the workload's power and IR runs, because the tree stage hung bank
  6's clock below the solver's clock gate, and on hold (-0.026 ns at bank
  3's `A_ADDR[4]`, not traced); it was stopped before `lvs` and `drc`
  ended. Commit 39ec211 keeps macro clocks off gated nets, which only a
  tree-stage run has checked.

The table below is release 1.1's. The comparison with run 12 is in
`runs/bist.rst`, "Before and after".

## RTL freeze

The RTL is frozen at commit 16f0f73, which wrote the engine's next A_BIST_EN
as a signal of its own so that Icarus elaborates the engine (the logic of
commit adaf851, the first freeze of this change). Release 1.1's worst setup
path was the MBIST data bit, which one register sent to 640 macro pins
through a repair chain of 55 buffers (+0.271 ns), and the write lane enables
reached 128 mask pins through a chain of 22. That commit gives each macro a
collar with copies of the MBIST engine's macro controls and its own read
check, and registers the write data and lane enables in each SRAM wrapper,
with the same cycles at every port (`doc/spec.rst`, "BIST distribution",
review rows B1 to B9). The freeze before it was commit 6bcba86 (row M1 of
`doc/design_review.rst`). The outline stays as it was fixed at the first
freeze (commit 38364ff): die 4,120 x 3,491 um (14,382,920 um2) around a core
of 3,399.84 x 2,770.74 um (9,420,073 um2).

## Targets and results

Figures come from closing run 9 (`runs/signoff.rst`, commit 0f76d43: sign-off's
`report.json`, its log and the own checks of that run), which the release
1.1 run at 237e260 repeated, unless a row names another run.

| target | specification | result | from |
|---|---|---|---|
| frame rate at R = 128 | at least 1,000 frames/s | 1,459 frames/s (the bus at its minimum gaps) | bench `+test=workload`, run 9 |
| solve time after frame end | at most 1,200 cycles | 205 cycles | bench `+test=workload`, run 9 |
| full MBIST run | under 50,000 cycles | 20,705 cycles (RTL bench); 20,554 to 20,555 on the routed netlist from Update-DR to the scan that reads done, with every macro's flag and first failing address right under 11 injected faults | bench `+test=mbist`; `scripts/mbist_sim.py` on run 9's netlist |
| size | about 31,000 cells | 32,200 logic cells at N_REGIONS = 8 (104%) | sign-off `size`, run 9 |
| utilization | 52% over the core, macros included | 52.2% placed (`scripts/floorplan_check.py`); 53.5% after the ECO | own check and sign-off figure, run 9 |
| setup, every mode and corner, 5% OCV | 88 MHz, 0.35 ns uncertainty | met: +0.271 ns at worst (slow corner, func, bist and tap modes: the MBIST data broadcast into bank 0); +1.416 ns in shift and capture | sign-off `slack`, run 9 |
| hold, every mode and corner | 0.05 ns uncertainty | met: +0.050 ns at worst (fast corner) | sign-off `slack`, run 9 |
| clock insertion and skew | at most 3.5 ns and 0.6 ns | 2.914 ns and 0.526 ns; macro clock pins 2.460 to 2.716 ns | `scripts/clock_check.py` on the routed, extracted database, run 9 |
| port registers, clock slew | sign-off `clocks` | 43 of 43 | sign-off `clocks`, run 9 |
| slew and capacitance | Liberty and SDC limits | no pin over, every mode and corner (46 of 46) | sign-off `electrical`, run 9 |
| static IR drop | 1.6% at the workload's power | 0.28% (3.3 mV), fed at the pads; 48.7 mW on the workload at the typical corner | sign-off `ir` and `power`, run 9 |
| routing, LVS | no open, no short | routing passes (5 of 5, 0 router violations); LVS passes (25 of 25) | sign-off `routing` and `lvs`, run 9 |
| DRC and density | no marker | main, front-end, well and density decks pass (3 of 3); the kit's bond-pad Pad.fR markers inside the pad cells are not counted by sign-off | sign-off `drc`, run 9 |
| antennas | the kit's rule | sign-off `antenna` passes; the stricter deck for macro and pad pins finds no marker (0 in 31 rule categories) on the final GDS | sign-off `antenna`, run 9; `scripts/antenna_strict.sh` on run 9's GDS (`runs/antenna.rst`) |
| equivalence, RTL to netlist | sign-off `rtl`, `equiv` | both pass (6 of 6 each) | sign-off, run 9 |
| netlist simulations | sign-off `gatesim`; own scan, MBIST and four-state runs | 24 of 24; SCAN PASS (8 chains of 666 flops), MBIST PASS, FOURSTATE PASS | sign-off `gatesim`, own checks, run 9 |
| bench coverage | 90% of lines and branches | 98.4% of lines and 95.4% of branches | sign-off `coverage`, run 9 |
| mutants | 85% of all, 70% in control | 90% (27 of 30) and 95% (19 of 20); survivors in `runs/mutants.rst` | sign-off `mutants`, run 9 |
| hand-off views | each view against the database | VIEW CHECK PASS (0 failures, 13 notes) | `make view_check` on run 10's database, which equals run 9's (`runs/views.rst`) |
| drift tracking, 0.25 px per frame | residual below 1/32 px | missed in 20 of 192 study runs at R = 32 (worst 6/32 px at alpha 7), none at R = 128 | `model/findings.py`, `drift_study` |

## What is closed and what is open

Closed, each with its record in `runs/`:

- the sign-off verdict with the channel clock trunk: SIGNOFF PASS in
  closing run 9 at commit 0f76d43 from an empty build folder, with the own
  checks 7 of 7 (`runs/signoff.rst`, "Run 9"), and again in run 10 from a
  fresh clone of that commit with the same layout ("Run 10"); before it, SIGNOFF PASS in
  run 6 and at release 1.0 with the tool's tree;
- the clock tree as designed (`doc/clock_trunk.rst`, review rows T1 to T9):
  the trunk from the `clk` pad along the channel, its taps, the strip tap
  and the gate buffers are built at the tree stage, and the ECO has no clock
  step; 2.914 ns and 0.526 ns on the final extracted database (run 9),
  within the limits of 3.5 ns and 0.6 ns. On the tree database the clock
  script reads 3.465 ns and 0.450 ns on the placement estimate, so the
  tree stage's insertion aim of 3.2 ns is met only once routed (review row
  T2 gives the estimate's bias on the trunk's wires), and the routed skew
  of 0.526 ns is over the stage's aim of 0.45 ns, though within the limit.
  The root
  buffer stands on a row with its rails (FLW-1116), which closed run 8's
  grid, ir and lvs failures;
- setup and hold in every mode and corner: +0.271 ns and +0.050 ns. The
  ECO's hold delay cells go on the missing endpoints' own pins
  (`flow/eco_pin_hold.tcl`, `runs/eco.rst`), which closed run 8's -0.240 ns
  on the MBIST data broadcast;
- slew and capacitance (`runs/electrical.rst`), the RTL comparison
  (`runs/synthesis.rst`), routing, LVS and parasitics;
- DRC with the density deck (three decks pass);
- the hand-off views' check on run 10's database (`runs/views.rst`), and
  the pin list and scan description regenerated from it;
- antennas: sign-off's check, and the kit's stricter deck for macro and
  pad pins with 0 markers on run 9's final GDS (`runs/antenna.rst`).
- release 1.1: `make signoff` and `signoff run --release` on 237e260, both
  SIGNOFF PASS (`runs/signoff.rst`, "Release 1.1"), tag `v1.1`;
- the `CLOCK_TRUNK=0` branch is gone from the flow; release 1.0's tree is
  built from its tag;
- the single-corner reading of -1.29 ns at `spi_miso` was traced to a
  script outside the repository that read the SDC without
  `::clock_tree_built`; sign-off's +1.34 ns is right, no constraint
  changed, and `doc/integration.rst` says to set the flag
  (`runs/bist.rst`);
- CI: `.ci/run` in a fresh clone of commit 0a079eb with an empty HOME
  printed `16 passed, 0 failed` (04:49 to 05:02, with a flow trial sharing
  the machine); later commits changed the README and records only.

Open:

- the drift target at R = 32 (`drift_study`, `drift_long_run` in
  `signoff/pending`, rows of the project's own that sign-off does not
  read), so `signoff/pending` is not empty;
- four mutants survive the bench, each traced to a reset or a faulty macro
  that no port of sign-off's bench shows (`runs/mutants.rst`);
- at release 1.1 the MBIST data bit reaches the ten macros through a chain
  of 55 buffers that placement repair built (about 11.2 ns of data path); it
  is the worst setup path in every clk mode, at +0.271 ns
  (`runs/worst_paths.rst`). The RTL freeze at 16f0f73 replaces it with a
  collar at each macro (BIST paths at +4.29 ns or more, deepest BIST chain
  5 stages in run 12), but no closing run of the head has passed sign-off,
  so release 1.2 is not made (`runs/bist.rst`, runs 12 and 13);
- the tree stage bounds no leaf net's length (run 12's 1.46 mm net to the
  strip's southwest corner broke the clock pin slew), and its balance
  raises pins towards a latest sink that its own first round moves (1,107
  to 1,709 buffers against 569 at release 1.1, with 5.2% more cell area and
  53.4 mW against 48.7 mW in run 12);
- run 13's hold miss of -0.026 ns at bank 3's `A_ADDR[4]` at the fast
  corner (one ECO delay cell short) is not traced;
- the mutants on the release 1.2 RTL: 86.7% and 90% caught, with four
  MBIST survivors that the own fault-injection bench catches
  (`runs/mutants.rst`);
- the kit's extra DRC rules are left out (`[decks] extra_rules = false`,
  as at a release of over 10,000 cells);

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
size, and from commit 4b5b2b5 the MBIST paths' slack and repair chains. Run 9 took 2 h 5 min at twelve threads: 1 h 14 min from an empty
folder to the GDS, then 44 min of sign-off and 7 of own checks. `make handoff` writes the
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
