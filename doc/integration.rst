=============================
Peel-FRC integration notes
=============================

Peel-FRC is delivered as one hard block, ``peel_frc``, with its four
``frc_slice`` instances and 38 SRAM macros inside. It sits between shading's
two export links, L2 and the depth unit of one render backend, and the GPU
carries 16 copies of it. The chip sees one abstract, one timing model per
corner and the ports given in the Peel-FRC interface.


Hand-off views
==============

The Makefile builds every view from a clean checkout with the installed tools.
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The routed top merged with the four slices and the SRAM macros of the
       kit.
   * - LEF
     - Abstract of ``peel_frc``: outline, signal pins on M4, M6 and M7,
       power pins on M9, and obstructions on M1 to M9 elsewhere.
   * - Liberty
     - Timing model of ``peel_frc`` at each corner: SS (0.63 V, 100 C), TT
       and FF. Written from the routed block with its extracted parasitics.
       The SRAM macros have a typical-only view with a 10% derate, so every
       figure that rests on them is an estimate.
   * - Netlist
     - Verilog of the routed top and of ``frc_slice``, with scan stitched.
   * - SPEF
     - Parasitics of the top and of ``frc_slice``. ASAP7 has one RC set, so
       each level has one SPEF for all corners.
   * - SDC
     - Constraints of the functional mode and the shift mode, with the port
       delays below.

The block uses only the approved cell view (no xp25 or xp33 cell, no xp5 XOR
or XNOR). Any cell that the chip adds at the block's boundary must come from
the same view.


Outline, pins and layers
========================

The block is built around the slice's abstract: two slices and a 10.584 um
channel across, and two slices, a 102.6 um spine and two 5.4 um port rows
high. With the present slice abstract (196.992 x 131.76 um) the outline is
404.568 x 376.92 um (0.1525 mm2). The slice's routing is not closed yet, and
the outline follows the slice's final abstract, so the LEF gives the final
size. The positions below are from the top's floorplan on the present
abstract, measured from the block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 26 12 40 22

   * - Pins
     - Edge
     - Place
     - Layer
   * - ``exp0_*``, ``exp1_*``
     - north
     - bit by bit in pairs, folded out from the centre, x = 64 to 340 um
     - M7
   * - ``l2_req_*``
     - south
     - west of the channel, x = 128 to 196 um
     - M7
   * - ``l2_rsp_*``, ``l2_link_up``
     - south
     - east of the channel, x = 209 to 275 um
     - M7
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - in the channel, x = 200 to 204 um
     - M7
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     - south-east corner, x = 392 to 403 um
     - M7
   * - ``dep_in_*``
     - west
     - middle of the spine, y = 164 to 213 um
     - M4 and M6
   * - ``dep_out_*``
     - east
     - middle of the spine, y = 164 to 213 um
     - M4 and M6
   * - ``scan_in``, ``scan_out``
     - west and east
     - ends of the spine's edges, each slice's chains on its own side and
       the top's chains split between the two south ends
     - M4 and M6

The block routes signals on M1 to M7, and M8 and M9 over the block carry its
power grid. The chip routes no signal over the block.


Power
=====

The block has one supply net (VDD) and one ground (VSS), with pins on M9. At
the typical corner it is estimated to draw about 280 mW, about 1.8 W/mm2 over
the present outline.

The 2.5% static IR-drop budget is spent inside the block, 0.75% in a slice
and 1.75% in the top from the M9 pins down. The block's IR check assumes a
VDD and a VSS bump every 45 um or closer in each direction over the whole
outline. The chip must feed the M9 pins at that pitch or better, and any drop
in the chip's own grid above M9 comes on top of the block's budget.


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

Either reset may be asserted alone and at any time, and no sequence between
them is required. The Peel-FRC specification, section Reset of one domain,
says what each does. The depth-return bus passes through a core reset.

At the ports a core reset acts as follows, where R1 is the first rising edge
of ``clk`` at which ``rst_n`` is low and D1 the first at which it is high
again. The Peel-FRC interface, section Reset at the ports, gives every port.

- ``exp*_ready`` and ``l2_link_up`` can be high up to the cycle after R2 and
  are low from the cycle after R3. A quad taken at R3 or earlier is lost with
  the rest of the core state.
- ``l2_req_valid`` and ``l2_rsp_credit`` can be high up to the cycle after R3
  and are low from the cycle after R4. L2 ignores both, because
  ``l2_link_up`` is already low.
- The tile state is initialised at D4 to D259. ``exp*_ready`` and
  ``l2_link_up`` rise in the cycle after D260, so the first quad can be taken
  at D261, and the first response credit is pulsed in the cycle after D261.
- The core-ready flag is low from the cycle after R4, and STATUS[0] follows
  it within 3 ``pclk`` cycles. STATUS[0] rises within 3 ``pclk`` cycles
  after ``l2_link_up``.

The port budgets count from the mean clock arrival at the block's registers,
as the Liberty model gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Delay outside the block
     - Clock
   * - ``exp*``
     - 500 ps
     - ``core_clk``
   * - ``l2_*``
     - 610 ps
     - ``core_clk``
   * - ``dep_*``
     - 445 ps
     - ``core_clk``
   * - ``apb_*``
     - 5 ns
     - ``apb_clk``

Every input is modelled as driven by a ``BUFx4`` cell, and every output drives
10 fF.


Partners
========

Export senders
  A valid/ready link each, one quad per cycle. The sender may hold a quad
  for as long as ``exp*_ready`` is low, including the whole of a core reset
  and initialisation.

L2
  L2 must meet the obligations in the Peel-FRC interface, section L2 link:

  - Take every request beat while ``l2_link_up`` is high, and collect
    packets per slice, since beats of different slices interleave.
  - Never let the block hold more than 31 request credits. The block works
    with an L2 that keeps a fill's credit until the fill is answered.
  - Send a response beat only with a response credit. The block grants one
    at link up and one each time a slice takes a beat, so L2 holds at most
    one, and a beat sent without a credit is lost.
  - Serve the requests of one tile in order, so that a FILL after an EVICT
    of the tile returns the evicted beats. Answer a FILL with 16 fragment
    and 4 pointer beats, and a FILL_SPILL with the number of spill beats it
    asks for.
  - While ``l2_link_up`` is low, ignore request beats and
    ``l2_rsp_credit``, send no response, discard partial packets, clear both
    credit counts, cancel every accepted request that it has not fully
    answered and drop every response beat not yet sent, and keep complete
    EVICT packets. L2 must act on the link going down within the 256 cycles
    of tile-state initialisation, because the block raises the link again
    after them. It then grants its request credits afresh.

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
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - High while shifting, low for capture and in functional use.
   * - ``test_mode``
     - High for the whole scan test, low in functional use. It holds every
       clock gate open.
   * - ``scan_in[125:0]``, ``scan_out[125:0]``
     - One chain each. Bits 29:0 are the top's chains and bit
       ``30 + 24*s + k`` is chain k of slice s.

There are two modes. In the functional mode ``core_clk`` and ``apb_clk`` run
as above. In the shift mode one 10 ns ``scan_clk`` drives both ``clk`` and
``pclk``. Every chain holds at most 400 flops of one clock tree. The chains
are stitched by location after placement, so their order is given by the
hand-off netlist.


Status
======

The README keeps the sign-off status, with a table of the targets against the
measured results, and lists every open item with its figure. These notes claim
no result. Until the README states that the design is signed off, the
hand-off views come from the best routed database and carry its open items.
