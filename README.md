# Peel-FRC

Peel-FRC is the sample-shading fragment recompressor of one render backend of a GPU. It takes 2x2
quads of 8x MSAA color from shading on two 1024-bit links, keeps up to four fragment colors and a
2-bit pointer per sample for every pixel, expands a pixel to eight stored colors when four are not
enough, and moves 8x8 tiles to and from L2 over a 512-bit credit link each way. Four hardened slices
(`frc_slice`) sit 2x2 around a horizontal spine of top logic (`peel_frc`) on ASAP7 with the approved
cell view, on a 900 MHz core clock and a 100 MHz asynchronous APB clock.

![Top floorplan: four slices around the spine](runs/peel_frc_floorplan.png)

The picture is the top's placed floorplan of run top-place-p6, drawn by `flow/peel_frc/picture.tcl`
(standard cells are too small to show at this size). Its slices are a stand-in abstract of the
planned size, because the slice is not routed yet.

**The design is not signed off.** The slice is placed and through its clock tree, but its detailed
route still has 46,580 violations; the top is placed on a stand-in slice abstract and not routed.
No GDS, SPEF or hand-off view exists yet, and no full sign-off run has been made.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV; hold at FF. Figures name the run in `runs/` that made
them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.11 ns, 35 ps uncertainty | slice placed +56.1 ps, after clock tree +18.1 ps; top placed +127.0 ps | slice-place, slice-cts, top-place-p6 |
| Hold | 8 ps uncertainty, at FF | slice after clock tree +7.2 ps; top not run | slice-cts |
| Routed timing | both levels | slice route failed (-144 ps, 46,580 violations); top not routed | slice-route-1 |
| Throughput | 2 quads a cycle; at least 1,980 per 1,000 cycles | 2,000 on both workload patterns | bench-2 (test=workload) |
| Depth-return bus | exactly 3 register stages | checked on every beat of every testbench run | bench-2 |
| Update to next quad | within 4 cycles of the bank read | 3 cycles; RTL assertions and the testbench | bench-2 |
| Port budgets, modes, crossings bounds | export 500, L2 610, depth 445, APB 5000 ps; func and shift | early sign-off passes at both levels | CI |
| Starting utilisation | 52% per slice | 51.6% | slice-place |
| Channels between slices | at most 12 um | 10.584 um | top-place-p6 |
| Routing layers | slices M1-M5, top to M7, power M8 and M9 | set in the flow and held by the floorplan checks | CI |
| Scan | full scan, chains of at most 400 | slice 24 chains, longest 282; top 30 chains planned, not stitched | slice-place |
| SLVT share | at most 28% per level | slice 0.6% after the clock tree | slice-cts |
| Static IR drop | 2.5% (0.75% slice, 1.75% top) | not run | -- |
| Cells | slice 26,000, top 14,000 (plan) | slice 32,155, top 35,542 at synthesis | synth-1 |
| Approved view | no xp25, xp33 or xp5 XOR/XNOR cell | synthesis and placement use only the view; the routed-netlist script is not written | synth-1 |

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

- `make test` is the continuous-integration run (`.ci/run` calls it): the lock comparison, the
  testbench and mutants at both levels, the slice's flow through placement with its stage gate,
  floorplan check and equivalence check, and the early sign-off of both levels.
- `make model` runs the two Murphi models (needs the `rumur` package; outside CI).
- `make signoff` runs the full sign-off at both levels. It cannot pass yet, since no level is routed.

## Open items

- The slice does not route at its current floorplan; a squarer core and lower hold-buffer load are
  being tried (`runs/slice_floorplan.rst`).
- The top's spine was sized with a stand-in slice whose `q_` pins stand at the channel end; the real
  slice spreads them by pixel, so the top must be placed again on the real abstract.
- The mutant check's first run, with no mutant switched on, fails seven of the eight testbench runs
  on the design as the mutant flow elaborates it (`tb/pending`); no mutant verdict exists yet.
- Not run yet: routing, GDS and hand-off views, IR drop, gate-level and scan-shift simulation, the
  four-state reset check, flat timing, the routed-netlist cell and SLVT script, coverage.
- RTL freeze has not been declared.
