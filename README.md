# Peel-FRC

Peel-FRC is the sample-shading fragment recompressor of one render backend of a GPU. It takes 2x2
quads of 8x MSAA color from shading on two 1024-bit links, keeps up to four fragment colors and a
2-bit pointer per sample for every pixel, expands a pixel to eight stored colors when four are not
enough, and moves 8x8 tiles to and from L2 over a 512-bit credit link each way. Four hardened slices
(`frc_slice`) sit 2x2 around a horizontal spine of top logic (`peel_frc`) on ASAP7 with the approved
cell view, on a 900 MHz core clock and a 100 MHz asynchronous APB clock.

![The top as built: four slices with their memories around the spine, whose cells are coloured by unit](runs/peel_frc_floorplan.png)

The picture is the top of release 1.1, run top-eco-1 (385.56 x 427.68 um), drawn by
`scripts/floorplan_picture.py` (`make picture`) from its final DEF: the four slices with their nine
memories each, the two tile-state banks, the spine's standard cells coloured by unit, and the port
rows along the edges. Release 1.1's new cells carry no unit's name and are drawn grey, among the
register units at the spine's south-east end.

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

**Release 1.1 adds the counter clear (COUNTER_CLEAR at 0x02C) as a functional ECO on release 1.0's
routed top.** The slices do not change. Its whole sign-off run top-signoff-11c ends SIGNOFF OPEN, 29 passed, open on the same two 'tool:' IR rows alone, with the frozen and equivalence checks passing. Release 1.1 is commit 1fd0ca4: `make signoff` from a clean checkout of it ran to its end (run release-1.1) with the same figures, the lock and the record compared, and the top's sign-off open on those two rows alone (see Release 1.1).

**Crosstalk is measured and missed by far, so release 1.2 is not made.** `make crosstalk` (which `make
signoff` also runs after its own checks) extracts each level and the whole block flat with couplings by
pairs of nets, times both modes with every coupling doubled on late paths and dropped on early ones
(narrowed by switching windows where that fails), and checks the bump on every quiet net against
margins simulated from the kit's transistor models. On release 1.1's layouts (run xtalk-1) the flat
block misses setup by 620 ps and hold by 259 ps at SS and 120 ps at FF, and 68,629 of its 248,814
nets exceed their noise margin; the slice alone misses too (`runs/crosstalk.rst`). The switching windows
narrow it by a few picoseconds, and two trials that spaced the slice's clock nets closed nothing. The misses stand in `signoff/crosstalk_misses.txt`.

**Since release 1.1 the constraints are mended, and the layouts are release 1.1's.** At the slice
`q_valid` takes the register's 8 ps least input delay, not the quad's 18 ps, and at both levels the
memories' setup and hold checks take the 10% typical-view derate (55 ps, not 50). Release 1.1's
layouts meet both with margin (runs mem-1.1 and mem-1.1-mended, `runs/constraint_mend.rst`): at FF
the memories' worst hold slack is +21.3 ps in the slice and +88.3 ps in the top, at SS their worst
setup slack +68.3 ps and +167.0 ps, and `q_valid`'s worst hold slack in the slice +41.0 ps (+51.0 ps
under the old budget). No ECO step was needed, so the layouts stay as they were and their flows read
the constraints that they were built with (`constraints/built`); sign-off, the hand-off set with its
views, and every check read the mended ones. A layout of the slice from the mended constraints
(trials slice-mend-1 and -2) did not close and was not kept. On the mended constraints the slice is SIGNOFF PASS again and the
top SIGNOFF OPEN on the same two 'tool:' IR rows, with the same figures (run mend-signoff).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, hold at FF with 8 ps.
Figures name the run in `runs/` that made them, and the runs table there gives each run's commit;
the slice's figures are those of slice-signoff-3 (commit 286c9bc; the same figures as slice-signoff-1
and -2 on the same RTL and layout), the top's those of release 1.1: its ECO layout top-eco-1 and its
whole sign-off run top-signoff-11c (commit 1d5fdce). Release 1.0's top figures (top-final-4,
top-signoff-3) stand beside them under Release 1.1. The same layouts were signed off again on the
mended constraints in run mend-signoff (slice-signoff-4 and top-signoff-12, commit 0ae54e0; see
Mended constraints after release 1.1), with the same figures. "CI" is the clean-checkout CI run named under
Building and testing.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.11 ns at SS | slice +81.2 ps (sign-off); top +20.5 ps (sign-off; release 1.0 +19.2 ps), +38.6 ps (flow), +30.9 ps (one-corner session on the flow's extraction), flat +30.1 ps | slice-signoff-3, top-signoff-11c, top-eco-1 |
| Hold | at FF | slice +7.8 ps (sign-off); top +4.8 ps (sign-off, as release 1.0), +1.4 ps (flow, two corners in one session), flat +4.65 ps; flat inside the slices +8.2 ps | slice-signoff-3, top-signoff-11c, top-eco-1 |
| Memories' checks | 50 ps setup and hold with the 10% derate (55 ps), both modes, every corner | met: slice worst setup +68.3 ps at SS, hold +21.3 ps at FF; top +167.0 ps and +88.3 ps | mem-1.1-mended |
| Slice quad inputs' hold | least input delay 8 ps for `q_valid`, 18 ps for the quad's data | met: `q_valid` +41.0 ps, the quad's data +25.7 ps at FF (slice alone) | mem-1.1-mended |
| Shift mode | setup and hold at 10 ns | both levels met in sign-off (top hold +4.1 ps at FF); top flat hold +13.67 ps at SS and +4.92 ps at FF | slice-signoff-3, top-signoff-11c, top-eco-1 |
| Routing, DRC, LVS | no violation | slice 0 router violations, DRC and LVS pass; top routing check passes (0 router violations in every stage), LVS passes, DRC passes on the windows that the command draws (release 1.0's layout also on 336 more in each of two runs with other seeds) | slice-signoff-3, top-signoff-11c, top-drc-seed2/3 |
| Throughput | at least 1,980 quads per 1,000 cycles | 2,000 on both workload patterns | CI (test=workload) |
| Depth-return bus | exactly 3 register stages | checked on every beat of every testbench run | CI |
| Update to next quad | within 4 cycles of the bank read | 3 cycles; RTL assertions and the testbench | CI |
| Port budgets, modes, crossings | export 500, L2 610, depth 445, APB 5000 ps | sign-off sdc, constrained, crossings and exceptions checks pass at both levels | slice-signoff-3, top-signoff-11c |
| Starting utilisation | 52% per slice | 51.6% (58.2% routed) | slice-signoff-1 |
| Die area | slice at most 26,000 um2, top at most 165,000 um2 (goals) | slice 25,918 um2, top 164,896 um2 (385.56 x 427.68 um, release 1.0's outline) | slice-signoff-3, top-signoff-11c |
| Channels between slices | at most 12 um | 10.584 um | top-final-4 (kept by the ECO) |
| Routing layers | slices M1-M5, top to M7, power M8 and M9 | sign-off routing check at both levels | slice-signoff-3, top-signoff-11c |
| Scan | full scan, chains of at most 400 | slice 24 chains, longest 282; top 30 chains, longest 388; all 126 shift in simulation on release 1.1's netlist | top-eco-1 |
| SLVT share | at most 28% per level | slice 4.2%, top 14.3% of instances | slice-signoff-1, top-eco-1 |
| Static IR drop | 2.5% (0.75% slice, 1.75% top) | slice 0.62% fed over its M5 straps, 0.65% fed only at the top's final via stacks; top own check 0.82% on VDD and 1.06% on VSS, so 1.33% and 1.72% for the block; top sign-off 3.93% and 3.07% at the slices' draw points (pending, 'tool:'), as in release 1.0 | slice-signoff-3, slice-ir-feeds-3, top-eco-1, top-signoff-11c |
| Power at TT | -- | slice 65.8 mW (51.4 mW in the memories); 304.9 mW for the block at the top's sign-off, each slice counted at its own 65.8 mW | slice-signoff-3, top-signoff-11c |
| Cells | slice 26,000, top 14,000 (plan) | slice 32,146, top 35,568 at synthesis; 44,556 and 63,238 routed (release 1.0's top 35,559 and 63,117) | slice-signoff-3, top-eco-1 |
| Coverage | 90% of lines and branches | slice 99.5% and 98.2%, top 99.0% and 97.8% | CI, slice-signoff-3, top-signoff-11c |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 100% (95% in control by its own bench alone, which binds at a release); top 96.7% and 95% | CI, slice-signoff-3, top-signoff-11c |
| Approved view | no xp25, xp33 or xp5 XOR/XNOR cell | every routed cell of both levels is in the view | top-eco-1 |
| Four-state reset | no control output unknown after reset | both levels, RTL, synthesized and routed netlists | CI, top-eco-1 |
| Crosstalk delay | setup at SS, hold at SS and FF, both modes, each level and flat, windows reading | not met: flat setup -620.4 ps, hold -259.1 ps at SS and -120.1 ps at FF; slice alone -399.1, -136.0 and -43.4 ps (plain reading of the same extraction: flat setup +29.0 ps, hold +6.1 ps at FF) | xtalk-1 |
| Crosstalk glitch | ramp peak below the least margin of the pins fed, SS and FF | not met: 68,629 of 248,814 flat nets at SS and 62,667 at FF, up to 2.25 and 2.33 times their margin (221.2 mV low and 244.5 mV high at SS) | xtalk-1 |

RTL freeze is declared at commit 04fb5cc; the specification (Sizes and margins, RTL freeze) gives
each level's measured cells and cell area, and a later RTL change names the report, review finding
or failing test that asks for it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, frozen, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | release 1.1's changes to the frozen RTL and testbench, as patches that make applies to a copy in `build/eco/src` |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench, its reference model, the slice-level ready bench, unit and smoke benches in `tb/unit/`, and the four-state reset benches in `tb/reset/` |
| `murphi/` | the tile-protocol and slice-pipeline models (`make model`) |
| `constraints/` | one SDC per level, both modes, which sign-off, the hand-off set and the checks read; `constraints/built/` the constraints that the layouts of record were built with, which the layout flows read |
| `scripts/` | the approved-view set-up script, the floorplan checks, the GDS merge, the bump plan, flat timing and clock reports, the crosstalk extraction, timing, margins and glitch checks, and the own checks of the routed levels in `scripts/checks/` |
| `flow/` | the layout scripts per level and stage, and their make rules; `flow/eco/` the stages of release 1.1's ECO |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `designs/`, `signoff/` | the sign-off command's design files and configurations; `signoff/*.limits.toml` are the specification's limits |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the run table and records |

## Building and testing

The project needs the tools listed in `tools/README.rst`, and these open tools (the versions that
the runs used): the ASAP7 platform of the installed OpenROAD flow scripts, found through
`FLOW_HOME` (the flow folder, `/opt/orfs/flow` on this machine, which `.ci/run` takes when
`FLOW_HOME` is unset), OpenROAD 26Q2 and its `sta`, Verilator 5.046, Yosys 0.69, KLayout 0.30.8 with
its Python module (`PYTHON_EXE` names the interpreter that has it), GNU patch, the SMT solver z3
4.13 (release 1.1's patch computation), and the sign-off command `signoff` 1.6d, whose verdict is
the project's sign-off. `HOME` must be writable. `build/` holds
every result and can be removed at any time. A first try is `.ci/run`, which installs the missing
Debian packages, checks `FLOW_HOME` and the sign-off command, and runs `make -j3 --output-sync=target
test`; a plain `make test` runs the same steps one after another and takes about an hour.

- `make test` is the continuous-integration run (`.ci/run` calls it): the lock comparison, the unit
  and smoke testbenches, the four-state reset check on RTL and synthesized netlists and its
  self-test, the top-level testbench, coverage and mutants of the slice, of release 1.0's top and
  of release 1.1's top, release 1.1's unit bench and its mutant self-test, the slice's flow through
  placement with its stage gate, floorplan check and equivalence check, and the early sign-off of
  the slice and both tops. A clean-checkout run of `.ci/run` on commit baf1875, with an empty HOME
  and only `PATH` in its environment, passed in 12 min 26 s on an otherwise idle machine (on the tree
  of 0ae54e0, with the mended constraints, 14 min 15 s beside a sign-off run; 11 min
  32 s on 1fd0ca4, 13 min 33 s on efaf992 while two sign-off runs shared the machine; 14 min 29 s on 1e9d832; 11 min 26 s
  on 38ab6c9 before release 1.1's checks).
- `make signoff` builds the slice and release 1.0's top from the frozen RTL to GDS, then release
  1.1's top as the ECO on it (patch, placement, route, repair, fill, GDS), and their hand-off views
  (GDS, LEF, Liberty per corner, netlist, SPEF, SDC under `build/frc_slice/handoff` and
  `build/peel_frc_eco/handoff`), runs the sign-off command on the slice and on release 1.1's top
  (`signoff/peel_frc_eco.toml`), and then the own checks: scan shift through every chain, approved cells and SLVT
  share, the targets that sign-off does not measure, the top's IR drop with the slices' current
  spread over their pins, flat timing across the hierarchy, clock arrivals, the bump plan, the
  four-state reset check on RTL, synthesized and routed netlists, the crosstalk checks (`make
  crosstalk`, 23 minutes with `make -j3` in run xtalk-1), and the self-test of each, which shows it failing on a broken
  input. Both sign-off runs compare their figures with
  `runs/signoff.csv` and fail where one drifts by more than 2%; `make signoff RECORD=1` writes the
  file instead. `TOP_FINAL=build/peel_frc_pd` on the command line points the own checks and the
  hand-off set at release 1.0's top, and `make signoff-peel_frc` runs release 1.0's sign-off. On
  this machine the slice's layout takes about 20 minutes and the top's about 30; the slice's
  sign-off about 35 minutes and the top's about 2 hours 10 minutes with eleven jobs (top-signoff-3), most of it in the
  command's one-thread constraint audits (`runs/top_signoff_time.rst`). From a clean checkout,
  `make -j2 signoff` took 3 hours 14 minutes (run release-1). Each level pins its layout's thread
  count (the top 8, the slice 4), since a layout repeats exactly only at a fixed count. The top's
  sign-off holds about 11 GB in the command's own process and up to about 7 GB in each flat job; a
  first start of top-signoff-3 was killed by the kernel for want of memory while CI and four other
  sign-off runs shared this 48 GB machine. Two whole top runs side by side peaked at 33.6 GB used
  (release-1 beside top-release-1), so at most one other top run fits beside it.
- `make memory-timing` reports the memories' setup and hold requirements as timed, with their worst
  slacks, for both levels, modes and corners, and the slice's hold from `q_valid` and the other quad
  inputs (`scripts/memory_timing.tcl`); `MEMORY_SDC_frc_slice`, `MEMORY_SDC_peel_frc` and
  `MEMORY_BUILD` give a reading under other constraints.
- `make slice-feeds` runs the sign-off command's IR check on the slice fed only where the top's
  final M8 straps cross its pins (design review IM-6).
- `make crosstalk` runs the crosstalk checks on the final layouts as they stand (`flow/crosstalk.mk`):
  coupling extraction of the slice, the top and the flat block (`make coupling-spef`), the noise
  margins (`make noise-margins`, ngspice with the kit's models under `PDK_ROOT`, `/opt/pdk` by
  default), timing in both readings (`make crosstalk-timing`), the glitch check (`make
  crosstalk-glitch`) and the self-tests. `make crosstalk-misses` writes the list of misses anew from
  the last measurement, and `make slice-clock-spacing-trial` repeats the slice's clock spacing trial.
- `make unit` runs the unit and smoke testbenches alone; `make model` runs the two Murphi models
  (needs the `rumur` package; outside CI).

## Open items

The items that sign-off still fails stand in `tb/pending` with their figures. Beyond those:

- Release 1.1's clean-checkout run release-1.1 ran on a machine that had replaced the project
  folder's, whose build of top-eco-1 was lost with it, so its ECO files were compared with top-eco-1
  through the sign-off figures, not byte for byte (release-1.1-b, an earlier clean run that stopped
  at the hand-off set, had found them the same bytes).
- Release 1.1's sign-off configuration carries release 1.0's limits and the [frozen] table, but no
  goal of its own; the ECO's own targets are the flow's slack targets for the patch's paths (20 ps
  of setup at SS and 6 ps of hold at FF in the flow's view), which its repair stage fails on.
- A mutant that leaves the expansion sum uncleared in a clear is caught by release 1.1's unit
  bench, not by the top-level bench (design review CC-8).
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
  take them as black boxes; their timing rests on typical-only views with a 10% derate on their arcs
  and on their setup and hold checks, and power and IR drop count only their Liberty and configured
  figures.
- The layouts of record were built with release 1.1's constraints, which the layout flows still read
  (`constraints/built`): their hold repair took `q_valid` at 18 ps and the memories' checks at 50 ps.
  They meet the mended constraints in sign-off with the margins above. A layout of the slice built
  from the mended constraints did not close: its first route left 3 shorts that a second router call
  closed, then 11 memory inputs missed setup by up to 195 ps, their drivers placed east of a pointer
  bank whose pins face west, and the ECO stage's reroute there did not converge (slice-mend-2,
  `runs/constraint_mend.rst`). The flow is therefore not shown to close on a rebuild from the
  mended constraints.
- The top's margins are thin: setup +20.5 ps at SS and hold +4.8 ps at FF in sign-off (top-signoff-11c; release 1.0 +19.2 ps and +4.8 ps in top-signoff-3). The worst setup paths are inputs of the export and L2 links whose hold cells
  the 0 ps least input delays require (`runs/top_hold_cells.rst`); sign-off's extraction reads up to
  about 10 ps worse than the flow's on those long port wires.
- Crosstalk misses every limit of the specification (Sizes and margins, Crosstalk) at both levels
  and flat, in delay and glitch (run xtalk-1, `runs/crosstalk.rst`); `make crosstalk` passes only
  because the 141 misses are listed in `signoff/crosstalk_misses.txt`, which matches a miss by its
  class, not its figure. Coupling is 70 to 80% of the wire capacitance; the windows ground at most
  1.5% of it; spacing the slice's clock trunk three times did not close it, spacing every clock net
  twice did not route, and even shielded clocks (an estimate) leave the slice's setup 209 ps short.
  No attempt was made at the top or on the export, L2 and depth-return wires. The router's coupling
  cures stay off (`runs/top_repair_buffers.rst`). Release 1.2's fix, sign-off and clean-checkout
  runs were not made.
- The crosstalk method's own weaknesses: the glitch bound counts the driver end of a resistive net
  only, the envelope's factors of 2 and 0 do not bound the Miller effect of faster neighbours,
  margins were simulated for the inverter and the register's inputs only, not for stacked inputs or
  clock gate enables, and one set of extraction rules serves every corner (design review XT-4 to
  XT-15).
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

## Mended constraints after release 1.1

The constraints changed after release 1.1, and the design, the layouts and the hand-off files other
than the SDC files and the views did not (`runs/constraint_mend.rst`, design review TC-1 to TC-3):

- `constraints/frc_slice.sdc` gives `q_valid` the register's 8 ps least input delay, the quad's other
  inputs keep 18 ps, and `signoff/frc_slice.toml` holds `q_valid` to 8 ps ahead of `q_*`.
- Both SDC files derate the memories' setup and hold checks by 10% in the pessimistic direction
  (`-cell_check`), beside their arcs (`-cell_delay`), so every memory check is timed as 55 ps.
- The layout flows read release 1.1's constraints from `constraints/built`, so make rebuilds the
  layouts of record: in run mend-signoff (`make -j2 signoff` at commit 0ae54e0) the slice's final
  DEF, netlist and SPEF, release 1.0's top and the ECO's final DEF came out as release 1.1's.
- The slice writes its views twice: from those constraints for the top's layout flows
  (`build/frc_slice/views_built`), and from the mended ones for the hand-off set, the top's views
  and the top's sign-off (`build/frc_slice/views`). The mended views differ in the arcs that the
  memories' checks bound, such as the SS view's minimum clock period (1,050.98 ps, 1,045.98 ps
  before).

Sign-off on the mended constraints, in mend-signoff: the slice SIGNOFF PASS (slice-signoff-4, 29
passed, the lock and the record compared, setup +81.2 ps at SS and hold +7.8 ps at FF, as in
slice-signoff-3); release 1.1's top SIGNOFF OPEN (top-signoff-12, 30 passed, open: ir on the two
'tool:' rows, with the lock, the record (19 of 19), the frozen and the equivalence checks passing;
setup +20.5 ps at SS, hold +4.8 ps at FF and +4.1 ps in shift mode, power 304.9 mW, as in
top-signoff-11c). Flat timing gave func setup +30.07 ps at SS and hold +4.65 ps at FF, as before,
every own check passed, and `make crosstalk` passed on its listed misses. The hand-off sets' SDC files
carry the mended lines, and their views are the mended ones.

A clean-checkout `make -j2 signoff` of commit d0ea26d (same layout inputs), started beside
mend-signoff, rebuilt the same final DEF at both levels (slice b3471056..., release 1.0's top
b9756490..., the ECO a01fc567...) and passed the slice's sign-off (SIGNOFF PASS, 28 passed, no lock
outside the project folder), but its top sign-off was killed by the kernel for want of memory (a
19.7 GB process) while mend-signoff's top sign-off shared the machine, so it did not reach its end.

Not run for the mended constraints: a clean-checkout `make signoff`, either level's `--release` run,
and a layout flow that closes from the mended constraints (TC-3).

## Release 1.1

Release 1.1 adds one core-side register, COUNTER_CLEAR at 0x02C: writing 1 to its bit 0 zeroes the
seven event counters, it reads as 0, and addresses above 0x02C now fail with `apb_pslverr` (the
interface, section Counter clear, and design review CC-1 to CC-8). Everything else is release 1.0's.
The frozen RTL, testbench and layout scripts stay as they are, so make still rebuilds release 1.0's
top, and release 1.1 is built on it:

- `eco/counter_clear_rtl.patch` changes the top's two register units and `eco/counter_clear_tb.patch`
  the testbench, its reference model and a unit bench; make applies both to a copy of the sources
  (`make eco-src`) and synthesizes the copy with release 1.0's script (`make synth-peel_frc_eco`).
- `scripts/eco_patch.py` (`make eco-patch-peel_frc`) computes the functional patch from release
  1.0's routed netlist to that synthesized netlist: the 289 register inputs that change take their
  new cones from it, back to nets that the start already computes, each such net proved equal by
  the SMT solver; the gates left without loads are removed. The patch adds no register, so the scan
  chains stay release 1.0's.
- The stages of `flow/eco_layout.mk` (`make eco-final-peel_frc views-peel_frc_eco`) apply the patch
  to release 1.0's final database, place the new cells on filler spans next to their loads with
  every start cell locked, route the changed nets, repair setup and hold on the patch's own cells and
  nets alone, fill, and stream the GDS (`runs/eco_1_1.rst`).

Release 1.1's top (run top-eco-1, commit 1d5fdce) and its whole sign-off run top-signoff-11c
(`make signoff-peel_frc_eco RECORD=1`, commit 1d5fdce):

| Figure | Release 1.0 (top-final-4, top-signoff-3) | Release 1.1 (top-eco-1, top-signoff-11c, release-1.1) |
|---|---|---|
| Sign-off verdict | SIGNOFF OPEN, 28 passed, open: ir | SIGNOFF OPEN, 29 passed, open: ir (release-1.1: 30 passed, the record compared) |
| Frozen check | not applicable | passes: 467 cells added, 346 removed, 0 resized, 0 moved, 1,574 nets rerouted |
| Standard cells, routed | 63,117 | 63,238 |
| Cell area (um2) | 8,785.9 | 8,791.4 |
| Setup at SS (sign-off) | +19.2 ps | +20.5 ps |
| Hold at FF (sign-off, func / shift) | +4.8 ps / +4.1 ps | +4.8 ps / +4.1 ps |
| Flat timing, func SS setup / FF hold | +29.94 ps / +4.56 ps | +30.07 ps / +4.65 ps |
| Power at TT | 304.8 mW | 304.9 mW |
| IR in sign-off at the slices' draw points (VDD / VSS) | 3.93% / 3.07% (pending, 'tool:') | 3.93% / 3.07% (pending, 'tool:') |
| Own IR check (VDD / VSS) | 0.816% / 1.064% | 0.816% / 1.064% |
| Coverage, lines / branches | 98.4% / 96.9% | 99.0% / 97.8% |
| Mutants, all / control | 96.7% / 95% | 96.7% / 95% |

The slices' RTL, layout and sign-off do not change: slice-signoff-3 stands for the same RTL and GDS,
and the slice's sign-off in make signoff compares with its committed record (it passed so in the
clean-checkout runs release-1.1-b, -c and release-1.1, with the lock compared).

Release 1.1 is commit 1fd0ca4. Its design, flow and scripts are those of commit efaf992, and the
commits after efaf992 change only this README, `runs/` (among them `runs/signoff.csv`, recorded by
top-signoff-11c) and `doc/`. `make -j2 signoff` from a clean checkout of 1fd0ca4, with the
specification's locked limits beside it, an empty HOME and only `PATH`, `FLOW_HOME` and `PYTHON_EXE` set, ran to its end in 2
hours 17 minutes (run release-1.1, `runs/eco_1_1.rst`): the slice SIGNOFF PASS (29 passed), release
1.1's top SIGNOFF OPEN (30 passed, open: ir) on the two 'tool:' rows, the lock compared (2 of 2 at
each level) and the record compared (18 of 18 and 19 of 19), every recorded figure equal to
top-signoff-11c's and slice-signoff-3's, release 1.0's layouts rebuilt with the same DEF bytes as
its layouts of record, and every own check passing. The top is therefore not signed off at release
1.1, for the same two rows as at release 1.0. The hand-off set of release 1.1's top is written to
`build/peel_frc_eco/handoff`.

To rebuild release 1.0, clone commit 834e111 and run `make -j2 signoff` (run release-1); in a
checkout of release 1.1, `make final-peel_frc views-peel_frc` rebuilds release 1.0's top from the
frozen RTL in `build/peel_frc_pd`, byte for byte as in release-1, and that layout is the ECO's start.
To rebuild release 1.1, clone its commit and run `make -j2 signoff`: it builds release 1.0's layouts,
the ECO on them, and signs off the slice and release 1.1's top (2 hours 17 minutes in release-1.1).


Release 1.0 is commit 834e111. The commits after it up to 92e6051 change only this README and the
records and documents under `runs/` and `doc/` that describe the release runs; the later ones add
release 1.1 and leave release 1.0's RTL, testbench and layout scripts as they are. The repository
keeps no tags.

What is delivered, built by `make signoff` of commit 834e111 (or `make handoff` after it) under
`build/frc_slice/handoff` and `build/peel_frc_pd/handoff`, each set with its `SHA256SUMS`:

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
