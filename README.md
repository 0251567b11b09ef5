# Peel-FRC

Peel-FRC is the sample-shading fragment recompressor of one render backend of a GPU. It takes 2x2
quads of 8x MSAA color from shading on two 1024-bit links, keeps up to four fragment colors and a
2-bit pointer per sample for every pixel, expands a pixel to eight stored colors when four are not
enough, and moves 8x8 tiles to and from L2 over a 512-bit credit link each way. Four hardened slices
(`frc_slice`) sit 2x2 around a horizontal spine of top logic (`peel_frc`) on ASAP7 with the approved
cell view, on a 900 MHz core clock and a 100 MHz asynchronous APB clock.

![Top floorplan: four slices around the spine](runs/peel_frc_floorplan.png)

The picture is the top's placed floorplan of run top-place-real (385.56 x 389.88 um), drawn by
`flow/peel_frc/picture.tcl` from the placed DEF; standard cells are too small to show at this size.

**The design is not signed off.** The slice routes with no router violations and meets timing on the
flow's own extraction; the top is placed and globally routed on the slice's views but not routed in
detail. No GDS or hand-off view is built yet, and no full sign-off run has been made.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV; hold at FF. Figures name the run in `runs/` that made
them, and the runs table there gives each run's commit; "CI" is the clean-checkout CI run of commit
6855c90 (12 min 52 s, exit 0).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.11 ns at SS, 5% OCV, 35 ps uncertainty | slice routed +58.4 ps; top placed +84.4 ps, globally routed -1.2 ps | slice-route-r9, top-place-real, top-groute-real |
| Hold | at FF, 8 ps uncertainty | slice routed +8.2 ps; top not run | slice-route-r9 |
| Routing | no violations | slice 0 router violations; top 10,571 tracks over capacity at global route, not routed in detail | slice-route-r9, top-groute-real |
| Throughput | 2 quads a cycle; at least 1,980 per 1,000 cycles | 2,000 on both workload patterns | bench-2 (test=workload) |
| Depth-return bus | exactly 3 register stages | checked on every beat of every testbench run | bench-2 |
| Update to next quad | within 4 cycles of the bank read | 3 cycles; RTL assertions and the testbench | bench-2 |
| Port budgets, modes, crossing bounds | export 500, L2 610, depth 445, APB 5000 ps; func and shift | early sign-off passes at both levels | CI |
| Starting utilisation | 52% per slice | 51.6% | slice-route-r9 |
| Channels between slices | at most 12 um | 10.584 um | top-place-real |
| Routing layers | slices M1-M5, top to M7, power M8 and M9 | set in the flow and held by the floorplan checks | CI |
| Scan | full scan, chains of at most 400 | slice 24 chains, longest 282; top 30 chains planned, not stitched | slice-place |
| SLVT share | at most 28% per level | slice 6.4% after routing repair | slice-route-1 |
| Static IR drop | 2.5% (0.75% slice, 1.75% top) | not run | -- |
| Cells | slice 26,000, top 14,000 (plan) | slice 32,155, top 35,542 at synthesis | synth-1 |
| Mutants | 85% of 30, 70% of 20 in control | top 96.7% (29 of 30) and 95% (19 of 20); slice 93.3% (28 of 30) and 95% (19 of 20) | CI |
| Approved view | no xp25, xp33 or xp5 XOR/XNOR cell | synthesis and layout read only the view; the routed-netlist script is not written | synth-1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench, its reference model, and unit and smoke benches in `tb/unit/` |
| `murphi/` | the tile-protocol and slice-pipeline models (`make model`) |
| `constraints/` | one SDC per level, both modes |
| `scripts/` | the approved-view set-up script and the floorplan checks |
| `flow/` | the layout scripts per level and stage, and their make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `designs/`, `signoff/` | the sign-off command's design files and configurations; `signoff/*.limits.toml` are the specification's limits |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the run table and records |

## Building and testing

The project needs the tools listed in `tools/README.rst`, the ASAP7 platform of the installed
OpenROAD flow scripts, Verilator, Yosys and the sign-off command `signoff`, whose verdict is the
project's sign-off. `build/` holds every result and can be removed at any time.

- `make test` is the continuous-integration run (`.ci/run` calls it): the lock comparison, the unit
  and smoke testbenches, the top-level testbench and mutants at both levels, the slice's flow through
  placement with its stage gate, floorplan check and equivalence check, and the early sign-off of
  both levels.
- `make unit` runs the unit and smoke testbenches alone.
- `make model` runs the two Murphi models (needs the `rumur` package; outside CI).
- `make signoff` runs the sign-off command at both levels on what `build/` holds. The rules that take
  every level to GDS are not written yet, so it cannot pass.

## Open items

- The top's global route leaves 10,571 tracks over capacity on the routed slice's views (3,192 with
  the stand-in whose `q_` pins stood at the channel end); the spine or the slice's `q_` pin order
  must move before detailed routing (`runs/top_real_views.rst`).
- Surviving mutants that change nothing the specification defines: at the top a PREADY condition
  reachable only through an illegal APB setup phase and a stuck spill chip enable; in the slice a
  clock gate's test enable (static in functional mode) and an earlier pointer-bank read during an
  evict whose data is the same. One control-logic survivor in the slice's fill ready has no test yet.
- The mutant flow's elaborated netlist read a variable part-select write at offset 0 in the
  simulator it uses; the tile-state RTL writes that field through a decode instead
  (`runs/bench_first_runs.rst`).
- Not run yet: routing, GDS and hand-off views, IR drop, gate-level and scan-shift simulation, the
  four-state reset check, flat timing, the routed-netlist cell and SLVT script, coverage.
- RTL freeze has not been declared.
