=============================
Peel-FRC integration notes
=============================

Peel-FRC is delivered as one hard block, ``peel_frc``, with its four
``frc_slice`` instances and 38 SRAM macros inside. It sits between shading's
two export links, L2 and the depth unit of one render backend, and the GPU
carries 16 copies of it. The chip sees one abstract, one timing model per
corner and the ports given in the Peel-FRC interface. These notes give what
the chip needs to place, power, clock and test the block from its views.

Figures name the run that made them, and the runs table and records are in
``runs/``. The limits are the specification's (Peel-FRC specification,
section Targets).


Release 1.1
===========

Release 1.1 is release 1.0's block with one more APB register, so for the
chip only the register map changes:

- COUNTER_CLEAR at 0x02C zeroes the seven event counters when bit 0 is
  written as 1, and reads as 0. Release 1.0 answered every access at 0x02C
  with ``apb_pslverr``, and addresses above 0x02C still fail (Peel-FRC
  interface, section Counter clear).
- The ports, the outline, the pins and the abstract do not change: the LEF
  of release 1.1 is byte-identical to release 1.0's, and the bump plan that
  the final grid gives is the same.
- The timing views are written again from release 1.1's layout. They have
  the same pins (4,566 pin groups in each corner's file), but their tables
  are computed afresh from the new extraction, so their axes and values
  differ from release 1.0's throughout, and the chip must take the new
  views. No comparison of the arcs' values between the two releases was
  made.
- The GDS, netlist and SPEF change only in the spine's register area, where
  the ECO added 467 cells and removed 346 (run top-eco-1). The slices and
  their views are release 1.0's.

The hand-off set of release 1.1's top is written to
``build/peel_frc_eco/handoff`` (release 1.0's stays in
``build/peel_frc_pd/handoff`` when its own checks run with
``TOP_FINAL=build/peel_frc_pd``). The figures in the rest of these notes are
release 1.0's, top-final-4 and top-signoff-3. Release 1.1's sign-off
figures are in the README's Release 1.1 section and in the record of the
ECO (``runs/eco_1_1.rst``). In its sign-off run top-signoff-11c the top's
setup at SS is +20.5 ps, hold at FF +4.8 ps (+4.1 ps in shift mode), power
at TT 304.9 mW, and the IR figures and the own IR check are release 1.0's.
Run release-1.1, ``make signoff`` from a clean checkout of the release
commit 1fd0ca4, rebuilt the set with the same sign-off figures; its hand-off
timing sessions gave the top's func SS setup +29.7 ps and FF hold +4.5 ps
(+7.5 ps in shift mode at FF).


Hand-off set
============

``make handoff`` writes the set of each level into its ``handoff/`` folder
(``build/peel_frc_pd/handoff`` and ``build/frc_slice/handoff``), with a
``SHA256SUMS`` file over every file in it. Make first brings the layout and
the views up to date. The IR reports are taken from the analyses that have
run on that layout. Nothing in the set is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``final.gds``
     - The routed level. At the top the four slices and the kit's standard
       cells are merged in. The SRAM macros are empty cells (see Memories).
   * - ``peel_frc.lef``, ``frc_slice.lef``
     - Abstract: outline, pins and obstructions.
   * - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``
     - Timing model of each corner, each written in a session with only that
       corner loaded and from the SDC without its input driving cell, so that
       no driver delay enters the arcs. Functional mode only.
   * - ``final.v``
     - Routed netlist with scan stitched, without fill and tap cells. The
       top's netlist instantiates ``frc_slice`` as a cell.
   * - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - Parasitics of the level. ASAP7 has one set of extraction rules, so the
       three files hold the same extraction.
   * - ``peel_frc.sdc``, ``frc_slice.sdc``
     - The committed constraints of both modes. The mode is taken from the
       environment variable ``SIGNOFF_MODE`` (``func`` by default or
       ``shift``), and the port budgets call the sign-off command's SDC helper
       (``/opt/signoff/sdc.tcl``) to count from the mean clock arrival at the
       level's registers, so the file is read only where that command is
       installed.
   * - ``*_func.sdc``, ``*_shift.sdc``
     - The same constraints for one mode, as the timer holds them after
       reading the committed file on this layout at SS. Each port budget is
       given with the register clock pin whose arrival is nearest the mean
       (``-reference_pin``). Times are in ps and capacitance in fF, the
       library units. These files need no helper.
   * - ``final.odb``
     - The final database of the level.
   * - ``setup_view.tcl``
     - The set-up script of the approved view (see Approved view).
   * - ``scan_chains.rpt``
     - The top's chain order: chain, position and flop (top only).
   * - ``reports/timing_MODE_CORNER.rpt``
     - Timing of each mode at each corner (see Timing reports).
   * - ``reports/ir.rpt``
     - Static IR drop of each rail with its worst pins (see Power).

Timing reports
--------------

``scripts/handoff_timing.tcl`` runs in openroad once for each level, mode and
corner, with only that corner's libraries loaded. It reads the level's
``final.v`` and SPEF of the corner, and at the top the slices' abstract and
timing view of the corner, so the top is timed as the chip will time it.
The committed SDC is read after the parasitics with the clocks propagated, as
the sign-off command reads it. Each report gives the worst setup and hold
slack, the total negative slack and the failing endpoints, the worst slack of
every path group, the worst setup and hold path, clock latency and skew, the
slew and capacitance violators, the highest fanouts, and five paths of each
path group with their clock paths.

The reports time the flow's SPEF, which is not the sign-off command's own
extraction, and the timing views are written from the same SPEF. The
sign-off figures bind. On the same worst paths the two differ in either
direction, by up to 17 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Functional mode
     - Hand-off report (handoff-2)
     - Sign-off
     - Sign-off run
   * - Slice, setup at SS
     - +64.6 ps
     - +81.2 ps
     - slice-signoff-3
   * - Slice, hold at FF
     - +8.2 ps
     - +7.8 ps
     - slice-signoff-3
   * - Top, setup at SS
     - +29.8 ps
     - +19.2 ps
     - top-signoff-3
   * - Top, hold at FF
     - +5.2 ps
     - +4.8 ps
     - top-signoff-3

At the top the worst setup paths are inputs in both: the hand-off report's
runs from ``l2_rsp_data[93]`` into the east response register (+24.2 ps in
sign-off), and sign-off's from ``exp1_data[339]`` through its input buffer
and three hold cells into an export pool entry. The hold cells there are the
ones that the 0 ps least input delay requires at FF.
No path fails in either mode at any corner in the hand-off reports, and no
pin breaks a slew or capacitance limit. Neither Liberty nor the SDC sets a
fanout limit, so the reports list the highest fanouts (64 in both levels' reports) instead of violators.


Approved view
=============

Every cell of both levels comes from the approved view, and any cell that
the chip adds at the block's boundary must come from it too. The view is
derived from the installed ASAP7 platform by ``scripts/setup_view.tcl``
(``make view``), which writes a copy of the platform's Liberty files of every
corner and threshold, and of its cell LEFs, without the cells that the
yield data does not approve:

- every xp25 and xp33 cell,
- the xp5 XOR and XNOR cells (``XOR2xp5``, ``XNOR2xp5``).

That removes 35 cells of each of the three thresholds, 105 Liberty cells per
corner, and the script stops unless as many leave the LEFs. It also
writes the don't-use list of the flow (scan flops come only from the scan
swap and clock gates only from the RTL wrapper) and the list of Liberty files
of each corner. The own cell check (``make check-cells-peel_frc``) found
every routed cell of both levels in the view, with 14.3% SLVT instances at
the top and 4.2% in the slice against 28% (runs top-final-4 and
slice-signoff-3).


Outline, pins and layers
========================

The block is 385.56 x 427.68 um (0.1649 mm2): two slice outlines and a
10.584 um channel across, and two slices, a 140.4 um spine and two 5.4 um
port rows high. The pins below are those of the abstract of run
top-final-4, measured from the block's south-west corner. Every signal pin
is on the outline's edge.

.. list-table::
   :header-rows: 1
   :widths: 30 10 40 20

   * - Pins
     - Edge
     - Place
     - Layer
   * - ``exp0_*``, ``exp1_*``
     - north
     - bit beside bit in pairs, folded out from the centre,
       x = 54.9 to 330.3 um, with valid and ready at x = 192 to 193 um
     - M7
   * - ``l2_req_*``
     - south
     - west of the channel, x = 118.4 to 186.4 um
     - M7
   * - ``l2_rsp_*``, ``l2_link_up``
     - south
     - east of the channel, x = 199.1 to 265.1 um
     - M7
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - in the channel, x = 190.9 to 194.7 um
     - M7
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     - south-east corner, x = 372.9 to 383.4 um
     - M7
   * - ``dep_in_*``
     - west
     - middle of the spine, y = 189.2 to 238.3 um
     - M4 and M6, alternately
   * - ``dep_out_*``
     - east
     - middle of the spine, y = 189.2 to 238.3 um
     - M4 and M6, alternately
   * - ``scan_in[*]``, ``scan_out[*]``
     - west and east
     - along the spine's edges, y = 144.6 to 283.0 um, each slice's chains
       on its own side and the top's split between the two sides
     - M4 and M6

The block routes signals on M1 to M7. M8 and M9 carry its power grid.

Keep-outs
---------

- The abstract obstructs M1 to M9 and the threshold layers over the whole
  outline. The chip places no cell and routes no wire over the block, and
  reaches each pin from outside on the pin's own layer.
- The north and south port rows (5.4 um) and the channel between the slices
  hold no cells, so the wires from the edge pins reach the spine directly.
  These keep-outs lie inside the outline and ask nothing of the chip.
- Each slice keeps a 2.0 um halo along its port edge, where the top holds
  no supply shape above M4.


Power
=====

The block has one supply (``VDD``) and one ground (``VSS``). Their pins are
the M9 straps of the top's grid, 4.0 um wide over the whole height: ``VDD``
at x = 0, 22.5, 45 um and on every 22.5 um to 360 um, ``VSS`` at
x = 11.25 um and every 22.5 um to 371.25 um. The abstract also shows the ends
of the M8 straps and of the cell rails at the west and east edges. The chip
connects to the M9 straps only.

Bump plan
---------

The block's IR drop holds only with bumps on its M9 straps at the plan's
pitch. Rows of ``VDD`` and ``VSS`` bumps alternate every 22.5 um. Along a row
each rail has a bump every 45 um, and the next row of the same rail, 45 um
away, is shifted by 22.5 um onto the straps between. That gives 80 ``VDD``
and 77 ``VSS`` bumps. ``signoff/peel_frc.bumps.toml`` holds the plan with
three feed points on the strap under each pad (240 and 231 points).
``scripts/bump_plan.py`` writes it from the final grid, and
``make check-bump-plan`` fails when the committed plan differs. The IR
analyses take each feed point as an ideal source, so any drop above M9 in the
chip's grid and package comes on top of the block's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load at TT (0.7 V)
     - Power
     - Current per rail
     - Run
   * - Block
     - 304.8 mW
     - 435 mA
     - top-signoff-3
   * - Each slice
     - 65.8 mW (51.4 mW in its memories)
     - 94 mA
     - slice-signoff-3
   * - Spine with the tile-state banks
     - 41.5 mW
     - 59 mA
     - top-signoff-3
   * - Per bump, block current evenly shared
     - --
     - 5.4 mA (``VDD``), 5.7 mA (``VSS``)
     - top-signoff-3

The activity comes from the testbench's sustained workload run without cell
delays, and the memories count only their Liberty power and the configured
4 mW and 2 mW per macro, so these figures are estimates.

IR-drop budget
--------------

The specification allows 2.5% of the supply on each rail, shared out between
the levels because their drops add. A slice has 0.75% from its M5 pins to its
cells, and the top has 1.75% from the bumps to the slices' pins and the
spine's cells.

- The slice's drop is counted in the slice, from its own pins. Its sign-off
  run feeds each rail over all 43 M5 pin straps and reads 0.40% on ``VDD``
  and 0.62% on ``VSS`` (slice-signoff-3). Fed only where the top's final M8
  straps cross those pins, it reads 0.52% and 0.65%
  (slice-signoff-ir-feeds-3, on the final grid of top-final-4).
- The top's drop is counted from the bumps to the slices' pins. The own
  check ``make check-ir-peel_frc`` spreads each slice's current over the
  nodes of its supply pins, so the drop inside the slice is not counted
  twice. It reads 0.816% on ``VDD`` and 1.064% on ``VSS`` (top-final-4, with
  the instance powers of top-signoff-3), the worst at slew buffers in the
  spine's last logic row beside the north slices. With the slice's drop fed
  at the top's stacks the block's totals are 1.33% on ``VDD`` and 1.72% on
  ``VSS`` against 2.5%.
- The sign-off command's IR check draws each slice's current at one point of
  each of its pin straps, so its figure at the slices holds drop along the
  slices' own straps. It reads 3.93% on ``VDD`` and 3.07% on ``VSS``
  (top-signoff-3), of which about 2.1% and 1.9% lie along the slice's own
  0.12 um straps next to the draw points, and 0.73% and 0.96% at the spine's
  cells. Both rows are listed as misses of the tool, with the own check
  standing in.

The top's ``reports/ir.rpt`` gives both analyses per rail with their worst
ten pins, and the slice's gives its sign-off run and, where it has run on the
slice's present layout, ``make slice-feeds``. The report is taken from those
runs as they stand. It fails when one of them is missing or older than the
layout, never on the figure itself.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Clock
     - Requirement
   * - ``clk``
     - ``core_clk``
     - 1.11 ns. ``scan_clk`` (10 ns) in shift mode.
   * - ``pclk``
     - ``apb_clk``
     - 10 ns, asynchronous to ``clk``. No phase or frequency relation is
       assumed. ``scan_clk`` in shift mode, from the same source as on
       ``clk``.
   * - ``rst_n``
     - async
     - Active low, asserted for at least 3 ``clk`` cycles with ``clk``
       running. Synchronized inside on both edges.
   * - ``presetn``
     - async
     - Active low, asserted for at least 3 ``pclk`` cycles with ``pclk``
       running. Synchronized inside on both edges.

Latency and skew at the ports
-----------------------------

Every port budget counts from the mean clock arrival at the block's own
registers, as the SDC's helper measures it and as the timing models give it.
The budgets therefore assume that the chip's registers on these paths are
clocked together with that mean arrival, 663.4 ps after the edge at ``clk``
at SS, and any difference between the two comes off a budget. The figures below are the sign-off
command's clock check of run top-signoff-3 (functional mode). The limit on
the port registers' spread is 5% of the period (55.5 ps on ``core_clk``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` mean register arrival
     - 663.4 ps
     - 472.0 ps
     - 364.3 ps
   * - ``apb_clk`` mean register arrival
     - 689.4 ps
     - 482.0 ps
     - 363.7 ps
   * - ``core_clk`` port registers, farthest from the mean (9,238 registers)
     - 11.8 ps
     - 11.2 ps
     - 10.3 ps
   * - ``apb_clk`` port registers, farthest from the mean (80 registers)
     - 0.7 ps
     - 0.8 ps
     - 0.9 ps

The top's clock skew is 31.1 ps and its worst clock-pin slew 25.6 ps at TT
against 60 ps. Inside the block, each slice's mean register arrival lies -10.2
to +0.3 ps after its earliest launching top register at SS (-2.9 to +3.0 ps
at FF), within the 15 ps that the slices' input budgets assume
(``make clock-report-peel_frc``, top-final-4).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Delay outside the block
     - Clock
     - Hold (least delay)
   * - ``exp*``
     - 500 ps
     - ``core_clk``
     - 0
   * - ``l2_*``
     - 610 ps
     - ``core_clk``
     - 0
   * - ``dep_*``
     - 445 ps
     - ``core_clk``
     - 0
   * - ``apb_*``
     - 5 ns
     - ``apb_clk``
     - 0
   * - ``scan_en``, ``test_mode`` (functional mode)
     - 100 ps
     - ``core_clk``
     - 0
   * - ``scan_in``, ``scan_out`` (functional mode)
     - 555 ps
     - ``core_clk``, chain 29 on ``apb_clk``
     - 0
   * - every port in shift mode
     - 2 ns
     - ``scan_clk``
     - 0

Every input is timed as driven by a ``BUFx4`` cell, and every output drives
10 fF. ``rst_n`` and ``presetn`` are bounded to one period of their own
clock without clock latency and have no hold check.

Reset and link-up sequencing
----------------------------

Either reset may be asserted alone and at any time, and no order between them
is required. The Peel-FRC specification, section Reset of one domain, says
what each does, and the Peel-FRC interface, section Reset at the ports, gives
every port cycle by cycle. The depth-return bus passes through a core reset.
Below, R1 is the first rising edge of ``clk`` at which ``rst_n`` is low and D1
the first at which it is high again.

- ``exp*_ready`` can be high up to the cycle after R2 and ``l2_link_up`` is
  unchanged up to then. Both are low from the cycle after R3. A quad taken at
  R3 or earlier is lost with the rest of the core state.
- ``l2_req_valid`` and ``l2_rsp_credit`` can be high up to the cycle after R3
  and are low from the cycle after R4. L2 ignores both, because
  ``l2_link_up`` is already low.
- The tile state is initialised at D4 to D259. ``exp*_ready`` and
  ``l2_link_up`` rise in the cycle after D260, so the first quad can be taken
  at D261, and the first response credit is pulsed in the cycle after D261.
- L2 must have acted on the link going down (dropped partial packets, cleared
  both credit counts, cancelled unanswered requests) within the 256 cycles of
  the initialisation, and grants its request credits afresh after
  ``l2_link_up`` rises. The Peel-FRC interface, section Link up, lists
  every obligation.
- The core-ready flag is low from the cycle after R4, and STATUS[0] follows
  it within 3 ``pclk`` cycles. STATUS[0] rises within 3 ``pclk`` cycles
  after ``l2_link_up``.


Partners
========

Export senders
  A valid/ready link each, one quad per cycle. The sender may hold a quad
  for as long as ``exp*_ready`` is low, including the whole of a core reset
  and initialisation.

L2
  L2 must meet the obligations in the Peel-FRC interface, section Obligations
  of L2. It must never let the block hold more than 31 request credits, and
  send a response beat only with a response credit, because a beat sent
  without one is lost.

Depth unit
  The bus has no back-pressure and a fixed latency of 3 ``clk`` cycles. The
  stages have no reset, so ``dep_out_valid`` is unknown after power-up until
  ``dep_in_valid`` has been driven for 3 cycles. The driver of ``dep_in_valid``
  must hold it at a known level from the first clock edge.

APB
  APB3 with 12-bit byte addresses. The master must allow wait states,
  because accesses to core-side registers take several ``pclk`` cycles. They
  fail with PSLVERR while the core is in reset or initialising. The register
  map is in the Peel-FRC interface, section APB registers.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``scan_en``
     - High while shifting, low for capture and in functional use.
   * - ``test_mode``
     - High for the whole scan test, low in functional use. It opens every
       clock gate through its test enable.
   * - ``scan_in[125:0]``, ``scan_out[125:0]``
     - One chain each. Bits 29:0 are the top's chains and bit
       ``30 + 24*s + k`` is chain k of slice s.

There are two modes. In the functional mode ``core_clk`` and ``apb_clk`` run
as above, with ``scan_en`` and ``test_mode`` held low. In the shift mode one
10 ns ``scan_clk`` drives both ``clk`` and ``pclk``, with ``scan_en`` and
``test_mode`` high. A chain of buffers at ``pclk`` delays the APB tree to the
core tree's mean arrival, so that the two register groups shift into each
other without a hold miss.

Every chain holds at most 400 flops of one clock tree. The top's chains 0 to
28 hold its 11,240 ``core_clk`` flops (387 or 388 each) and chain 29 its 85
``apb_clk`` flops. A slice has 24 chains of 282 flops, 271 in the last. The
chains are stitched by location after placement, so the order is given by
the hand-off netlist and, at the top, by ``scan_chains.rpt``. The ASAP7 scan
flop has only an inverted output, so the data inverts along a chain. Every
one of the 126 chains shifted a flush and a pattern in simulation of the
routed netlists (``make check-scan-peel_frc``, top-final-4). No ATPG patterns
are delivered.


Memories
========

The block holds 38 SRAM macros of the kit: in each slice four
``fakeram_256x128``, four ``fakeram7_256x32`` and one ``fakeram7_64x256``, and
two ``fakeram_256x64`` in the top. The kit gives them a typical view only,
with no layout.

- Timing through the macros rests on that typical view at every corner,
  with a 10% derate in the pessimistic direction on their arcs (read data
  10% earlier on early paths, 10% later on late ones) and on their setup and
  hold checks (55 ps for the view's 50 ps), in both modes and at both levels,
  in the SDC files of the hand-off sets too. Every figure on a path that
  touches a macro is an estimate.
- The GDS holds each macro as an empty cell of its LEF outline. DRC and LVS
  took them as black boxes with their LEF pins. The chip must merge the real
  macros' layouts and run DRC and LVS again.
- Power and IR drop count only their Liberty power and the configured 4 mW
  per 256x128 or 64x256 macro and 2 mW per smaller one.
- The project simulates with its own behavioural models in ``models/``, in
  which a write replaces the word. The kit's models OR a write into the old
  word.


Figures of the layout of record
===============================

.. The figures of this section belong to the top's layout of record. When a
   new one is recorded in runs/, its run names and figures replace the table.

The table holds the figures of the top's layout of record, run top-final-4,
with its sign-off run top-signoff-3 and the hand-off reports on the same
databases (commit 286c9bc). The slice's layout of record is that of
slice-signoff-1 to -3. Run release-1, ``make signoff`` from a clean checkout
of the release commit 834e111, rebuilt both layouts with the same final
databases and gave every figure of the table again (runs/ record: Release
1.0 runs).

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - Standard cells, top (routed)
     - 63,117 (8,786 um2), of which 6,581 hold cells and 128 repair buffers
       on global routes
     - top-final-4
   * - Setup, functional, SS
     - +19.2 ps (sign-off), +38.6 ps (flow), +29.8 ps (hand-off report)
     - top-signoff-3, top-final-4
   * - Hold, functional, FF
     - +4.8 ps (sign-off), +5.2 ps (hand-off report)
     - top-signoff-3, top-final-4
   * - Shift mode
     - met at every corner, hold +4.1 ps at FF
     - top-signoff-3
   * - IR drop, own check
     - ``VDD`` 0.816%, ``VSS`` 1.064% against 1.75%
     - top-final-4
   * - IR drop, sign-off
     - ``VDD`` 3.93%, ``VSS`` 3.07% at the slices' draw points; 0.73% and
       0.96% at the spine's cells
     - top-signoff-3
   * - Power at TT
     - 304.8 mW
     - top-signoff-3
   * - Clock, ``core_clk`` mean arrival at SS
     - 663.4 ps, port registers within 11.8 ps
     - top-signoff-3


Crosstalk at the boundary
=========================

The block's crosstalk was measured on release 1.1's layouts (runs/ record:
crosstalk) and misses the specification's limits, so no crosstalk margin can
be handed to the chip. The hand-off views did not change: they are release
1.1's, timed on the sign-off extraction with each coupling grounded once.
The flat measurement merged the slices into the top and kept 6,897 fF of
coupling between the top's wires and the slices' (neither level alone sees
it), and the long port wires over the slices are among the worst victims in
both delay and glitch. The chip should therefore keep these on the port
paths until a release meets the limits:

- No chip wire over the block below M8. The top routes on M1 to M7 and its
  power grid takes M8 and M9.
- Every input driven at least as strongly as a BUFx4 and settled 500 ps
  (export), 610 ps (L2) and 445 ps (depth-return bus) into the cycle, as the
  SDC assumes. The glitch check reads an input's holding resistance from
  that driver, and a weaker one raises every port net's peak.
- No credit taken from the views' port timing for crosstalk. Flat, the
  export, L2 and depth-return inputs miss hold by up to 259 ps at SS and
  120 ps at FF under the windows reading, against +4.8 ps in sign-off.


Open items
==========

The design is not signed off at the top, so the hand-off set comes from the
best routed databases and carries these open items. The README keeps the
sign-off status.

- IR drop at the top, in the sign-off command: 3.93% on ``VDD`` and 3.07% on
  ``VSS`` at the slices' draw points (top-signoff-3) stand as misses of the
  tool, with the own check standing in (0.816% and 1.064%; see Power).
- The top's margins are thin: +19.2 ps of setup at SS and +4.8 ps of hold
  at FF in sign-off. The worst setup paths are inputs whose hold cells the
  0 ps least input delays require.
- Crosstalk misses its limits by far at both levels and flat (run xtalk-1;
  see Crosstalk at the boundary). The hand-off views carry no crosstalk
  figure.
- The memories have no layout and typical-only timing (see Memories).
- The top's DRC judged a sample of windows: the 336 of 1,677 that the
  sign-off command drew in top-signoff-3, and 336 in each of two runs with
  other seeds (top-drc-seed2 and -3), all passing.
- The top's ``signoff run --release`` (run top-release-1) fails on the two
  IR rows above alone; at a release nothing may stand open.
- A rebuild does not repeat every file byte for byte: in release-1 the
  slice's GDS held the same cells, shapes and instances in another cell
  order, and its two hand-off SDC files two ``set_timing_derate`` lines in
  another order, so their sums in ``SHA256SUMS`` differ from the first
  build's. The other files of both sets, the top's GDS among them, came out
  the same. The cause was not traced.
- The timing views and the hand-off reports rest on the flow's extraction.
  Its worst setup slack is 16.6 ps below the sign-off command's in the slice
  and 10.6 ps above it at the top (slice-signoff-3 and top-signoff-3); on the
  top's L2 input ``l2_rsp_data[93]`` the two differ by 5.6 ps. The top's
  worst paths enter at link inputs, so the top's timing views may show up to
  about 11 ps more setup margin there than sign-off finds. The views
  themselves were not compared with sign-off.
- The Liberty views hold the functional mode only. The shift mode is timed
  in the hand-off reports and in sign-off, but no shift-mode view is written.
- Surviving mutants change nothing that the specification defines: at the
  top a PREADY condition reachable only through an illegal APB setup phase
  and a stuck spill chip enable, in the slice a clock gate's test enable and
  an earlier pointer-bank read with the same data.
- Two faults of the open tools are worked around, not waived. They touch the
  testbench and the mutant flow, not the views (runs/ record: first
  testbench runs).
