Slice sign-off
==============

Run slice-signoff-1 takes the slice from its routed database to the final database, GDS and hand-off
views, and runs the sign-off command on it. It starts from commit 40f02cf with the uncommitted slice
changes that this record describes (ECO and final stages, GDS merge, sign-off configuration). Layout
runs used 4 threads and the sign-off run ``-j 4``.

Stages
------

The chain was first rebuilt by make from synthesis to routing, with every stage stamp removed. The
new ``7_route.def`` and ``7_route.v`` are byte-identical to those of r9 (see the slice routing
record), so r9 is the starting point of everything below.

===========  =======================  =================================================  ===============
Stage        Script                   Output                                             Run time
===========  =======================  =================================================  ===============
synthesis    ``tools/synth.tcl``      ``synth/synth.v``, 32,146 cells                    under 1 min
2 to 6       floorplan to clock tree  ``2_floorplan.odb`` to ``6_cts.odb``               1 min
7 route      ``route.tcl``            ``7_route.odb``, 0 router violations               14 min
8 ECO        ``eco.tcl``              ``8_eco.odb``, 5 cells resized, 21 nets rerouted   2.5 min
final        ``final.tcl``            ``final.odb/def/v``, ``spef/frc_slice_*.spef``     15 s
GDS          ``stream_gds.py``        ``final.gds``                                      1 min
views        ``views.tcl``            ``frc_slice.lef``, Liberty SS, TT, FF              3 x 12 s
hand-off     make                     ``handoff/`` with ``SHA256SUMS``                   --
===========  =======================  =================================================  ===============

The GDS script read the final DEF with the technology, cell and memory LEFs given by path, checked
that every via placed in the DEF was streamed (683,199 vias of 17 kinds), and took 257 cell layouts
from the platform's R, L and SL libraries. The platform has no layout for the memories, so
``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeram7_64x256`` stay empty cells, and sign-off treats
them as black boxes with their LEF pins. Streamed without the technology LEF, r9's DEF lost
638,298 of its 682,548 vias and the script stopped, as it should. The abstract written from the
final database is byte-identical to r9's; the Liberty views differ in their values.

ECO
---

On the flow's own extraction r9 left three pins over the library's 320 ps slew limit, all on long
nets with weak drivers: ``rebuffer188`` (BUFx2, 151 um to four loads) gave 389.7 ps at ``_34949_/A2``
and 389.3 ps at ``_36187_/A2``, and a scan flop (SDFHx1, 81 um) gave 327.7 ps at ``rebuffer8282/A``.

Two attempts were dropped before the adopted one:

- ``repair_design`` with an unconditional hold repair at the route stage's 6 ps margin. No hold check
  failed, but the repair padded 1,081 endpoints that it judged too narrow with 895 buffers, and 1,794
  nets needed routing again. The run was stopped; hold is now repaired only when it misses.
- ``repair_design`` alone. It put an HB1xp67 delay cell on the scan flop's net; once routed, that net
  took a 75 um detour for 20 um of distance and ``rebuffer8282/A`` read 430.3 ps. Two misses were left.

The adopted stage reads its own extraction at SS and FF, judges slews with 10% of the limit in hand
(288 ps), and sizes up the driver of each failing net within its family and threshold, retiming on the
same extracted wires, until nothing more can be sized. Every unchanged cell is locked while the
placement is legalised, the wires of each net whose cells or pins changed are removed, and the
incremental global route and the detailed router rewire them. With nothing failing, the stage writes
the routed database through unchanged. It sized ``rebuffer188`` to BUFx4, three scan flops to SDFHx2
and one OR3 to OR3x2. Fifteen pins stay over 288 ps: thirteen under 320 ps, mostly on HB1xp67 hold
and input buffers that have no larger size, and two NAND5xp2 outputs into pointer-bank enables (368
and 336 ps), where Liberty sets no limit.

==============================================  ====================  ====================
Figure                                          r9 (``7_route``)      ECO (``final``)
==============================================  ====================  ====================
Pins over 320 ps, flow extraction               3 (worst 389.7 ps)    0
Pins over 288 ps, flow extraction               28                    15
Setup WNS, flow extraction (ps)                 +40.7                 +40.7
Hold WNS at FF, flow extraction (ps)            +8.2                  +8.2
Sign-off slew, worst at SS (ps)                 366.4, 2 over         288.4, 0 over
Sign-off setup WNS, func SS (ps)                +80.5                 +81.2
Sign-off hold WNS, func FF (ps)                 +7.8                  +7.8
Router violations                               0                     0
==============================================  ====================  ====================

The r9 column of the sign-off rows comes from a run of the slack and electrical checks alone on the
r9 DEF (slice-signoff-r9), which found the two ``rebuffer188`` loads at 366.4 and 366.0 ps in both
modes and ``rebuffer8282/A`` under the limit.

Sign-off results
----------------

The whole run took 66 min 45 s and ended ``SIGNOFF FAIL`` with 26 checks passed and two failed:

::

    FAIL  structure    5 of 6 items passed, 82 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": evt_expand[1], evt_expand[2]
    PASS  slack        36 of 36 items passed, 1531 s
    PASS  electrical   13 of 13 items passed, 1530 s
    PASS  routing      6 of 6 items passed, 1830 s
    PASS  ir           2 of 2 items passed, 2537 s
    PASS  drc          3 of 3 items passed, 3382 s
    PASS  lvs          7 of 7 items passed, 323 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for frc_slice: run once with --record, and commit it

The RTL ties ``evt_expand[2:1]`` low, because the spill sequencer expands at most one pixel a cycle.
The configuration now lists them under ``[[allow]]`` with that reason, and ``--only structure`` then
passed 7 of 7 items (slice-signoff-structure). The record check needs a whole run made with
``--record`` and its table committed; none of these runs was recorded.

After the whole run, the ECO stage was changed to release only the cells that it had locked itself.
Before, it also released the 5,300 cells that earlier stages had fixed (taps among them), which the
final DEF then showed as placed. The rebuilt final database gives a byte-identical GDS, netlist and
SPEF, and a DEF that differs only in those placement states. Placement, routing, LVS and structure
were run again on it (slice-signoff-final2, 7 min) and passed.

==========================  ==================================  ===========================  ==========
Run                         Checks                              Verdict                      Time
==========================  ==================================  ===========================  ==========
slice-signoff-1             all                                 FAIL (structure, record)     66 min
slice-signoff-r9            slack, electrical on the r9 DEF     FAIL (electrical, 2 slews)   9 min
slice-signoff-structure     structure                           PARTIAL, passed              1 min
slice-signoff-final2        placement, routing, lvs, structure  PARTIAL, passed              7 min
slice-signoff-ir-feeds      ir with the top's feed points       FAIL (1.49% on VDD)          18 min
slice-signoff-ir-feeds-2    ir with the 7.2 um grid's points    PARTIAL, passed (0.65%)      16 min
==========================  ==================================  ===========================  ==========

Timing, in ps, with extracted parasitics, 5% OCV and the 35 ps and 8 ps uncertainties. No path
fails, so TNS is 0 in every mode and corner.

=====  ======  ===========  ==========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ==========
func   SS      +81.2        +27.1
func   TT      +177.3       +16.6
func   FF      +237.4       +7.8
shift  SS      +7,336.8     +27.1
shift  TT      +7,537.5     +16.6
shift  FF      +7,650.4     +7.8
=====  ======  ===========  ==========

==================================  ============================================================
Figure                              Value
==================================  ============================================================
Die, core                           187.488 x 138.24 um (25,918 um2), core 24,530 um2
Cells                               44,556 placed (no fill or tap), 5,549 um2; macros 8,578.5 um2
Utilisation                         58.2% (cells, taps and macros over the core)
Wire                                612,854 um on M2 to M5, 638,729 vias, 0 router violations
Clock                               latency 403 ps at SS, skew 24.9 ps, port skew 12.0 ps
DRC                                 0 violations (21,022 stock markers)
LVS                                 7 of 7 items, memories as black boxes
Static IR drop                      0.62% on VSS (4.33 mV), 0.40% on VDD, limit 0.75%
Power at TT                         65.8 mW, of which 51.4 mW in the memories
Bench, gate simulation              11 of 11 and 16 of 16 items
Coverage, mutants                   lines 99.5%, branches 98.2%; mutants 93.3%, control 100%
==================================  ============================================================

Recorded runs
-------------

The record check needs ``runs/signoff.csv``, which a whole run writes with ``--record``. Run
slice-signoff-record (the same layout, ``--record``) wrote it and passed every other check, but
ended ``SIGNOFF FAIL`` because the pending list still held the row for the missing record
(``fail pending/*: nothing fails under the pending row frc_slice:record: remove the row``). With
the row removed, run slice-signoff-2 repeated the whole run on the same layout into
``build/signoff/frc_slice``, where the top's levels check reads it.
It passed in 88 minutes while the top's runs shared the machine:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice is signed off on this layout, and its figures are those of slice-signoff-1 above.

Run slice-signoff-3 (commit 286c9bc, ``-j 4 --record``) repeated the whole run on a new machine,
after make had rebuilt the slice from an empty build folder (synthesis, layout at 4 threads, GDS
and views; the RTL and the flow's slice scripts are those of slice-signoff-2). It passed in
33 minutes with the same figures to the last digit (setup +81.244 ps at SS, hold +7.824 ps at FF,
65.817 mW), and the same two survivors of the mutant draw::

    PASS  mutants      2 of 2 items passed, 1968 s
            note: survivor 11 (all): rtl/frc_clock_gate.sv:9: g_engine[0].u_engine.u_p2_gate.test_enable stuck at 0 at pin SE of u_p0_gate.u_icg
            note: survivor 23 (all): rtl/frc_tile_xfer.sv:354: the value after 'if (!tx_valid) begin' inverted, in the logic of u_xfer.ptr_ce
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its DRC ran on 54 of the die's 266 windows, as in the earlier runs. The record check was not
applicable in this run, because ``--record`` writes the figures instead of comparing them.

.. image:: frc_slice_final.png
   :alt: The routed slice: its nine memories in the upper part, the cells and the M1 to M5 wiring
   :width: 600

The picture is the slice's final DEF of this layout, drawn by ``flow/frc_slice/picture.tcl``
(``make slice-picture``) without the supply straps, taps and fill; the red wires are M5.

Release bars
^^^^^^^^^^^^

Run slice-release-1 is ``signoff run signoff/frc_slice.toml --release -j 4`` on the same build
(into ``build/signoff/frc_slice_release``, 40 minutes). The release bars count coverage and mutants
by the slice's own bench alone, and nothing may be open. It passed, and its record check compared
the run's 18 figures with ``signoff.csv``::

    PASS  mutants      2 of 2 items passed, 2376 s
            note: survivor 11 (all): rtl/frc_clock_gate.sv:9: g_engine[0].u_engine.u_p2_gate.test_enable stuck at 0 at pin SE of u_p0_gate.u_icg
            note: survivor 23 (all): rtl/frc_tile_xfer.sv:354: the value after 'if (!tx_valid) begin' inverted, in the logic of u_xfer.ptr_ce
            note: survivor 90 (control): rtl/frc_tile_xfer.sv:630: '!(state == X_FILL && rx_cleared)' stuck at 1, in the logic of u_xfer.rx_ready
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Survivor 90 is the fill-ready mutant that the slice-level bench catches; at a release that bench
does not count, so it survives there (control 95%, 19 of 20).

Not run or unchecked
--------------------

- Power and IR drop are estimates: the memories count only what their Liberty views and the
  configuration's per-macro figures give, and the activity comes from a run without cell delays.
- The IR check feeds each supply over all 43 of its M5 pin straps, as the slice's share of the
  drop budget is defined (0.75% from its pins). In the top the straps are reached only where the
  top's M8 straps cross them, every 21.6 um. With those 258 crossings of the north-west copy as feed
  points (a scratch configuration, slice-signoff-ir-feeds), the drop was 1.49% on VDD (10.4 mV at
  ``input4602``, near the south edge, whose strap ends are fed from one side only) and 1.01% on VSS.
  That drop lies between the top's via stacks, so it counts in neither level's figure as configured;
  the other three copies see the crossings at other offsets and were not run. With the top's
  present grid (2.0 um M8 straps, a pair every 7.2 um) the same copy is fed at 774 VDD and 817 VSS
  crossings, and run slice-signoff-ir-feeds-2 (``--only ir``) reads 0.518% on VDD (3.63 mV at
  ``clkbuf_leaf_47_clk``) and 0.653% on VSS (4.57 mV at ``clkbuf_10_9__f_clk``), within the
  slice's 0.75%::

      PASS  ir           2 of 2 items passed, 958 s
              note: static, with ideal supplies: VDD at the 774 points of power.sources; VSS at the 817 points of power.sources

  Its configuration adds those points to ``signoff/frc_slice.toml``; ``make slice-feeds`` writes it
  with ``scripts/slice_feed_points.py`` from the top's final DEF and runs the check. For this run
  the points were taken from the top's grid stage, before routing; from the final DEF of run
  top-final-3 the script gives the same 774 and 817 points.
- Timing through the memories rests on their typical-only views with a 10% derate, so those paths
  are estimates.
- Flat timing with the top, and the slice's Liberty views against sign-off's own timing, were not run.
- Hold at FF has 7.8 ps in hand on the slice alone; only the top's flat timing shows what is left of
  it inside the top.
