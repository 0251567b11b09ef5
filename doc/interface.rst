=====================
Peel-FRC interface
=====================

``peel_frc`` takes quads from two export links, keeps the tiles they belong
to in its four ``frc_slice`` instances, moves tiles to and from L2 over a
credit link each way, passes the depth-return bus through, and serves an APB
register file. This document gives what is seen at the ports of both levels,
the link protocols, the register map, the reset behaviour at each port, and
the outcome wherever two requests meet on one address or resource. The pixel
update rule itself is given in the Peel-FRC specification, section Pixel
update.

Signals on ``clk`` are driven after and sampled at its rising edges, and
signals on ``pclk`` likewise. A valid/ready transfer takes place at a rising
edge at which both are high. In a cycle without a transfer the block samples
neither data nor control of that link. All resets are active low.


Ports of peel_frc
=================

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - ``core_clk``, 1.11 ns. ``scan_clk`` (10 ns) in shift mode.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset. Synchronized inside on both edges.
   * - ``pclk``
     - in
     - 1
     -
     - ``apb_clk``, 10 ns, asynchronous to ``clk``. ``scan_clk`` in shift
       mode.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset. Synchronized inside on both edges.
   * - ``exp0_valid``
     - in
     - 1
     - clk
     - Link 0 offers a quad.
   * - ``exp0_ready``
     - out
     - 1
     - clk
     - Link 0 takes the offered quad at this edge. Does not depend on
       ``exp0_valid``.
   * - ``exp0_data``
     - in
     - 1024
     - clk
     - Sample colors, sample s of pixel p at ``[p*256 + s*32 +: 32]``.
   * - ``exp0_tile``
     - in
     - 13
     - clk
     - Screen tile, ``tile_x = [6:0]``, ``tile_y = [12:7]``.
   * - ``exp0_quad``
     - in
     - 4
     - clk
     - Quad within the tile, ``{qy[1:0], qx[1:0]}``.
   * - ``exp0_mask``
     - in
     - 32
     - clk
     - Coverage, bit ``p*8 + s`` for sample s of pixel p.
   * - ``exp1_valid``, ``exp1_ready``, ``exp1_data``, ``exp1_tile``,
       ``exp1_quad``, ``exp1_mask``
     - 
     - 
     - clk
     - Link 1, as link 0.
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - A request beat is on the bus. Each cycle high is one beat.
   * - ``l2_req_data``
     - out
     - 512
     - clk
     - Beat data.
   * - ``l2_req_slice``
     - out
     - 2
     - clk
     - Slice that sent the beat.
   * - ``l2_req_kind``
     - out
     - 2
     - clk
     - Packet kind: 0 EVICT, 1 FILL, 2 FILL_SPILL. Code 3 is not used.
   * - ``l2_req_tile``
     - out
     - 13
     - clk
     - Tile of the packet, the same on every beat of it.
   * - ``l2_req_last``
     - out
     - 1
     - clk
     - Last beat of the packet.
   * - ``l2_req_credit``
     - in
     - 1
     - clk
     - One request credit for every cycle high.
   * - ``l2_rsp_valid``
     - in
     - 1
     - clk
     - A response beat is on the bus.
   * - ``l2_rsp_data``
     - in
     - 512
     - clk
     - Beat data.
   * - ``l2_rsp_slice``
     - in
     - 2
     - clk
     - Slice that the beat is for.
   * - ``l2_rsp_credit``
     - out
     - 1
     - clk
     - One response credit for every cycle high.
   * - ``l2_link_up``
     - out
     - 1
     - clk
     - The block's side of the L2 link is working.
   * - ``dep_in_valid``
     - in
     - 1
     - clk
     - Depth-return beat in.
   * - ``dep_in_data``
     - in
     - 512
     - clk
     - Depth-return data in.
   * - ``dep_out_valid``
     - out
     - 1
     - clk
     - ``dep_in_valid`` delayed by exactly 3 cycles.
   * - ``dep_out_data``
     - out
     - 512
     - clk
     - ``dep_in_data`` delayed by exactly 3 cycles.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data. Zero except when a read completes without error, and in the
       cycle after A2 of an APB reset (see Reset at the ports).
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - The access completes at this edge.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - The completing access failed. Valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable. Held at 0 in functional use.
   * - ``test_mode``
     - in
     - 1
     - static
     - Held at 1 for the whole of a scan test, 0 in functional use. Holds
       every clock gate open.
   * - ``scan_in``
     - in
     - 126
     - scan_clk
     - Chain inputs. Bits 29:0 are the top's chains, bit ``30 + 24*s + k``
       is chain k of slice s.
   * - ``scan_out``
     - out
     - 126
     - scan_clk
     - Chain outputs, numbered as ``scan_in``. The chains are stitched in
       the layout, so RTL simulation holds ``scan_en`` and ``test_mode`` at 0
       and does not check ``scan_out``.


Ports of frc_slice
==================

Every port is on ``clk`` except ``rst_n`` (synchronous, from the top's core
reset synchronizer) and the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset from the top. It clears ``q_ready`` and
       ``rx_ready`` directly, and the slice registers it once more for the rest
       of its logic.
   * - ``q_valid``
     - in
     - 1
     - The top offers a quad for this slice.
   * - ``q_ready``
     - out
     - 1
     - Registered. The slice takes the quad at this edge.
   * - ``q_data``, ``q_tile``, ``q_quad``, ``q_mask``
     - in
     - 1024, 13, 4, 32
     - The quad, in the layout of the export links.
   * - ``tx_valid``
     - out
     - 1
     - Registered, with every ``tx_`` field. A request beat is offered.
   * - ``tx_ready``
     - in
     - 1
     - The top takes the beat at this edge.
   * - ``tx_data``
     - out
     - 512
     - Beat data.
   * - ``tx_kind``
     - out
     - 2
     - Packet kind, coded as ``l2_req_kind``.
   * - ``tx_tile``
     - out
     - 13
     - Tile of the packet.
   * - ``tx_last``
     - out
     - 1
     - Last beat of the packet.
   * - ``rx_valid``
     - in
     - 1
     - A fill beat for this slice is in the top's response register.
   * - ``rx_ready``
     - out
     - 1
     - Registered. The slice takes the beat at this edge.
   * - ``rx_data``
     - in
     - 512
     - Beat data, from the response register's copy on the slice's side of
       the die. Slices 0 and 2 share one copy, and slices 1 and 3 the
       other.
   * - ``rx_cleared``
     - in
     - 1
     - One-cycle notice that the tile of the slice's FILL is cleared. It
       replaces the 20 fill beats.
   * - ``cfg_enable``
     - in
     - 1
     - Level. Low keeps ``q_ready`` low. Work in flight completes.
   * - ``cfg_flush``
     - in
     - 1
     - One-cycle pulse that starts the slice's part of a flush.
   * - ``cfg_clear_color``
     - in
     - 32
     - Level. Color of a cleared tile when it is initialised.
   * - ``evt_quad``
     - out
     - 1
     - Pulse per quad taken.
   * - ``evt_hit``, ``evt_miss``
     - out
     - 1 each
     - Pulse per quad at its first tag lookup, hit or miss.
   * - ``evt_evict``
     - out
     - 1
     - Pulse per EVICT packet started.
   * - ``evt_fill``
     - out
     - 1
     - Pulse per fill started, cleared or from L2.
   * - ``evt_expand``
     - out
     - 3
     - Number of pixels newly expanded in this cycle.
   * - ``evt_spill_stall``
     - out
     - 1
     - Pulse per tile removed by the spill reserve.
   * - ``evt_flush_busy``
     - out
     - 1
     - Level. High from the cycle after ``cfg_flush`` until the slice's last
       evict beat of the flush has been taken on ``tx_``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - The slice's chains.


Data formats
============

Quad
----

Pixel p of a quad is ``{y[0], x[0]}``: 0 top left, 1 top right, 2 bottom left,
3 bottom right. Sample s of pixel p has its color at
``data[p*256 + s*32 +: 32]`` and its coverage at ``mask[p*8 + s]``. A quad
goes to slice ``{tile[7], tile[0]}`` (``u_slice0`` NW, ``u_slice1`` NE,
``u_slice2`` SW, ``u_slice3`` SE).

Rows
----

The fragment row and pointer word of pixel p of quad q of a tile lie at row
``{tile slot, q}`` of fragment bank p and pointer bank p. A fragment row holds
slot j's color at ``[j*32 +: 32]``. A spill row holds sample s at
``[s*32 +: 32]``.

.. list-table:: Pointer word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - Sample pointers, sample s at ``[2s+1:2s]``. Zero when expanded.
   * - 19:16
     - Slot valid, slot j at bit ``16 + j``. Zero when expanded.
   * - 20
     - Expanded.
   * - 26:21
     - Spill row when expanded, zero otherwise.
   * - 31:27
     - Zero.


L2 link
=======

Request packets
---------------

A slice sends one packet at a time, and its beats reach ``l2_req_*`` in the
order it sent them. Beats of different slices may interleave beat by beat,
and ``l2_req_slice`` tells them apart.

.. list-table::
   :header-rows: 1
   :widths: 15 8 22 55

   * - Kind
     - Code
     - Beats
     - Data
   * - EVICT
     - 0
     - 20 + ceil(K/2), at most 52
     - 16 fragment beats, 4 pointer beats, then ceil(K/2) spill beats, where K
       is the number of expanded pixels in the tile. ``l2_req_last`` on the
       final beat.
   * - FILL
     - 1
     - 1
     - Ignored by L2. ``l2_req_last`` is 1.
   * - FILL_SPILL
     - 2
     - 1
     - ``[6:0]`` is the number of spill beats wanted, 1 to 32. Other bits are
       ignored. ``l2_req_last`` is 1.

.. list-table:: Beat layouts (EVICT beats and fill responses alike)
   :header-rows: 1
   :widths: 22 78

   * - Beat
     - Content
   * - Fragment beat b (0 to 15)
     - Quad b of the tile. ``[p*128 +: 128]`` is pixel p's fragment row.
   * - Pointer beat b (0 to 3)
     - ``[(k*4 + p)*32 +: 32]`` is the pointer word of pixel p of quad
       ``4b + k``.
   * - Spill beat k
     - ``[255:0]`` is the spill row of expanded pixel 2k and ``[511:256]``
       that of expanded pixel 2k+1, or zero if there is none. Expanded pixels
       are numbered in order of quad 0 to 15, then pixel 0 to 3.

The spill row field of an EVICT's pointer words is the slice's own and has
no meaning outside it. After a fill the slice assigns rows afresh.

Responses
---------

A FILL of a tile whose state is stored is answered with its 16 fragment beats
and 4 pointer beats, in that order. A FILL_SPILL is answered with the number
of spill beats that it asks for. Responses are routed by ``l2_rsp_slice``. A
FILL of a cleared tile never reaches L2. The top answers it with
``rx_cleared`` and keeps its request credit.

Credits
-------

- Request credits: each cycle with ``l2_req_credit`` high gives the block one
  credit. The block sends a beat only with a credit and spends one per beat.
  The block's count starts at 0 each time ``l2_link_up`` rises, and L2 must
  never let it exceed 31.
- Response credits: the block raises ``l2_rsp_credit`` for one cycle in the
  cycle after the first cycle in which ``l2_link_up`` is high, and for one
  cycle each time a slice takes the beat from the response register. L2 sends
  one beat per credit and holds at most one, because the response register
  holds one beat. A beat sent without a credit breaks the protocol, and its
  outcome is not defined: it is taken when the register happens to be empty
  and dropped otherwise (an assertion fires in simulation).

Link up
-------

``l2_link_up`` is a register output, low while the core is in reset or
initialising the tile state. While it is low, the block ignores
``l2_req_credit`` and ``l2_rsp_valid``, and L2 must:

- ignore any beat on ``l2_req_*`` (``l2_req_valid`` can still be high in the
  first cycle in which ``l2_link_up`` is low),
- discard every partial request packet,
- send no response and ignore ``l2_rsp_credit``,
- clear both credit counts,
- cancel every accepted request that it has not fully answered and drop every
  response beat that it has not sent,
- keep every complete EVICT packet.

After ``l2_link_up`` rises, L2 grants its request credits afresh and waits for
the block's response credit.

Obligations of L2
-----------------

- Take every beat that the block sends while ``l2_link_up`` is high.
- Collect packets per slice. A complete EVICT packet replaces the stored copy
  of its tile.
- Serve the requests of one tile in order, so that a FILL after an EVICT of
  the same tile returns the evicted beats.
- Answer a FILL_SPILL from the spill beats of the tile's stored EVICT packet.
  A tile's spill beat count equals the count asked for.
- Send response beats only with a response credit. Beats for different slices
  may interleave in any order, and the beats of one slice go in the order of
  its requests.

The testbench's L2 model checks each of these and fails on a FILL of a tile
that it does not hold.


Export links
============

- ``exp*_ready`` is high when the link's part of the pool has an entry free
  for the next cycle, the core reset is released, the tile state is
  initialised, CTRL's block enable is set and no flush is running. It does not
  depend on ``exp*_valid``.
- The sender may raise and drop ``exp*_valid`` at any time. The block samples
  the quad only at a transfer.
- Each link takes at most one quad per cycle.
- Quads for one slice are processed in the order in which they were taken. Of
  two quads taken at one edge, the one from link 0 is the older. Quads for
  different slices are processed in any order.


Slice links
===========

- ``q_``: the top offers the oldest pool entry for the slice. Once
  ``q_valid`` is high, the quad stays on ``q_`` until the slice takes it.
  ``q_valid`` and the grant that selects the entry are registers, chosen in
  the cycle before, so every ``q_`` output is a 6:1 select of pool flops. A
  quad taken from an export link at edge n is on ``q_`` in the cycle after
  edge n if no older pool entry for the slice waits, so the slice can take it
  at edge n + 1. ``q_ready`` is a register output.
- ``tx_``: once ``tx_valid`` is high, the beat stays unchanged until the top
  takes it. ``tx_ready`` is a register output of the top and can be high in a
  cycle without ``tx_valid``. A beat taken at edge n is held in the lookup
  stage of the slice's side of the die and is on ``l2_req_*`` in the cycle
  after edge n + 1, unless it is a FILL of a cleared tile.
- ``rx_``: the response register holds its beat until the slice named in the
  beat takes it. Its data has one copy for the west slices (0 and 2) and one
  for the east slices (1 and 3), loaded together. After a FILL the slice
  receives either one ``rx_cleared`` pulse or 20 beats. After a FILL_SPILL
  it receives the spill beats it asked for. A pointer beat takes 4 write
  cycles and a spill beat 2, and ``rx_ready`` stays low while they are
  written. ``rx_ready`` is low at every other time too, except while a FILL
  or FILL_SPILL of the slice awaits its response: from the cycle after the
  request is offered on ``tx_`` until ``rx_cleared`` or the last beat.
- A slice has at most one FILL or FILL_SPILL outstanding. It never makes
  ``rx_ready`` wait for ``tx_ready``.
- ``cfg_flush`` is pulsed only while the pool is empty.


Depth-return bus
================

The value that ``dep_out_valid`` and ``dep_out_data`` present at rising edge
n + 3 is the value sampled on ``dep_in_valid`` and ``dep_in_data`` at edge n.
There is no back-pressure and no reset on this path, so the bus runs through a
core reset. ``dep_out_data`` holds the last valid beat in cycles without
``dep_out_valid``. Because the stages have no reset, ``dep_out_valid`` is
unknown until three edges after ``dep_in_valid`` is first driven, so the
testbench drives ``dep_in_valid`` from the first clock edge.


APB registers
=============

The port is APB3 without PSTRB or PPROT. Registers are 32 bits wide at byte
addresses. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 9 13 46

   * - Address
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - APB
     - 0x000000F1
     - [0] block enable, [7:4] enables of slices 3 to 0 (bit 4 is slice 0)
   * - 0x004
     - STATUS
     - RO
     - APB
     - 0x00000000
     - [0] core ready (reset released and tile state initialised)
   * - 0x008
     - FLUSH
     - RW
     - core
     - 0x00000000
     - Write [0] = 1 starts a flush, ignored while one runs. Read [0] is
       flush busy.
   * - 0x00C
     - CLEAR_COLOR
     - RW
     - core
     - 0x00000000
     - Color given to a cleared tile when it is initialised.
   * - 0x010
     - QUADS
     - RO
     - core
     - 0
     - Quads taken by the slices.
   * - 0x014
     - HITS
     - RO
     - core
     - 0
     - Quads that hit at their first tag lookup.
   * - 0x018
     - MISSES
     - RO
     - core
     - 0
     - Quads that missed at their first tag lookup.
   * - 0x01C
     - EVICTIONS
     - RO
     - core
     - 0
     - EVICT packets started.
   * - 0x020
     - FILLS
     - RO
     - core
     - 0
     - Fills started, cleared ones included.
   * - 0x024
     - EXPANSIONS
     - RO
     - core
     - 0
     - Pixels expanded by quads.
   * - 0x028
     - SPILL_STALLS
     - RO
     - core
     - 0
     - Tiles removed by the spill reserve, dirty or clean.
   * - 0x02C
     - COUNTER_CLEAR
     - W, reads 0
     - core
     - none
     - Write [0] = 1 sets the seven counters to 0 (see Counter clear). Write
       [0] = 0 has no effect. Reads as 0. Release 1.0 answered every access
       here with ``apb_pslverr``.

APB-side registers are reset by ``presetn`` and core-side registers by
``rst_n``. The counters are 32 bits wide and wrap. The core reset clears
them, and an APB reset does not. STATUS shows the core-ready flag after its
synchronizer, so it follows the core by up to 3 ``pclk`` cycles.

.. list-table:: Access rules
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - Read or write of CTRL, read of STATUS
     - ``apb_pready`` in the first access-phase cycle, no error, except right
       after an APB reset (see Reset at the ports).
   * - Write to STATUS or a counter. Any access to an address above 0x02C or
       with ``paddr[1:0]`` not zero.
     - ``apb_pready`` in the first access-phase cycle with
       ``apb_pslverr``. Read data 0, no effect.
   * - Core-side register while STATUS[0] is 1 (FLUSH, CLEAR_COLOR, a
       counter read, COUNTER_CLEAR read or written)
     - One handshake with the core, then ``apb_pready`` without error.
       Usually 3 or 4 wait states, always fewer than 16 ``pclk`` cycles from
       the setup phase while ``clk`` runs.
   * - Core-side register while STATUS[0] is 0
     - ``apb_pready`` in the first access-phase cycle with
       ``apb_pslverr``. No handshake starts and the access has no effect.
   * - Core-side register when the core becomes not ready while the
       handshake waits
     - ``apb_pready``, with ``apb_pslverr`` unless the core took the access
       before its reset. Whatever the access did is undone by the core reset
       that caused it.

A handshake starts only after the acknowledge of the previous one has
returned low, so no access is ever carried out twice. A counter read returns
the count at the core cycle in which the core takes the request. Events reach
the counters 2 cycles after the slice signals them: an event signalled in
cycle E is added at the rising edge that ends cycle E + 2 and is seen by a
read taken in cycle E + 3 or later. A read is therefore exact only while the
block is idle. The block is idle from the end of a flush that was written
after the last quad was taken (a FLUSH read returns 0) until the next quad is
taken. Quiet ports do not show it: a slice can still hold a quad while work
inside it (a miss on a cleared tile, an eviction by the spill reserve) moves
nothing on the ports for hundreds of cycles. When the block is idle, and the last clear or core
reset was also taken while it was idle, QUADS equals HITS plus MISSES, and
MISSES equals FILLS.

Counter clear
-------------

COUNTER_CLEAR is a core-side register: an access to it is served by one
handshake with the core like any other, and it is refused the same way. Let C
be the core cycle in which the core takes a COUNTER_CLEAR write with [0] = 1,
the cycle in which it would sample the count for a read. Then:

- The clear takes effect at the rising edge that ends cycle C. From cycle
  C + 1 every counter holds 0, and from then on counts the events that the
  slices signal in cycle C and later. Events signalled in cycles C - 1 and
  C - 2, which are still on their way to the counters, are dropped, and so
  are all earlier ones. The clear wins over a wrap in cycle C.
- A counter read whose request the core takes in cycle B after C returns the
  events signalled in cycles C to B - 3. A read that follows the clear's
  write on the APB port is always taken in a later core cycle, so while the
  block is idle it reads 0.
- Cycle C is not seen at the ports. A clear during traffic can cut one
  quad's events apart, its QUADS event before C and its HITS or MISSES event
  after it, so the equalities between the counters hold again only after a
  clear taken while the block is idle. After a clear during traffic, HITS
  plus MISSES can exceed QUADS, and FILLS can differ from MISSES, by at most
  the quads that were in the pool or a slice at cycle C.
- A read of COUNTER_CLEAR returns 0 and changes nothing. A write with
  [0] = 0 completes without error and changes nothing. Bits 31:1 are ignored.
- The clear changes only the counters. A flush, the clear color, the enables,
  the tile state and the links run on unchanged, and events that a running
  flush signals from cycle C on (its evictions) are counted.
- While STATUS[0] is 0 the write fails with ``apb_pslverr`` in the first
  access-phase cycle and has no effect. If the core leaves ready while the
  handshake waits, the write ends with ``apb_pready``, with or without
  ``apb_pslverr``, since the core may have taken it just before its reset.
  Either way the core reset sets every counter to 0, and the core serves no
  request that was raised before its reset ended until it has seen the
  request low.
- A core reset alone sets the counters to 0 whatever COUNTER_CLEAR did. They
  count again from D261, when the export links open, so they read 0 after
  the reset only until the first quad is taken. STATUS[0] rises up to 3
  ``pclk`` cycles after the links open, and a clear in that window fails
  with ``apb_pslverr`` and has no effect.
- An APB reset alone leaves the counters. A clear whose setup phase was
  sampled before ``apb_pready`` is held low by the reset is carried out
  exactly once and its response is lost. One whose setup phase comes later
  is not started. A clear whose setup phase is in the first cycle after
  ``presetn`` rises is served, within the usual 16 ``pclk`` cycles.

A flush starts when the core takes the FLUSH write. Within 2 cycles the
export links close. The top waits until the pool is empty, signals the
slices, and clears busy once every slice has finished and the last evict beat
has been presented on ``l2_req_*``. The links stay closed until busy clears,
so a flush covers every quad taken before it ends. A read of FLUSH that
follows the write reads busy until the flush has ended.


Reset at the ports
==================

For the core reset let R1 be the first rising edge of ``clk`` at which
``rst_n`` is low, and D1 the first rising edge at which it is high again. The
synchronized core reset is asserted from R2 to D2. The flops that drive the
ready and link-up ports take it directly, so they are cleared at R3. The rest
of the top and the slices take it through one more register, so their logic
is cleared at every edge from R4 to D3 and runs again from D4. Every ready
port therefore closes one edge before the logic behind it enters reset. For
the APB reset, A1 and B1 are the same edges of ``pclk`` for ``presetn``. A
reset pulse lasts at least 3 cycles of its clock, with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Core reset
     - After the core reset
   * - ``exp*_ready``
     - Can be high up to the cycle after R2, low from the cycle after R3. A
       quad taken at R3 or earlier is lost with the rest of the core state.
     - High again from the cycle after D260 (the tile-state initialisation
       writes rows at D4 to D259), if an entry is free, the block is enabled
       and no flush runs. The first quad can be taken at D261.
   * - ``l2_link_up``
     - Unchanged up to the cycle after R2, low from the cycle after R3.
     - High from the cycle after D260, together with ``exp*_ready``.
   * - ``l2_req_valid``
     - Can be high up to the cycle after R3, low from the cycle after R4.
     - No beat before L2 has granted a request credit.
   * - ``l2_rsp_credit``
     - Can be high up to the cycle after R3, low from the cycle after R4. L2
       ignores a pulse in the cycle after R3, because ``l2_link_up`` is
       already low.
     - First pulse in the cycle after D261.
   * - ``q_``, ``tx_``, ``rx_`` of the slices
     - ``q_ready``, ``tx_ready`` and ``rx_ready`` are low from the cycle
       after R3. ``tx_valid`` can be high in the cycle after R3 and is low
       from the cycle after R4.
     - No quad, request or fill beat moves before D262. The slices'
       ``q_ready`` can be high from the cycle after D4.
   * - ``dep_*``
     - Unaffected.
     - Unaffected.
   * - APB
     - The core-ready flag is low from the cycle after R4, and STATUS[0]
       follows within 3 ``pclk`` cycles. Core-side accesses then fail as in
       the access rules. CTRL keeps its value.
     - STATUS[0] rises within 3 ``pclk`` cycles after ``l2_link_up`` rises.
       Core-side accesses then complete normally.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - APB reset
     - After the APB reset
   * - ``apb_*``
     - ``apb_pready`` is low from the cycle after A2. An access that has not
       completed by the cycle after A1 is abandoned without a response.
     - CTRL is 0x000000F1. An access whose setup phase is in the first or
       second cycle after ``presetn`` rises is served within 16 ``pclk``
       cycles, with wait states for CTRL and STATUS too.
   * - Core ports
     - Unaffected, except that the enables follow CTRL's reset value within
       3 ``clk`` cycles of A3.
     - Unaffected.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both links offer quads of one tile (or one quad) at one edge
     - Both are taken if ready. Link 0's quad is processed first, so link 1's
       colors win on samples that both cover.
   * - Both links offer quads for one slice at one edge
     - Link 0's quad is processed first.
   * - Quads for different slices
     - Processed in any order. Only their effects on the shared L2 link and
       counters meet.
   * - A quad for a tile that its slice is evicting (miss victim, spill
       reserve, spill room for a fill)
     - The quad waits in the pool until the transfer ends. It then misses
       and the tile is filled again from L2. The result equals that of a
       tile that never left.
   * - A quad for a tile that is being filled
     - The quad waits and then hits the filled tile.
   * - A flush during traffic
     - Every quad taken before the flush ends is in L2 when busy clears. The
       export links are closed meanwhile. The order of a flush's EVICT
       packets is free.
   * - A flush while a quad waits in the pool for a disabled slice
     - The flush waits, busy stays high, until that slice is enabled and has
       taken the quad.
   * - An EVICT and a FILL of one tile at the tile state
     - The EVICT's first beat writes the state before any later beat is
       looked up, so a FILL that follows it in the request order is sent to
       L2. EVICTs of two tiles that share a state row both take effect.
   * - Request beats of several slices in one cycle
     - Taken round-robin, one per cycle. The order between slices is free.
   * - A CLEAR_COLOR write while a cleared tile is initialised
     - The order is free, and each of the tile's rows takes the old or the
       new color, so the tile can hold both. A tile initialised after the
       write has completed takes the new color. The testbench writes
       CLEAR_COLOR only while no fill is in progress.
   * - A CTRL write during traffic
     - The enables reach the core within 3 ``clk`` cycles of the ``pclk`` edge
       that ends the write's setup phase. Quads that arrive
       meanwhile may be taken under the old or the new setting. A quad for a
       disabled slice waits in the pool, and a link stops once its three
       entries hold such quads.
   * - A counter read during traffic
     - Returns the count at the cycle the core takes the request. Events of
       the 2 cycles before may be missing.
   * - A COUNTER_CLEAR write during traffic
     - Takes effect at the end of the core cycle C in which the core takes
       it. Events that the slices signal in cycle C and later are counted,
       those of cycles C - 1 and C - 2 are dropped with the older ones.
   * - A COUNTER_CLEAR write during a flush
     - The counters restart from 0; the flush runs on and its later events
       are counted.
   * - A COUNTER_CLEAR write while the core is not ready
     - Fails with ``apb_pslverr`` and has no effect. The core reset that
       took ready away has set the counters to 0.
   * - An APB access during a core reset or initialisation
     - CTRL and STATUS work. A core-side access fails with
       ``apb_pslverr``.
   * - An APB reset alone in mid-handshake
     - A core-side access whose request has been raised is carried out
       exactly once and its response is lost. A write took effect, a read
       did not change anything.
   * - A FLUSH write while a flush runs
     - Completes without error and has no effect.
   * - A FLUSH write while the core is not ready
     - Fails with ``apb_pslverr``. No flush starts.
   * - A core reset during a flush
     - The flush ends with the reset. FLUSH reads 0 afterwards.
   * - A core reset during an L2 packet or a fill
     - L2 discards the partial packet and cancels the fill. Complete EVICT
       packets stay in L2 but are never read again, because every tile is
       cleared after the reset.


What the testbench can check
============================

Tile contents leave the block only in EVICT packets, so the testbench
compares every EVICT packet with the reference model. A flush makes every
dirty tile visible.

- For a pixel that is not expanded, the pointer word is compared in full and
  the colors of its valid slots exactly. Colors of slots that are not valid
  are not defined.
- For an expanded pixel, the pointer word is compared except bits 26:21, and
  the spill row exactly. Its fragment row is not defined.
- A tile not stored in L2 since the last core reset reads as the clear color
  in every sample.
- Which tiles are evicted, and when, follows from the order of the quads of
  each slice alone: the victim is the lowest free slot, else the least
  recently used tile, and the spill reserve and a fill's spill room evict the
  least recently used owner. The reference model therefore predicts every
  EVICT packet of a slice, in order, and every counter while the block is
  idle.
- After a core reset the reference model starts again with every tile
  cleared.
