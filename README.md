# Peel-FRC

Peel-FRC is the sample-shading fragment recompressor of one render backend of a GPU. It takes 2x2
quads of 8x MSAA color from shading on two 1024-bit links, keeps up to four fragment colors and a
2-bit pointer per sample for every pixel, expands a pixel to eight stored colors when four are not
enough, and moves 8x8 tiles to and from L2 over a 512-bit credit link each way. Four hardened slices
(`frc_slice`) sit 2x2 around a horizontal spine of top logic (`peel_frc`) on ASAP7 with the approved
cell view, on a 900 MHz core clock and a 100 MHz asynchronous APB clock.

![The routed top: four slices around the spine](runs/peel_frc_final.png)

The picture is the routed top of run top-final-3 (385.56 x 427.68 um), drawn by
`flow/peel_frc/picture.tcl` from the final DEF without the supply straps; the top's M6 and M7 wires
cover the slices, and the spine between them holds the top's logic.

**The slice is signed off; the top is not.** The slice passes a whole sign-off run (SIGNOFF PASS,
run slice-signoff-2). The top's whole sign-off run top-signoff-2 (`runs/top_signoff.rst`) passed 28
checks and failed IR drop alone, at the slices: the command draws each slice's current at one
point of each of its pin straps. The IR rows now stand in `tb/pending` with reasons starting
'tool:', and the own check that stands in for them misses by 0.02% on VSS (see the open items).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, hold at FF with 8 ps.
Figures name the run in `runs/` that made them, and the runs table there gives each run's commit;
"CI" is the clean-checkout CI run named under Building and testing.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.11 ns at SS | slice +81.2 ps (sign-off); top +11.5 ps (sign-off), +17.2 ps (flow), flat +20.0 ps | slice-signoff-1, top-signoff-2, top-final-3 |
| Hold | at FF | slice +7.8 ps (sign-off); top +10.9 ps (sign-off), +11.2 ps (flow); flat inside the slices +8.2 ps | slice-signoff-1, top-signoff-2, top-final-3 |
| Shift mode | setup and hold at 10 ns | both levels met in sign-off; top flat hold +27.5 ps at SS and +8.2 ps at FF | slice-signoff-1, top-signoff-2, top-final-3 |
| Routing, DRC, LVS | no violation | slice 0 router violations, DRC and LVS pass; top routing check passes (0 router violations), LVS passes, DRC passes on the 336 of 1,677 windows that the command draws | slice-signoff-1, top-signoff-2 |
| Throughput | at least 1,980 quads per 1,000 cycles | 2,000 on both workload patterns | CI (test=workload) |
| Depth-return bus | exactly 3 register stages | checked on every beat of every testbench run | CI |
| Update to next quad | within 4 cycles of the bank read | 3 cycles; RTL assertions and the testbench | CI |
| Port budgets, modes, crossings | export 500, L2 610, depth 445, APB 5000 ps | sign-off sdc, constrained and crossings checks pass at the slice; at the top these and the exceptions check pass | slice-signoff-1, top-signoff-2 |
| Starting utilisation | 52% per slice | 51.6% (58.2% routed) | slice-signoff-1 |
| Channels between slices | at most 12 um | 10.584 um | top-final-3 |
| Routing layers | slices M1-M5, top to M7, power M8 and M9 | sign-off routing check at both levels | slice-signoff-1, top-signoff-2 |
| Scan | full scan, chains of at most 400 | slice 24 chains, longest 282; top 30 chains, longest 388; all 126 shift in simulation | top-final-3 |
| SLVT share | at most 28% per level | slice 4.2%, top 21.9% of instances | slice-signoff-1, top-final-3 |
| Static IR drop | 2.5% (0.75% slice, 1.75% top) | slice 0.62% fed over its M5 straps, 0.65% fed only at the top's via stacks; top sign-off 3.77% on VDD and 3.01% on VSS at the slices' pins (pending, 'tool:'), 1.18% and 1.66% at the spine's cells; own check 1.30% on VDD and 1.77% on VSS (fails) | slice-signoff-1, slice-signoff-ir-feeds-2, top-signoff-2, top-final-3 |
| Power at TT | -- | slice 65.8 mW (51.4 mW in the memories); 306.6 mW for the block at the top's sign-off, each slice counted at its own 65.8 mW | slice-signoff-1, top-signoff-2 |
| Cells | slice 26,000, top 14,000 (plan) | slice 32,146, top 35,565 at synthesis; 44,556 and 94,857 routed | synth-1, top-final-3 |
| Coverage | 90% of lines and branches | slice 99.5% and 98.2%, top 98.4% and 96.9% | CI |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 100% (95% without the slice-level bench); top 96.7% and 95% | CI |
| Approved view | no xp25, xp33 or xp5 XOR/XNOR cell | every routed cell of both levels is in the view | top-final-3 |
| Four-state reset | no control output unknown after reset | both levels, RTL and netlists | CI |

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

The project needs the tools listed in `tools/README.rst`, the ASAP7 platform of the installed
OpenROAD flow scripts, Verilator, Yosys, KLayout's Python module and the sign-off command
`signoff`, whose verdict is the project's sign-off. `build/` holds every result and can be removed
at any time.

- `make test` is the continuous-integration run (`.ci/run` calls it): the lock comparison, the unit
  and smoke testbenches, the four-state reset check and its self-test, the top-level testbench,
  coverage and mutants at both levels, the slice's flow through placement with its stage gate,
  floorplan check and equivalence check, and the early sign-off of both levels. A clean-checkout run of
  `.ci/run` on commit 9821d93 passed in 19 min 4 s, while two sign-off runs shared the machine.
- `make signoff` builds the slice and then the top from RTL to GDS and their hand-off views (GDS,
  LEF, Liberty per corner, netlist, SPEF, SDC under `build/*/handoff`), runs the sign-off command at
  both levels, and then the own checks: scan shift through every chain, approved cells and SLVT
  share, the targets that sign-off does not measure, the top's IR drop with the slices' current
  spread over their pins, flat timing across the hierarchy, clock arrivals, the bump plan, the
  four-state reset check, and the self-test of each, which shows it failing on a broken input. On
  this machine the layout takes about 45 minutes, the slice's sign-off about 80 minutes and the
  top's about four and a quarter hours with eight jobs. A run of `make signoff` in a fresh clone of
  commit 46df1f8 rebuilt both levels, with the top's final DEF and netlist byte-identical to those
  of run top-final-3, and the slice's sign-off passed; it was stopped in the top's sign-off
  (`runs/top_signoff.rst`, Clean checkout).
- `make slice-feeds` runs the sign-off command's IR check on the slice fed only where the top's
  final M8 straps cross its pins (design review IM-6).
- `make unit` runs the unit and smoke testbenches alone; `make model` runs the two Murphi models
  (needs the `rumur` package; outside CI).

## Open items

The items that sign-off still fails stand in `tb/pending` with their figures. Beyond those:

- IR drop at the top. The sign-off command reads 3.77% on VDD and 3.01% on VSS against the top's
  1.75%, at the slices: its solver draws each slice's 94 mA at one point of each of the slice's 44
  M5 pin straps, on the slice's centre line, so the current runs along the 0.12 um straps (about
  3.9 ohm/um) from the top's via stacks, every 7.2 um. That drop lies inside the slice, whose own
  check counts it from its pins (0.65% with the slice fed only at those stacks,
  slice-signoff-ir-feeds-2). Both rows stand in `tb/pending` with reasons starting 'tool:'. The
  command's figure for the spine's cells is 1.18% and 1.66%. The own check that stands in,
  `make check-ir-peel_frc` (laypnr's solver, which spreads a slice's current over the nodes of its
  pins, at the same bump plan and powers), reads 1.30% on VDD and fails VSS at 1.77%, at port
  buffers in the spine's last rows beside the north slices, where the rails reach an M5 strap only
  every 10.8 um. A trial with the spine's M5 straps every 5.4 um routed with no router violation
  and +10.4 ps of setup after the ECO rounds at the flow's view, but was not signed off.
- The memories have no layout in the platform, so the GDS holds them as empty cells and DRC and LVS
  take them as black boxes; their timing rests on typical-only views with a 10% derate, and power
  and IR drop count only their Liberty and configured figures.
- The top's routing repair puts 21,853 buffers on about 20,800 long nets in the spine on the global routes,
  although only a few break a limit; the routed top has 94,857 cells against 35,565 synthesized.
- The top's setup margin at SS is thin: +11.5 ps in sign-off, +17.2 ps in the flow's view. The
  shift-mode ECO round's hold cells took 12 ps of it.
- Surviving mutants change nothing the specification defines: at the top a PREADY condition
  reachable only through an illegal APB setup phase and a stuck spill chip enable; in the slice a
  clock gate's test enable and an earlier pointer-bank read with the same data. The fill-ready
  survivor is caught by the slice-level bench `tb/frc_slice_rx_tb.sv`, which sign-off runs as an
  extra bench and does not count at a release (there the slice's control figure is 95%).
- Two open-tool faults are worked around, not waived: the sign-off simulator moved a copy of class
  state ahead of the method call that updates it (the testbench passes values through output
  arguments), and the mutant flow's elaborated Verilog read a variable part-select write at offset
  0 (the tile-state RTL writes that field through a decode; `runs/bench_first_runs.rst`).
- The top's DRC judges the 336 of 1,677 windows that the command draws; another seed draws others.
- `make signoff` has not run to its end from a clean checkout: in a fresh clone it rebuilt both
  levels byte-identical and passed the slice's sign-off, and was stopped in the top's sign-off,
  which takes over four hours (`runs/top_signoff.rst`, Clean checkout).
