# Peel-FRC

Peel-FRC is the sample-shading fragment recompressor of one render backend of a GPU. It takes 2x2
quads of 8x MSAA color from shading on two 1024-bit links, keeps up to four fragment colors and a
2-bit pointer per sample for every pixel, expands a pixel to eight stored colors when four are not
enough, and moves 8x8 tiles to and from L2 over a 512-bit credit link each way. Four hardened slices
(`frc_slice`) sit 2x2 around a horizontal spine of top logic (`peel_frc`) on ASAP7 with the approved
cell view, on a 900 MHz core clock and a 100 MHz asynchronous APB clock.

![The top as built: four slices with their memories around the spine, whose cells are coloured by unit](runs/peel_frc_floorplan.png)

The picture is the top's layout of record, run top-final-4 (385.56 x 427.68 um), drawn by
`scripts/floorplan_picture.py` (`make picture`) from its final DEF: the four slices with their nine
memories each, the two tile-state banks, the spine's standard cells coloured by unit, and the port
rows along the edges.

**The slice is signed off; the top is open on the sign-off command's IR rows alone.** The slice
passes a whole sign-off run (SIGNOFF PASS, run slice-signoff-3, again on this machine with the same
figures as slice-signoff-1 and -2) and its release run (slice-release-1). The top's layout of
record is top-final-4 (commits cee914d and 286c9bc), with a spine grid that meets the top's IR
share with margin in the own check, without the route stage's coupling buffers, without the hold
padding, and with input hold cells taken out where sign-off's one-corner view does not need them.
It passes every own check, and its whole sign-off run top-signoff-3 ends SIGNOFF OPEN: 28 checks pass, and IR drop is open on its two pending rows alone. The two IR rows
stand in `tb/pending` with reasons starting 'tool:': the command draws each slice's current at its
centre line, where the figure holds the drop along the slice's own pin straps
(`runs/top_ir_grid.rst`). Release 1.0 is commit 834e111: `make signoff` from a clean checkout of it
ran to its end and gave the same layouts and figures, and the top's release run fails on those two
rows alone (see Release 1.0).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, hold at FF with 8 ps.
Figures name the run in `runs/` that made them, and the runs table there gives each run's commit;
the slice's figures are those of slice-signoff-3 (commit 286c9bc; the same figures as slice-signoff-1
and -2 on the same RTL and layout), the top's those of top-final-4 and its sign-off run top-signoff-3 (commit 286c9bc). The
release run release-1 (`make signoff` from a clean checkout of commit 834e111, `runs/release_1.rst`)
rebuilt both layouts with the same final databases and gave every figure of this table again, in
its sign-off runs and own checks. "CI" is the clean-checkout CI run named under Building and testing.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.11 ns at SS | slice +81.2 ps (sign-off); top +19.2 ps (sign-off), +38.6 ps (flow), +29.8 ps (one-corner session on the flow's extraction), flat +29.9 ps | slice-signoff-3, top-signoff-3, top-final-4 |
| Hold | at FF | slice +7.8 ps (sign-off); top +4.8 ps (sign-off), +1.4 ps (flow, two corners in one session), +5.2 ps (one-corner session); flat inside the slices +8.2 ps | slice-signoff-3, top-signoff-3, top-final-4 |
| Shift mode | setup and hold at 10 ns | both levels met in sign-off (top hold +4.1 ps at FF); top flat hold +13.6 ps at SS and +4.6 ps at FF | slice-signoff-3, top-signoff-3, top-final-4 |
| Routing, DRC, LVS | no violation | slice 0 router violations, DRC and LVS pass; top routing check passes (0 router violations in every stage), LVS passes, DRC passes on the 336 of 1,677 windows that the command draws and on 336 more in each of two runs with other seeds | slice-signoff-3, top-signoff-3, top-drc-seed2/3 |
| Throughput | at least 1,980 quads per 1,000 cycles | 2,000 on both workload patterns | CI (test=workload) |
| Depth-return bus | exactly 3 register stages | checked on every beat of every testbench run | CI |
| Update to next quad | within 4 cycles of the bank read | 3 cycles; RTL assertions and the testbench | CI |
| Port budgets, modes, crossings | export 500, L2 610, depth 445, APB 5000 ps | sign-off sdc, constrained, crossings and exceptions checks pass at both levels | slice-signoff-3, top-signoff-3 |
| Starting utilisation | 52% per slice | 51.6% (58.2% routed) | slice-signoff-1 |
| Die area | slice at most 26,000 um2, top at most 165,000 um2 (goals) | slice 25,918 um2, top 164,896 um2 (385.56 x 427.68 um) | slice-signoff-3, top-signoff-3 |
| Channels between slices | at most 12 um | 10.584 um | top-final-4 |
| Routing layers | slices M1-M5, top to M7, power M8 and M9 | sign-off routing check at both levels | slice-signoff-3, top-signoff-3 |
| Scan | full scan, chains of at most 400 | slice 24 chains, longest 282; top 30 chains, longest 388; all 126 shift in simulation | top-final-4 |
| SLVT share | at most 28% per level | slice 4.2%, top 14.3% of instances | slice-signoff-1, top-final-4 |
| Static IR drop | 2.5% (0.75% slice, 1.75% top) | slice 0.62% fed over its M5 straps, 0.65% fed only at the top's final via stacks; top own check 0.82% on VDD and 1.06% on VSS, so 1.33% and 1.72% for the block; top sign-off 0.73% and 0.96% at the spine's cells, 3.93% and 3.07% at the slices' draw points (pending, 'tool:') | slice-signoff-3, slice-ir-feeds-3, top-final-4, top-signoff-3 |
| Power at TT | -- | slice 65.8 mW (51.4 mW in the memories); 304.8 mW for the block at the top's sign-off, each slice counted at its own 65.8 mW | slice-signoff-3, top-signoff-3 |
| Cells | slice 26,000, top 14,000 (plan) | slice 32,146, top 35,559 at synthesis; 44,556 and 63,117 routed | slice-signoff-3, top-final-4 |
| Coverage | 90% of lines and branches | slice 99.5% and 98.2%, top 98.4% and 96.9% | CI, slice-signoff-3, top-signoff-3 |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 100% (95% in control by its own bench alone, which binds at a release); top 96.7% and 95% | CI, slice-signoff-3, top-signoff-3 |
| Approved view | no xp25, xp33 or xp5 XOR/XNOR cell | every routed cell of both levels is in the view | top-final-4 |
| Four-state reset | no control output unknown after reset | both levels, RTL and synthesized netlists | CI, top-final-4 |

RTL freeze is declared at commit 04fb5cc; the specification (Sizes and margins, RTL freeze) gives
each level's measured cells and cell area, and a later RTL change names the report, review finding
or failing test that asks for it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench, its reference model, the slice-level ready bench, unit and smoke benches in `tb/unit/`, and the four-state reset benches in `tb/reset/` |
| `murphi/` | the tile-protocol and slice-pipeline models (`make model`) |
| `constraints/` | one SDC per level, both modes |
| `scripts/` | the approved-view set-up script, the floorplan checks, the GDS merge, the bump plan, flat timing and clock reports, and the own checks of the routed levels in `scripts/checks/` |
| `flow/` | the layout scripts per level and stage, and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `designs/`, `signoff/` | the sign-off command's design files and configurations; `signoff/*.limits.toml` are the specification's limits |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the run table and records |

## Building and testing

The project needs the tools listed in `tools/README.rst`, and these open tools (the versions that
the runs used): the ASAP7 platform of the installed OpenROAD flow scripts, found through
`FLOW_HOME` (the flow folder, `/opt/orfs/flow` on this machine, which `.ci/run` takes when
`FLOW_HOME` is unset), OpenROAD 26Q2 and its `sta`, Verilator 5.046, Yosys 0.69, KLayout 0.30.8 with
its Python module (`PYTHON_EXE` names the interpreter that has it), and the sign-off command
`signoff` 1.6d, whose verdict is the project's sign-off. `HOME` must be writable. `build/` holds
every result and can be removed at any time. A first try is `.ci/run`, which installs the missing
Debian packages, checks `FLOW_HOME` and the sign-off command, and runs `make -j3 --output-sync=target
test`; a plain `make test` runs the same steps one after another and takes about an hour.

- `make test` is the continuous-integration run (`.ci/run` calls it): the lock comparison, the unit
  and smoke testbenches, the four-state reset check and its self-test, the top-level testbench,
  coverage and mutants at both levels, the slice's flow through placement with its stage gate,
  floorplan check and equivalence check, and the early sign-off of both levels. A clean-checkout run of
  `.ci/run` on commit 38ab6c9, with an empty HOME and only `PATH` in its environment, passed in
  11 min 26 s while the machine was otherwise idle (13 min 56 s on 79cac62).
- `make signoff` builds the slice and then the top from RTL to GDS and their hand-off views (GDS,
  LEF, Liberty per corner, netlist, SPEF, SDC under `build/*/handoff`), runs the sign-off command at
  both levels, and then the own checks: scan shift through every chain, approved cells and SLVT
  share, the targets that sign-off does not measure, the top's IR drop with the slices' current
  spread over their pins, flat timing across the hierarchy, clock arrivals, the bump plan, the
  four-state reset check, and the self-test of each, which shows it failing on a broken input. On
  this machine the slice's layout takes about 20 minutes and the top's about 30; the slice's
  sign-off about 35 minutes and the top's about 2 hours 10 minutes with eleven jobs (top-signoff-3), most of it in the
  command's one-thread constraint audits (`runs/top_signoff_time.rst`). From a clean checkout,
  `make -j2 signoff` took 3 hours 14 minutes (run release-1). Each level pins its layout's thread
  count (the top 8, the slice 4), since a layout repeats exactly only at a fixed count. The top's
  sign-off holds about 11 GB in the command's own process and up to about 7 GB in each flat job; a
  first start of top-signoff-3 was killed by the kernel for want of memory while CI and four other
  sign-off runs shared this 48 GB machine. Two whole top runs side by side peaked at 33.6 GB used
  (release-1 beside top-release-1), so at most one other top run fits beside it.
- `make slice-feeds` runs the sign-off command's IR check on the slice fed only where the top's
  final M8 straps cross its pins (design review IM-6).
- `make unit` runs the unit and smoke testbenches alone; `make model` runs the two Murphi models
  (needs the `rumur` package; outside CI).

## Open items

The items that sign-off still fails stand in `tb/pending` with their figures. Beyond those:

- IR drop at the top, in the sign-off command. It reads 3.93% on VDD and 3.07% on VSS against the
  top's 1.75% at the slices' draw points: its solver draws each slice's 94 mA at one node of each
  of the slice's M5 pin straps, on the slice's centre line, and about 2% of the figure lies along
  those 0.12 um straps, inside the slice, whose own check counts it from its pins. Both rows stand
  in `tb/pending` with reasons starting 'tool:', and they alone fail the top's release run
  (top-release-1). The command's figure for the spine's own cells is
  0.73% and 0.96%. The own check that stands in, `make check-ir-peel_frc` (the router's IR solver, which
  spreads a slice's current over the nodes of its pins, at the same bump plan and powers), reads
  0.816% on VDD and 1.064% on VSS (`runs/top_ir_grid.rst`).
- The memories have no layout in the platform, so the GDS holds them as empty cells and DRC and LVS
  take them as black boxes; their timing rests on typical-only views with a 10% derate, and power
  and IR drop count only their Liberty and configured figures.
- The top's margins are thin: setup +19.2 ps at SS and hold +4.8 ps at FF in sign-off
  (top-signoff-3). The worst setup paths are inputs of the export and L2 links whose hold cells
  the 0 ps least input delays require (`runs/top_hold_cells.rst`); sign-off's extraction reads up to
  about 10 ps worse than the flow's on those long port wires.
- The router's coupling cures are turned off (`runs/top_repair_buffers.rst`), and crosstalk is
  checked by no check of the project or of sign-off.
- The route stage's hold repair stops at its buffer limit with -13 ps left on pool
  shift paths, which the functional ECO round then meets; the limit was not raised.
- Surviving mutants change nothing the specification defines: at the top a PREADY condition
  reachable only through an illegal APB setup phase and a stuck spill chip enable; in the slice a
  clock gate's test enable and an earlier pointer-bank read with the same data. The fill-ready
  survivor is caught by the slice-level bench `tb/frc_slice_rx_tb.sv`, which sign-off runs as an
  extra bench and does not count at a release (there the slice's control figure is 95%).
- Two open-tool faults are worked around, not waived: the sign-off simulator moved a copy of class
  state ahead of the method call that updates it (the testbench passes values through output
  arguments), and the mutant flow's elaborated Verilog read a variable part-select write at offset
  0 (the tile-state RTL writes that field through a decode; `runs/bench_first_runs.rst`).
- The top's DRC judges a sample of the die's windows: 336 of 1,677 in the whole run and 336 in
  each of two runs with other seeds, all passing (about 567 different windows in all;
  `runs/top_signoff.rst`).
- A rebuild repeats the layouts but not every file's bytes: in release-1 the slice's GDS held the
  same cells, shapes and instances in another cell order, and its two hand-off SDC files two
  derate lines in another order. No check of the flow covers the order; the cause was not traced.

## Release 1.0

Release 1.0 is commit 834e111. The commits after it change only this README and the records and
documents under `runs/` and `doc/` that describe the release runs; the repository keeps no tags.

What is delivered, built by `make signoff` (or `make handoff` after it) under `build/frc_slice/handoff`
and `build/peel_frc_pd/handoff`, each set with its `SHA256SUMS`:

- GDS (the top merged with the four slices and the kit's cells; the memories are empty cells), the
  LEF abstract, Liberty for SS, TT and FF (each corner written in a session of its own, from an SDC
  without the port driving cell), the netlist, SPEF per corner, the SDC of each mode, the final
  database, the scan chain report and the approved-view set-up script;
- reports: timing for each mode and corner (worst paths, setup and hold summaries, slew,
  capacitance and fanout) and IR drop per rail with the worst points; excerpts in
  `runs/handoff.rst`;
- the integration notes (`doc/integration.rst`), the specification and the design review.

Sign-off at the release: the slice passes (SIGNOFF PASS in release-1 and slice-signoff-3, and its
release bars in slice-release-1). The top is not signed off: its sign-off in release-1 ends SIGNOFF
OPEN (27 passed, open: ir) and its release run top-release-1 ends SIGNOFF FAIL (29 passed, failed:
ir), on the two IR rows of `tb/pending`, 3.93% on VDD and 3.07% on VSS at the slices' draw points
against 1.75%, with reasons starting 'tool:'. The own IR check stands in and passes (0.816% and
1.064%).

To rebuild it: clone the commit, set `FLOW_HOME` and `PYTHON_EXE` as under Building and testing,
and run `make -j2 signoff` (3 hours 14 minutes on this 15-core, 48 GB machine in release-1). The
release bars run with `signoff run signoff/<level>.toml --release -j 6 --out build/signoff/<name>`.
Release-1 rebuilt the layouts of record with the same final databases, netlists, DEF, SPEF and the
top's GDS; the slice's GDS and two SDC files differ only in order (see the open items).

Not run at the release: the slice's `--release` run on commit 834e111 (slice-release-1 ran on the
same RTL, layout and configuration); DRC beyond the sampled windows (336 of 1,677 in each run, and
two other draws on the same layout); device-level LVS (the kit has no LVS deck, so sign-off traces
the GDS's metal and vias to the cells' pins); a crosstalk check; the four-state reset check on the
routed netlists; any timing of the memories beyond their typical-only views. In a clone outside
this machine's project folder the lock comparison has nothing to compare, and with `--record` the
record check writes `runs/signoff.csv` instead of comparing (the file it wrote equals the committed
one).
