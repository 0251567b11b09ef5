========================
Peel-FRC specification
========================

Peel-FRC recompresses the 8x MSAA color that shading exports for one render
backend of the GPU. Shading sends 2x2 pixel quads with eight samples per pixel
and a 32-bit RGBA8 color per sample. For every pixel we keep up to four
distinct fragment colors and a 2-bit pointer per sample. When a pixel's samples
hold more than four distinct colors, we expand it and store all eight sample
colors. Tiles of 8x8 pixels are kept resident in four slices and move to and
from L2 over a credit link. An APB register file holds the enables, a flush
command, the clear color and event counters.

The block is four identical hardened slices (``frc_slice``) placed 2x2 around
a horizontal spine of top logic (``peel_frc``), on ASAP7 with the approved cell
view. Everything runs on the 900 MHz core clock except the APB registers, which
run on an asynchronous 100 MHz clock.

Bit layouts, port lists, link protocols and the register map are given in the
Peel-FRC interface. This document gives the function, the floorplan and
clocking, and the sizes and margins that we derive from them.


Function
========

Quads and steering
------------------

Two export links each deliver one quad per cycle. A quad carries a 13-bit
screen tile number (128 x 64 tiles of 8x8 pixels), the quad's position in the
tile (4 bits), a 32-bit sample coverage mask and 1024 bits of color. Samples
that are not covered keep their old color. The quad goes to slice
``{tile_y[0], tile_x[0]}``, so neighbouring tiles land in different slices and
every tile always lands in the same one.

The top keeps a pool of three entries per link. Each slice takes the oldest
entry for that slice, and of two quads that arrived in one cycle the one from
link 0 counts as older. Quads of one tile are therefore processed in arrival
order, the last quad to a sample decides its color, and a quad waiting for a
busy slice does not hold back quads for the other slices.

Pixel update
------------

This rule is normative. The reference model of the testbench implements it.

- Covered samples take the new color, and uncovered samples keep theirs.
  Colors are compared exactly (32-bit equality).
- In a pixel that is not expanded, a covered sample whose color equals a valid
  slot reuses that slot. Covered samples that match no valid slot and share a
  color get one new slot between them.
- A slot is free for this quad when it is not valid, or when no uncovered
  sample points to it and no covered sample of this quad matches it.
- New colors take free slots, lowest index first, in the order of their first
  sample.
- If there are more new colors than free slots, the pixel expands. Its eight
  final sample colors go to a spill row, and the pointer word records the
  expanded flag and the spill row. The fragment row is then unused.
- After the update, exactly the slots that some sample points to are valid.

Valid slots therefore always hold distinct colors, and a pixel expands exactly
when its final samples hold more than four distinct colors. An expanded pixel
stays expanded while its tile is resident and across evict and fill. Nothing
collapses it. A quad that covers samples of an expanded pixel replaces those
samples' colors in its spill row.

Memories
--------

Every macro is single-ported (one read or one write per cycle). The kit has a
typical-only Liberty view for them, with read data 218 ps after the clock and
50 ps setup and hold on every input. Timing takes 10% off them in the
pessimistic direction, as for every cell with only a typical view: the read
data come 10% earlier on early paths and 10% later on late ones, and the setup
and hold checks are both 10% larger, 55 ps. Timing figures that rest on these
views are estimates. Every macro has its pins on its left edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Memory
     - Macro (um)
     - Count
     - Contents
   * - Fragment bank
     - ``fakeram_256x128`` (16.72 x 84.0)
     - 4 per slice
     - One bank per pixel position in the quad. Row ``{tile slot, quad}``
       holds the pixel's four slot colors.
   * - Pointer bank
     - ``fakeram7_256x32`` (8.36 x 42.0)
     - 4 per slice
     - Same rows. Eight sample pointers, four slot-valid bits, the expanded
       flag and the spill row.
   * - Spill
     - ``fakeram7_64x256`` (33.25 x 46.8)
     - 1 per slice
     - One row per expanded pixel with its eight sample colors.
   * - Tile state
     - ``fakeram_256x64`` (16.72 x 42.0)
     - 2 in the top
     - A 4-bit state per screen tile, even and odd tiles in separate banks.

That is 36 macros in the slices and 2 in the top. The kit's models OR a write
into the old word and the spill macro ships an empty stub, so the project
carries one behavioural model per macro, in which a write replaces the word.


Targets
=======

The limits below bind at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.
Hold is also checked at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Limit
   * - ``core_clk`` on ``clk``
     - 1.11 ns (900 MHz)
   * - ``apb_clk`` on ``pclk``
     - 10 ns, asynchronous to ``core_clk``
   * - ``scan_clk`` (shift mode) on ``clk`` and ``pclk``
     - 10 ns
   * - Clock uncertainty
     - 35 ps setup, 8 ps hold
   * - Input and output delay
     - export 500 ps, L2 610 ps, depth-return bus 445 ps, APB 5 ns
   * - Depth-return bus
     - exactly 3 register stages
   * - Update to the next quad on the same pixels
     - at most 4 cycles after the bank read
   * - Starting utilization per slice
     - 52%
   * - Channels between slices
     - at most 12 um
   * - Routing layers
     - slices M1 to M5, top M1 to M7, power on M8 and M9
   * - SLVT share
     - at most 28% of the instances of each level
   * - Static IR drop
     - 2.5% per rail, shared out between the levels (see Power and IR drop)
   * - Scan
     - full scan, clock gating, chains of at most 400 flops
   * - Approved view
     - no xp25 or xp33 cell, no xp5 XOR or XNOR

The approved view is derived from the installed kit by the set-up script,
which binds every level and every inserted cell to it.


Floorplan
=========

The floorplans below are the ones the layout scripts build. Their sizes are
derived under Sizes and margins.

::

   north edge (M7): exp0_* and exp1_* bit beside bit, in pairs folded
   out from the die centre
   +---------------------- port row, no cells ------------------------+
   | u_slice0 (R0)                 | ch | u_slice1 (MY)               |
   | F0 F2 P0/P2 SPILL P1/P3 F1 F3 |    | mirror image of u_slice0    |
   | logic, pins by pixel along the spine edge                        |
   +------------------------------------------------------------------+
   dep_in_*  | spine: export pool, steering, L2 link, tile state,   | dep_out_*
   scan_*    | depth stages, APB, reset synchronizers, clock root   | scan_*
   (west)    |                                                      | (east)
   +------------------------------------------------------------------+
   | u_slice2 (MX)                 | ch | u_slice3 (R180)             |
   +---------------------- port row, no cells ------------------------+
   south edge (M7): l2_req_* west of the channel, l2_rsp_* and
   l2_link_up east of it, clk, rst_n, scan_en and test_mode in the
   channel, apb_*, pclk and presetn at the south-east corner

Top
---

- Each slice faces the spine with its port edge. The four copies are one
  abstract placed as R0 (NW), MY (NE), MX (SW) and R180 (SE), with a
  10.584 um channel between the east and west copies.
- Each bit of ``exp0_`` enters beside the same bit of ``exp1_``, because both
  feed one pool column. The pairs run outward from the die centre,
  alternately west and east, in the order in which the matching ``q_`` pins
  of the slices stand away from the channel. A pool column can then sit
  between its export pair and the ``q_`` pins of a near and a far slice, which
  are mirror images about the centre. The plan's pins, ``exp0_`` over the west
  half and ``exp1_`` over the east half, mirrored the ``q_`` pins, so the
  placer scattered the pool's bit columns over the whole spine (Peel-FRC design
  review, IM-1).
- The L2 request pins stand west of the channel, and the response pins and
  ``l2_link_up`` east of it. The clock, the core reset, ``scan_en`` and
  ``test_mode`` stand in the channel, as near to every slice as to the spine.
- The depth pins sit at the middle of the spine's west and east edges,
  alternately on M4 and M6. The depth stages stand near the west edge, the
  centre and the east edge of the spine.
- Each slice's scan ports stand on the spine edge of its own side, the north
  slice's at the north end of that edge and the south slice's at the south
  end. The top's own chains are split between the two south ends. With every
  scan pin at the south-west corner, the east slices' chain ports missed the
  core clock in the functional mode.
- The port rows and the channel hold no cells. Hard placement blockages keep
  them empty, because the legalizer had moved cells from over the south
  slices into the south port row, far from the rest of their logic
  (Peel-FRC design review, IM-3). The port buffers stand at the spine's
  edge, and the wires over the slices are timed unbuffered.
- The two tile-state banks stand at the west and east ends of the spine with
  their pins facing inward, clear of the centre, where the east-west load is
  highest.
- The top routes on M1 to M7 and crosses the slices only on M6 and M7. M1 to
  M4 over a slice belong to the slice except a 1 um band at its port edge,
  and M5 over the slices carries the supply vias. The export links run south
  over the north slices on M7, and the L2 link runs north over the south
  slices on M7.
- The top's power grid is on M8 and M9, with stacked vias down to the slices'
  M5 pins and to the spine's rails.

Slice
-----

- The macros stand in one row flush with the slice's far edge, in seven
  columns ordered by engine: F0 F2 P0/P2 SPILL P1/P3 F1 F3 (F for fragment
  bank, P for pointer bank, with the pointer banks stacked two high). Engine
  e serves pixels e and e + 2, so engine 0's banks fill the west half and
  engine 1's the east half. With the plan's order, F0 F1 P0/P1 SPILL P2/P3 F2
  F3, each engine's wiring spanned the slice (Peel-FRC design review, IM-2).
- Every macro is placed R0, so all pins face west. Each column has a channel
  on its pin side, sized by the column's pin count, for the escape routes and
  the hold buffers at the macro inputs. A soft blockage over each channel
  keeps the global placer out and leaves the channel to repair.
- Every port is on the spine-facing edge, on M3 and M5. The ``q_data``,
  ``q_mask``, ``tx_data`` and ``rx_data`` buses are cut by pixel, and each
  pixel's bits stand under its own fragment bank. From west to east the
  groups are pixel 0, pixel 2, the controls and test ports, pixel 1 and
  pixel 3, each over a share of the edge in proportion to its pin count.
- The macros' clock pins join the register clock tree, so the skew between a
  register and the macro it feeds stays small, and so does the hold repair
  at the 990 macro inputs.
- Slices route on M1 to M5 and have their power pins on M5.

The first floorplan, with a 127.44 um core, stopped the detailed router at
46,580 violations, because the channels in front of the macros had fewer
vertical tracks than the macros have pins (runs/ record: slice floorplan).
Each channel is now sized to give every pin of its column a vertical track of
its own on M3 and M5 at 70% use, and the core is 183.17 x 133.92 um inside a
187.488 x 138.24 um outline. The slice then routes with no violation and
passes sign-off (runs/ records: slice route, slice sign-off).


Clocking and reset
==================

Clocks
------

- ``core_clk`` (1.11 ns) on ``clk`` clocks the slices and all top logic except
  the APB register file. The top's tree is balanced to the slices' insertion
  delay as their timing views give it.
- ``apb_clk`` (10 ns) on ``pclk`` clocks the APB register file. It is
  asynchronous to ``core_clk``.
- In shift mode one ``scan_clk`` (10 ns) drives both ``clk`` and ``pclk``. The
  APB tree is then about 500 ps shorter than the core tree, which would fail
  hold on every path between the two register groups, so a chain of buffers
  at the ``pclk`` port delays the APB tree to the core tree's mean arrival.
  In functional mode the two clocks are asynchronous and their crossings are
  bounded without clock latency, so the delay costs nothing there.
- Clock gates sit behind a wrapper on every wide register group that has a
  valid (export pool entries, depth stages, L2 request and response registers,
  pipeline registers). The gate's test enable is ``scan_en`` or
  ``test_mode``, so every gate is open while shifting.

Crossings
---------

Every signal between the two clock domains passes a 2-flop synchronizer or is
held stable by a handshake. The APB side sends the block and slice enables as
levels through synchronizers. A core-side register access uses a 4-phase
request and acknowledge, each synchronized, with address, write data and read
data held while the request or the acknowledge is high. The core-ready flag is
synchronized into ``apb_clk``. The held buses are bounded by a maximum delay
and carry no hold check across the crossing.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core and
``presetn`` for APB. Each passes a reset synchronizer of two plain flops that
synchronizes both edges, so the synchronized reset is an ordinary timed
signal. Every flop resets synchronously from it, because the scan flops have
no reset pin. Only the flops that drive the ready and link-up ports take the
synchronized core reset directly. The rest of the top and every slice
register it once more for fan-out, so their logic enters and leaves reset one
cycle after the ports, and no port takes a transfer into logic that is in
reset. The depth-return stages have no reset.

A reset pulse must last at least 3 cycles of its own clock, with the clock
running. After the core reset ends, the top initialises the tile state (256
cycles, both banks in parallel) before any port opens. The Peel-FRC interface
gives the cycle-exact behaviour at each port.


Sizes and margins
=================

The cell and flop counts here come from the first synthesis, 2026-12-20
(runs/ record: first synthesis). It read the top RTL of commit c16a9a1, with
the slice RTL of commit 7a75560, at the slow corner of the approved view.
Its figures are synthesis estimates with ideal clocks and no wires. The
outline is fixed at RTL freeze from the measured cell area.

RTL freeze
----------

The RTL is frozen at commit 04fb5cc, the last commit that changes ``rtl/``.
A later RTL change names the report, review finding or failing test that
asks for it. The measured cell areas at freeze are below. Synthesis counts
the kit's cells of the first netlist (runs/ record: first synthesis, with
the netlist rebuilt from the frozen RTL), and the routed figures are the
sign-off command's placement figures and the own cell check on the final
netlists (runs/ records: slice sign-off, top sign-off). Standard cells
exclude fill and taps.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Cells, synthesis
     - Flops
     - Cell area, synthesis (um2)
     - Cells, routed
     - Cell area, routed (um2)
     - Macro area (um2)
   * - ``frc_slice``
     - 32,146
     - 6,757
     - 3,905
     - 44,556
     - 5,549
     - 8,578.5
   * - ``peel_frc`` own logic
     - 35,565
     - 11,325
     - 5,272
     - 63,117
     - 8,786
     - 1,404.5
   * - Whole block
     - 164,149
     - 38,353
     - 20,892
     - 241,341
     - 30,982
     - 35,718

Release 1.1 changes the RTL after freeze for one reason: software could zero
the seven event counters only with a core reset, which also drops the tile
state and closes the links. It adds the COUNTER_CLEAR register (the Peel-FRC
interface, section Counter clear) to the top's two register units,
``frc_apb_regs`` and ``frc_core_regs``. The frozen RTL in ``rtl/`` stays as
release 1.0 built it, and the change is a patch in ``eco/`` that make applies
to a copy. The layout takes it as a functional ECO on release 1.0's routed
top, and the slices do not change.

Routing adds about 40% to a slice's cells and 77% to the top's (run
top-final-4). The top's growth is mostly hold cells, 6,581, of which 4,539 sit
on the inputs of the export, L2 and depth links, whose least input delay of
0 ps requires them, and the clock tree; the design repair on global routes
adds 128 buffers. The earlier layout top-final-3 had 94,857 cells, with
21,853 buffers against coupling that no limit asked for and 17,113 hold
cells, most of them padding.

Slice and engine count
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 20 30

   * - ``ENGINES``
     - Cells
     - Flops
     - Quad slot
     - Block throughput
   * - 2 (kept)
     - 32,155
     - 6,757
     - 2 cycles
     - 2 quads per cycle
   * - 1 (trial)
     - 26,597
     - 5,512
     - 4 cycles
     - 1 quad per cycle

``ENGINES`` = 1 comes nearest the planned 26,000 cells of a slice. It takes a
quad every 4 cycles, though, so the block would take 1 quad per cycle against
the required 2, and the sustained workload could not reach its bound of 1,980
quads per 1,000 cycles. We keep ``ENGINES`` = 2 and restate the slice at about
32,000 cells. The second engine costs about 5,600 cells and 1,245 flops.

The slice's macro area is 4 x 1,404.5 + 4 x 351.1 + 1,556.1 = 8,578 um2. At
synthesis its cells take 4,086 um2 (about 0.127 um2 per cell). At the 52%
starting utilization (cells and macros over the core) the core needs
(8,578 + 4,086) / 0.52 = 24,354 um2.

The core's width is the macro row and its channels. The seven macro columns
are 116.9 um wide, and the channels take 75.8 um (10.79, 10.79, 8.88, 14.91,
8.88, 10.79 and 10.79 um from west to east), which gives 192.67 um. A height
of 127.44 um then gives 24,554 um2, or 51.6% at the start (runs/ record:
slice floorplan). With a 2.16 um margin the slice's outline is
196.99 x 131.76 um. The macro row takes 84 um of the height and leaves a
43 um strip along the port edge for the logic. The routed slice has a
different aspect (see Floorplan): its core is 183.17 x 133.92 um and its
outline 187.488 x 138.24 um.

The slice has 2,216 pins, all on its port edge:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Group
     - Pins
   * - ``q_`` (quad in, with ready)
     - 1,075
   * - ``tx_`` (evict beats and fill requests, with ready)
     - 530
   * - ``rx_`` (fill beats, with ready and cleared)
     - 515
   * - ``cfg_``
     - 34
   * - ``evt_``
     - 10
   * - scan (24 chains in and out, ``scan_en``, ``test_mode``)
     - 50
   * - ``clk``, ``rst_n``
     - 2

The final 187.488 um edge offers 5,208 tracks on M3 (36 nm pitch) and 3,906
on M5 (48 nm), so the pins take 24% of the tracks.

Top and die
-----------

The first synthesis gives the top's own logic 35,542 cells and 11,325 flops,
against the 14,000 cells first planned and the 24,000 we estimated before
synthesis. The export pool holds 6 x 1,073 flops and the depth stages
3 x 513. The L2 link's beat registers, control, the APB registers and the
counters make up the other 3,348, of which the per-side request registers
and the response register's second data copy (see Top) add 1,040. The four
6:1 quad selects take about 17,000 cells. The whole block is then
4 x 32,155 + 35,542 = 164,162 cells at synthesis, with 38 macros
(35,718 um2), against the 118,000 placed cells first estimated. Nothing is
cut to meet an estimate.

The die is built around the slice's outline: two slices and the 10.584 um
channel across, and two slices, the spine and two 5.4 um port rows high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Value
   * - Width
     - 2 x 187.488 + 10.584 = 385.56 um
   * - Height
     - 2 x 138.24 + 140.4 + 2 x 5.4 = 427.68 um
   * - Area
     - 0.1649 mm2

These figures rest on the routed slice's abstract (187.488 x 138.24 um).

Spine height
------------

The spine's height is set by the nets that cross a vertical cut at the die
centre. We first counted about 6,400 such nets and needed about 82 um of
spine. The top as built crosses about 4,220 (runs/ record: top spine, run
p6):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Nets across the centre
     - Count
   * - Export pins to the pool
     - 46
   * - Pool to the far slices' ``q_``
     - 2,230
   * - Slices' ``tx_`` to the request path
     - 268
   * - Response register to ``rx_``
     - 515
   * - L2 link ports to the spine
     - 424
   * - Depth-return bus
     - 512
   * - Slice control
     - 38
   * - Other
     - 190
   * - Total
     - 4,223

The paired export pins keep each pool column's inputs on one side, and took
the export nets across the centre from 1,113 to under 50. The per-side
request select took the ``tx_`` nets from 1,066 to 268. The response register
copies did not reduce the count. The response pins stand east of the channel,
so the nets to the west copy cross the centre instead (137 to 424 L2 nets),
and 515 ``rx_`` nets still cross in this placement.

We sized the spine from the top's global-route overflow, the router's final
congestion report against capacity less 25% on M2 to M7 (runs/ record: top
spine):

.. list-table::
   :header-rows: 1
   :widths: 14 38 16 16 16

   * - Spine (um)
     - Run
     - Overflow
     - Placed WNS (ps)
     - Centre nets
   * - 70.2
     - A, plan's pins (first routes)
     - 916,241
     - -260
     - 5,902
   * - 70.2
     - r1, export bits paired
     - 430,336
     - -305
     - 4,839
   * - 91.8
     - p9, per-side L2 registers
     - 14,024
     - +79.2
     - --
   * - 102.6
     - p6, adopted
     - 3,192
     - +127.0
     - 4,223
   * - 108.0
     - p7
     - 2,490
     - +111.2
     - 4,221

We take 102.6 um (380 rows). There the router reports the design routable,
with the tightest area at 109% and no track past 115%, and timing at global
route at the slow corner meets with 53 ps. Going to 108 um removes little
more, because what remains lies at the pool's centre, where the pool's
fan-out meets the L2 buses, not in the east-west capacity. Forcing the long
east-west nets onto M6 over the slices did not help either. The jogs onto
the slices need M7 there, which the export and L2 links already use, and M6
over the slices stayed at 5% use.

These runs used a stand-in abstract with the slice's outline and its ``q_``
pins at the channel end of the port edge, and a top netlist with 28 scan
chains. On the routed slice's abstract, whose pins are spread by pixel along
the whole edge, and with the top's 30 chains stitched, the 102.6 um spine
overflowed by 22,817 tracks at global route (runs/ record: top scan and global
route). Scan alone added about 12,000, with larger flops and two more pins
each, mostly in the pool. The router keeps the long east-west nets within
about 25 um of their pins and buffers them inside the spine, so M6 over the
slices stays empty beyond that. We therefore raise the spine to 140.4 um (520
rows) and place at a density of 0.40. The global route then leaves 477
tracks over capacity with no gcell edge short of tracks, and the detailed
route ends with no violation. A trial at 102.6 um with the same settings also
routed, but left no room for the clock tree and the hold repair in the pool.

Timing budgets
--------------

A port path gets the period less the port delay and the 35 ps setup
uncertainty. The wire figures use the router's layer values (M7 about
12.5 ohm/um and 0.15 fF/um, M6 about 11.9 ohm/um and 0.18 fF/um).

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Path
     - Budget
     - Content
   * - ``exp*`` inputs (500 ps) to the pool entry
     - 575 ps
     - Port buffer and up to 350 um of unbuffered M7 and M6 over a north
       slice (about 4.4 kohm and 51 fF, about 0.1 ns).
   * - ``l2_*`` inputs (610 ps) to the spine, and spine registers to
       ``l2_*`` outputs, ``l2_link_up`` included
     - 465 ps
     - About 130 um over a south slice (about 15 ps of wire).
   * - ``dep_in_*`` (445 ps) to stage 1, stage 3 to ``dep_out_*``
     - 630 ps
     - Port buffer and the wire to the edge stage. Between stages a full cycle
       covers about 200 um.
   * - ``apb_*`` (5 ns)
     - 4,965 ps
     - At the 10 ns APB period.
   * - Pool grant registers to slice P0
     - 1,075 ps
     - A 6:1 AND-OR select of flops and up to about 220 um to the far
       slices. The age arbiter works a cycle ahead (see Top).
   * - Slice ``tx_`` register to its side's lookup-stage register, response
       register copy to the slices' ``rx_`` on its side
     - 1,075 ps
     - Wire within one side of the die.

Every macro input needs 55 ps of hold at the fast corner (the 50 ps check
with its derate), with the 8 ps hold uncertainty, and 55 ps of setup at the
slow corner.

At a slice, every functional input leaves a register of the top. At the fast
corner its clock to output is at least 24 ps and it is clocked up to 15 ps
before the slice's mean register clock, so its output arrives no earlier than
9 ps after that clock, and each such input's least input delay is 8 ps. The
quad's data, tile, quad and mask ports also pass the pool's 6:1 select, at
least 10 ps more, and take 18 ps. ``q_valid`` is the pool's own valid
register with no gate after it, so it takes 8 ps.

Crosstalk
---------

A wire couples to its neighbours, and the sign-off extraction grounds every
coupling once. Neither the delay that a switching neighbour adds or takes
away nor the bump that it puts on a quiet wire is counted there. The longest
parallel runs are the 2,048 export bits on M7 and M6 over the north slices,
the L2 link over the south slices and the depth-return bus along the spine.
We measure crosstalk on the final layouts of the slice alone, the top alone
and the whole block flat, in both modes, with the sign-off derates and
uncertainties.

Extraction keeps the coupling between two nets, summed over all layers, as a
coupling when it is at least 0.002 fF, and grounds it below. This keeps
99.44% of the slice's coupling capacitance, 99.84% of the top's and 99.65% of
the flat block's. The extractor's default keeps only couplings between wires
of one layer, over 0.1 fF, which is about half of it. A slice alone has
nothing above M5, and the top alone sees the slices only as their abstract,
so a top wire over a slice couples to none of the slice's wires there. The
flat reading therefore merges the four slice layouts into the top's at their
places and orientations and extracts the whole as one layout. The kit has one
set of extraction rules, so one extraction serves both corners.

Delay
~~~~~

- Envelope. Setup and hold are timed with every coupling counted twice on
  late paths and not at all on early paths, clock paths included. A launch
  clock path is late for setup and early for hold, and a capture clock path
  the other way round. Setup is judged at SS, hold at SS and FF.
- Pessimism removal stays on, as in sign-off. On the common clock path it
  credits the late less the early arrival, which under the envelope includes
  a coupling share. For hold, launch and capture are one clock edge, so the
  credit stands. For setup the edges are a cycle apart and the neighbours
  can differ, so each endpoint gives back the growth of its capturing clock
  pin's spread from the plain reading to the envelope. A pin's spread only
  grows down the tree, so this bounds the share at any branch point above it.
- Windows. Where the envelope fails, a coupling keeps its factor of two or
  zero only where the switching windows of its two nets overlap, and is
  grounded once elsewhere. A net's window runs from its earliest arrival to
  its latest arrival plus its slew, both taken under the envelope, for each
  edge, folded onto one clock period. A clock net has a window for each of its
  edges. A net on another clock or on several clocks, an asynchronous input, a
  scan control and any net without an arrival can switch at any time.
- Every figure names its reading: plain (couplings grounded once, as
  sign-off counts them), envelope or windows.

Glitch
~~~~~~

Every driven net is a victim, clock nets, resets and ``scan_en`` included,
quiet low and quiet high in turn, with every neighbour switching against it at
once.

- Charge share: the peak is VDD times the coupling of the switching
  neighbours over the net's total capacitance. It is reported only.
- Ramp: each neighbour adds VDD (R Cc / tr) (1 - exp(-tr / (R Ct))), where R
  is the holding resistance of the victim's driver plus the net's summed wire
  resistance, Cc the coupling, Ct the net's total capacitance and tr the
  neighbour's fastest full edge. R is the steepest slope of the driver's fall
  (quiet low) or rise (quiet high) delay against load at the smallest input
  slew, over ln 2. tr is the neighbour's driver transition at the smallest
  input slew and its own grounded load, over the library's slew span. An
  input port is driven by the SDC's driving cell. The ramp reading is judged.
- Noise margin. The unity-gain points of the input transfer curve are
  simulated from the kit's transistor models at SS (0.63 V, 100 C) and FF
  (0.77 V, 0 C) for INVxp67, the smallest inverter of the approved view, and
  for the data and scan inputs of SDFHx1, the register of both final
  netlists, in each threshold flavour. The input's node is the first one
  that regenerates, with the clock holding the master latch open. The low
  margin is the lower point and the high margin VDD less the upper one. A pin
  with a row of its own takes that row, another cell pin the least margin of
  its flavour, and a memory, block pin or output port the least of the table:
  221.2 mV low and 244.5 mV high at SS, 268.5 mV and 285.7 mV at FF (run
  xtalk-1).

Limits
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Limit
   * - Setup at SS, windows reading, both modes, each level alone and flat
     - slack of 0 or more
   * - Hold at SS and FF, windows reading, both modes, each level alone and
       flat
     - slack of 0 or more
   * - Glitch at SS and FF, ramp reading, every driven net, each level alone
       and flat
     - peak below the least margin of the pins that the net feeds

Release 1.1's layouts miss all three by far (runs/ record: crosstalk), and
the misses are listed with the checks until a layout meets them.

Power and IR drop
-----------------

At the typical corner a slice draws about 28 mW in its macros (4 mW for each
fragment bank and the spill, 2 mW for each pointer bank) and an estimated
30 mW in its logic. The top draws about 50 mW including 4 mW of tile-state
macros. The block draws about 280 mW, or about 1.8 W/mm2 over the die.

The 2.5% static drop is shared out between the levels, because their drops
add. A slice gets 0.75% from its M5 pins (about 5 mV at the typical 0.7 V),
and the top gets 1.75% from the bumps to the slice pins and the spine's rails
(about 12 mV). At about 2.6 A/mm2 a VDD bump every 45 um in each direction
carries about 5.3 mA, so the top's grid must keep the path from each bump to
the farthest slice pin under about 2.2 ohm. We therefore plan for a bump
pitch of 45 um or less, and the top's IR check places its supply sources on
M9 at that pitch.

The top's grid
~~~~~~~~~~~~~~

Bumps sit on the M9 straps (4.0 um wide, a VDD and a VSS strap every 22.5
um). Rows of VDD and VSS bumps alternate every 22.5 um; along a row each rail
has a bump every 45 um, and the next row of the same rail, 45 um away, is
shifted by 22.5 um onto the straps between. The plan, 80 VDD and 77 VSS bumps
with three feed points under each pad, is generated from the final grid and
given to the IR check as its sources.

M8 carries the current sideways from the M9 straps to the via stacks, so its
straps are as wide as the technology allows, 2.0 um, with a VDD and a VSS
strap every 7.2 um. The first grid, 0.544 um straps every 21.6 um, read 8.96%
on VDD and 8.83% on VSS at the slices' pins (run top-signoff-rest), five
times the top's share; most of it lay along the narrow M8 straps between the
M9 straps. Each M8-to-M9 via array has 8 x 16 cuts, which at about 5.5 mA a
bump drops about 0.1 mV. The stacks from M8 down to M5 keep to seven rows of
cuts over the slices' M5 pins and three in the spine, because each stack
closes the M6 tracks under it. In the spine a VDD and a VSS M5 strap stand
every 5.4 um, so that every cell row reaches a strap within 2.7 um; at 10.8
um the own IR check read 1.77% on VSS at the port buffers of the last rows
beside the north slices (run top-final-3), and at 5.4 um 1.06% (run top-final-4). The tile-state banks, 4.5 mW each through their M4 bars, get
their own M5 straps every 2.16 um, joined to the bars and to M8. Within 2.0
um of a slice's port edge, the slices' placement halo, the spine holds no
supply shape above M4, so that the router reaches every port pin from the
spine.

The slice's sign-off feeds it over all 43 of each supply's M5 pin straps and
reads 0.62% on VSS and 0.40% on VDD at 65.8 mW (runs/ record: slice
sign-off). In the top the straps are joined only where the top's M8 straps
cross them. With the first grid (every 21.6 um, 258 points) one slice read
1.49% on VDD against its 0.75% share; fed at the 774 VDD and 817 VSS
crossings of the present grid, the north-west copy reads 0.52% on VDD and
0.65% on VSS (run slice-signoff-ir-feeds-2), inside the slice's share.

On the routed top (run top-final-4) the own IR check, which spreads each
slice's current over the nodes of its supply pins, reads 0.816% on VDD and
1.064% on VSS, both at slew buffers in the spine's last logic row beside the
north slices. With the slice's own drop fed at the top's final via stacks
(0.518% and 0.653%, run slice-signoff-ir-feeds-3) the block's totals are 1.33%
on VDD and 1.72% on VSS against 2.5%. The sign-off command's figure for the
spine's cells is 0.73% on VDD and 0.96% on VSS (run top-signoff-3). The
command draws each slice's current at one node of each of its pin straps, on
the slice's centre line, and reads 3.93% and 3.07% there; about 2% of that
lies along the slice's own 0.12 um straps next to the draw points, which the
slice's own check counts from its pins. Those two figures are open items of
the power plan, as misses of the tool (see the README). All of these rest on
the memories' Liberty and configured powers.

Scan
----

Chains hold at most 400 flops and one clock tree each. A slice has 24 chains
(room for 9,600 flops against its 6,757). The top's 11,325 flops do not fit
the 28 chains first planned (11,200), so the top has 30 (room for 12,000).
Chains 0 to 28 of the top carry the 11,240 ``core_clk`` flops (387 or 388
each) and chain 29 the 85 ``apb_clk`` flops alone. Each chain has its own
scan-in and scan-out port at the top, 126 of each. The chains are stitched by
location after the first global placement, and no chain ends on the first
stage of a synchronizer. The slice's chains hold 282 flops each, and 271 in
the last.


Slice pipeline
==============

Engine e of a slice owns pixels e and e + 2 of the quad with ``ENGINES`` = 2,
and processes one pixel per cycle. A slice then takes a quad every second
cycle, and with ``ENGINES`` = 1, where one engine takes all four pixels,
every fourth cycle. Each fragment and pointer bank sees one read and at most
one write in every quad slot, with the read and the write in different
phases of the slot.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - P0 accept
     - Quad register, tag lookup in the 16-entry tile table, the 28
       sample-against-sample compares of each pixel, the miss rule and the
       spill reserve. A quad leaves P0 only in the last phase of a quad slot.
       On a miss or a short reserve only P0 holds, while the quads ahead of it
       drain.
   * - P1 read
     - The quad stays in the P1 register for the whole slot, and each phase
       reads the fragment and pointer banks of that pass's pixels at row
       ``{tile slot, quad}``. The forwarding select for P2 is decided here.
   * - P2 compare
     - The 32 sample-against-fragment compares of the pixel, on the newest
       row: the bank data, or the update held in the P4 register.
   * - P3 allocate
     - Reuse a match, otherwise allocate a free slot, free unreferenced slots,
       expand on overflow. The new fragment row and pointer word are
       registered into the P4 register. A partly covered pixel that is
       already expanded has its spill row read here.
   * - P4 write
     - Spill work, if any, then the bank write. A pixel that was already
       expanded leaves its fragment row unwritten.

With ``ENGINES`` = 2 a quad slot is two cycles (phases 0 and 1). Engine e
handles pixel e in the first pass and pixel e + 2 in the second, one cycle
later. A quad leaves P0 in phase 1, so its first pass reads the banks in
phase 0.

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Cycle
     - Phase
     - First pass (pixels 0 and 1)
     - Second pass (pixels 2 and 3)
   * - t - 1
     - 1
     - quad leaves P0
     -
   * - t
     - 0
     - P1, banks 0 and 1 read
     -
   * - t + 1
     - 1
     - P2 compare
     - P1, banks 2 and 3 read
   * - t + 2
     - 0
     - P3 allocate
     - P2 compare
   * - t + 3
     - 1
     - P4, banks 0 and 1 written
     - P3 allocate
   * - t + 4
     - 0
     -
     - P4, banks 2 and 3 written

Banks 0 and 1 are read in phase 0 and written in phase 1, and banks 2 and 3
the other way round, so no bank sees a read and a write in one cycle. The
next quad on the same pixels reads bank 0 at t + 2, before this quad writes
it, and compares at t + 3, while this quad's update is in the P4 register.
P2 therefore takes the P4 register instead of the bank data whenever it holds
the pixel and row that P2 compares. The select is decided in P1 from the P3
register's pixel and row and registered with P2, in one copy for each slot
and one for the pointer word, so the compares start from flops. The quad two
ahead has written before the read. A quad's update reaches the next quad
3 cycles after its bank read, inside the 4-cycle limit.

Two paths must each close in one cycle. One runs from the P4 register
through P2's select and compares into the P3 register, the other from the P3
register through the allocation back into the P4 register. In the first
synthesis these two stages are the deepest of the slice, at about 850 to
900 ps each (synthesis estimate).

With ``ENGINES`` = 1 the engine takes pixel p in phase p of a 4-cycle slot,
and bank p is written 3 cycles after its read, before the next quad reads
it. No forwarding then takes effect.

Spill work
----------

Expanded pixels share the one spill port. Spill work runs while the pixel is
in P4, before its bank write, and freezes every stage while it runs.

- A pixel that expands takes one cycle to write its new spill row.
- A covered pixel that was already expanded rewrites its spill row. When
  every sample is covered the row is written at once, in one cycle.
  Otherwise the row must be read first. The spill is idle while the
  pipeline runs, so the row is read while the pixel is in P3, and the write
  then takes one cycle.
- Only one such read fits in a cycle. When both engines hold partly covered
  expanded pixels in P3, the second pixel's row is read in P4, and it takes
  two cycles, a read and a write.


Tile residency
==============

A slice holds 16 tiles, one per tile slot. Its tag table keeps each slot's
tile number, a valid bit, a dirty bit and the slot's place in the LRU order.

- A tile becomes the most recently used when one of its quads leaves P0, and
  when it is filled.
- A tile becomes dirty when one of its quads leaves P0, whatever the quad's
  mask. A fill leaves it clean, and so does its eviction by a flush. Since a
  tile is never evicted with a quad in flight, marking it at P0 gives the same
  result as marking it at the write.
- A quad's tag lookup counts as a hit or a miss once, at its first lookup.

Miss
----

A quad whose tile is not resident holds in P0, and every younger quad of the
slice waits in the pool. No eviction or fill starts until every older quad has
completed P4, its spill work included. The slice then takes a victim slot: the
lowest free slot, otherwise the least recently used tile. A dirty victim is
evicted with an EVICT packet, and a clean one is dropped without traffic. Its
spill rows return to the free list once they have been read out. The new tile
is then filled into the slot, and the waiting quad looks up again and hits.

Because the pipeline is empty when a transfer starts, no quad in flight can
read or write a tile that is being evicted or filled.

Fill
----

A fill starts with a FILL request of one beat. The top looks up the tile's
state. A tile that is cleared (not stored in L2 since the last core reset) is
not sent to L2. The top tells the slice, and the slice initialises the tile's
16 rows in every bank in 16 cycles: slot 0 takes the clear color, every sample
points to slot 0 and only slot 0 is valid. A tile that is stored is requested
from L2 in two requests.

1. L2 returns 16 fragment beats and 4 pointer beats. A pointer beat takes 4
   write cycles in the pointer banks, so the slice takes beats only as fast
   as it can write them.
2. The slice counts the expanded pixels K in the pointer words. If K > 0, it
   evicts other spill-owning tiles, least recently used first, until K rows
   are free. It then sends a FILL_SPILL request for ceil(K/2) spill beats,
   writes each expanded pixel into a newly assigned spill row and records that
   row in the pixel's pointer word. A spill beat takes 2 write cycles. The
   evictions made for this room are not counted as spill stalls.

The second request exists because the 4-bit tile state cannot tell in advance
how many spill rows a tile brings. A slice never makes fill acceptance wait on
its own requests to L2, because the response register is shared by the four
slices.

Eviction
--------

An EVICT packet carries 16 fragment beats, 4 pointer beats and ceil(K/2)
spill beats in the fill's layout. Its pointer words carry the slice's old
spill rows, which have no meaning outside the slice. The first beat of an
EVICT marks the tile as stored in the tile state. L2 is required to serve the
requests of one tile in order, so a later fill of the tile returns the evicted
data.

Flush
-----

A flush is started by writing the FLUSH register. The top stops taking
exports, waits until the pool is empty and signals every slice. Each slice
finishes its quads, evicts every dirty resident tile and keeps the tile
resident and clean. The flush ends when every slice has had its last evict
beat accepted and the L2 request register has sent it. The flush therefore
covers every quad accepted before the command reached the core. The order of
the EVICT packets of a flush is free.


Spill reserve
=============

An expanded pixel owns one of the slice's 64 spill rows. A pixel that expands
at P3 must find a free row, and a fill of a tile with expanded pixels needs K
rows. The slice keeps this true with a reserve at P0.

- A quad may leave P0 only when the spill has at least 4 free rows for
  itself and for every quad with a pixel in P1 to P3. A quad whose last
  pixels are in P4 no longer counts, because spill work freezes the pipeline,
  so that quad has taken its rows before the next quad can move.
- When the reserve is short, P0 holds until P1 to P4 are empty.
- Then, while fewer than 4 rows are free and some tile other than the quad's
  own owns spill rows, the slice evicts that tile (the least recently used
  owner) and frees its rows. Each such eviction is counted as a spill stall.
- Then the quad proceeds alone.

No quad can find the spill full at P3. A quad needs at most one row for each
of its pixels that is not yet expanded, so four rows cover it. A lone quad of
a tile that owns R rows needs at most min(4, 64 - R) rows, because the tile
has only 64 - R pixels that are not expanded. After the other owners are
evicted, 64 - R rows are free, which is enough. In particular the quad's own
tile cannot own all 64 rows while one of the quad's pixels is not expanded, so
a lone quad never waits for a row that cannot be freed. A fill that needs all
64 rows is also served: the pipeline is empty during a fill, the victim slot's
rows were freed by its eviction, and every other owner can be evicted.

The evictions of the reserve do not depend on timing. A quad triggers them
exactly when fewer than 4 rows are free after every older quad of its slice
has completed, so the reference model predicts the spill-stall count from the
order of the quads alone.

The first version of this specification handled a full spill at P3 by
squashing the younger quads in P0 to P2, evicting another spill owner and
replaying the younger quads from P0. The reserve replaces it. It needs no
replay storage for three quads of samples, never squashes a quad that has read
the banks, and never evicts a tile with a quad in flight. It gives the same
result, since the reserve's evictions happen only when the spill is short and
only after the pipeline has drained. Its cost is the drain when the spill is
nearly full.


Top
===

Export pool
-----------

Each link writes its next free entry from the port whenever its ready is
high, and the late ``exp*_valid`` reaches only the entry's valid flop. The
grant of each slice is registered. The oldest-first choice for a cycle is
made in the cycle before from the entries' age and valid bits, in eight
copies per slice and entry, one for each group of bits. Every ``q_`` bit is
then a plain 6:1 AND-OR of flops. A quad taken at an edge is offered to its
slice in the next cycle if no older entry for that slice waits, so the
latency and the two quads per cycle of the unregistered arbiter are kept.
The pool alone reaches the slice pins about 290 ps after the clock, against
580 ps with the arbiter in the path (synthesis estimate of the pool, commit
b81d0bf).

L2 link and tile state
----------------------

The slices' request beats are taken round-robin among the slices, one beat per
cycle and only with a request credit. Beats of different slices may
interleave, and the beats of one slice stay in order. The offer to a slice
(``tx_ready``) is registered. Each side of the die keeps its own
lookup-stage register beside its two slices (0 and 2 west, 1 and 3 east),
which takes the offered slice's beat. The tile-state lookup runs in that
stage, and the request register, which drives the L2 request port, picks
the beat from the side that holds it. Only one beat bus therefore crosses
the centre line instead of the ``tx_`` buses of two slices. A beat taken
from a slice at edge n is on ``l2_req_*`` in the cycle after edge n + 1, as
with a single lookup stage.

A FILL whose tile is cleared is not sent to L2. Its credit is kept and the
slice is told. The first beat of an EVICT writes the tile's state as stored.
The write takes the state bank in the cycle after the lookup, and the link
offers no beat in that cycle, so a later fill lookup of the tile always sees
the update.

Responses pass the response register and go to the slice named in the beat.
The register's data has a west and an east copy, which load together, and
each copy drives ``rx_data`` of the two slices on its side. Valid, slice and
credit logic are shared. The block grants one response credit when the link
comes up and one more each time a slice takes the beat from the register, so
one response beat is in flight at a time, as before the split.

The ``l2_link_up`` output is low while the core is in reset or initialising
the tile state. While it is low, L2 discards partial request packets, sends no
response, clears both credit counts, cancels every accepted request that it
has not fully answered and drops every response beat not yet sent. Complete
EVICT packets stay stored. Since a core reset clears every tile state, L2's
old contents are never read again.

Depth-return bus
----------------

The 512-bit depth-return bus and its valid cross the spine from west to east
through exactly 3 register stages. The bus has no back-pressure and the stages
have no reset, so a core reset drops no beat.

Registers and flush control
---------------------------

The APB side keeps the enables (CTRL) and the status. Every other register is
on the core side and is reached through the handshake. While the core is not
ready (in reset or initialising), an access to a core-side register completes
at once with an error and starts no handshake. A block enable that is low
closes both export links. A slice enable that is low keeps that slice from
taking quads, which then wait in the pool.


Reset of one domain
===================

Core reset alone
  Everything on ``core_clk`` returns to its reset state except the depth
  stages. Quads in the pool and the slices are lost, tiles in the slices are
  lost, the counters and the clear color return to zero, and the tile state is
  initialised to cleared, so every tile reads as the clear color at its next
  fill. The export links, the slices' ports and the L2 link stay closed until
  the initialisation has finished. The APB side keeps CTRL, reports the core as
  not ready, and answers core-side accesses with an error meanwhile. Depth
  beats pass as before.

APB reset alone
  CTRL returns to its reset value, so the block and all slices are enabled.
  An APB access that has not completed by the cycle after the first pclk edge
  with presetn low is abandoned without a response. A core-side access that the
  core had already taken is carried out once and its read data is lost. The
  next access waits until the previous handshake has finished on the core
  side. The core keeps working, and counters, clear color, tiles and any flush
  in progress are kept.


Throughput
==========

- With tiles resident and quads spread evenly over the slices, each slice
  takes a quad every second cycle and the block takes two quads per cycle.
  The sustained workload measures it and must reach 1,980 quads per 1,000
  cycles. The testbench run ``test=workload`` measures 2,000 on both of its
  patterns (commit e4a233d). With ``ENGINES`` = 1 the block would take one
  quad per cycle (see Slice and engine count).
- Quads that all go to one slice are taken at half a quad per cycle.
- A quad with expanded pixels holds its slice for the extra spill accesses.
  When the spill is nearly full, the reserve drains the pipeline before each
  quad.
- A miss stops its slice from the drain until the fill completes. An EVICT
  takes 20 + ceil(K/2) request beats at up to one beat per cycle, shared with
  the other slices. A fill from L2 takes the L2 latency plus 20 response
  beats, and more for spill beats. With one response beat in flight, the
  response link carries at most one beat every three cycles when L2 answers a
  credit in the next cycle, so a fill occupies the shared response link for at
  least 60 cycles. A fill of a cleared tile takes the lookup and 16 cycles.
- While one slice transfers a tile, quads for it collect in the pool. Once a
  link's three entries all hold such quads, that link stops, so a transfer in
  one slice soon stalls both export links. The pool bounds this blocking but
  does not remove it.


Protocol models
===============

The tile protocol and the slice pipeline are model-checked in Murphi by
``make model``, at the smallest size at which requests collide. A message that
a state does not expect is an error in both models.

Tile protocol model
  One slice with its tile slots and spill rows, the request and response
  registers, the credits, the tile state and an L2 that stores EVICT packets
  and answers fills, with a core reset allowed in any state. It checks that
  a tile is resident in at most one slot, that resident data is the newest,
  that L2 or the cleared state holds the newest data of a tile that is away,
  that credits and spill rows are never overbooked, and that no state
  deadlocks.

Slice pipeline model
  One slice stepped cycle by cycle, with the P0 quad register and tag lookup,
  P1 to P4, the tag table, the banks, the spill rows and the forwarding into
  P2, and only the stalls stated above. It checks that P4 writes the
  value of the quads applied in arrival order, only into a resident tile,
  that P3 always finds a free spill row, and that no quad waits in P0 beyond
  a bound.

Both models pass. Each rule that the models exist to check was switched off
in a variant, and each variant stops on its own error. These rules are L2's
cancellation of unanswered requests on link-down (the second review's case
R2-2), the drain before a miss, the spill reserve and the forwarding. The document Protocol models gives
the sizes, the results of the ``make model`` run (section Results), the
counterexamples and what the models leave out.
