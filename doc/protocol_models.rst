Protocol models
===============

Two Murphi models check the parts of Peel-FRC whose ordering and replay rules
are easy to get wrong: the tile protocol between a slice, the spine and L2, and
the slice pipeline that reads the tile tags and banks at P0 and P1 and writes
them at P4. Both are small on purpose. Each runs at the smallest size at which
requests collide, and each constant that the model scales down is listed below
with what the scaling leaves out.

``make model`` runs both models and one variant of each check with a rule
switched off or a limit tightened. A variant must stop on its own error, so
every check has been seen to fail. The target needs the Debian package
``rumur`` and stops with a message when it is missing. Each verifier is
compiled with ``-O2 -mcx16``, runs on 4 threads and is stopped at 5 minutes,
which counts as a failure. The target is not part of CI.

Tile protocol model
-------------------

The model (``murphi/tile_protocol.m``) holds one slice, the request path of
the spine with its tile-state lookup, the request and response registers, the
credits, and an L2 that stores evict packets and answers fills. Message order
is exact, timing is not: each rule is one message or one state change, taken
in any interleaving.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Slices
     - 1
     - 4
   * - Resident tile slots
     - 2
     - 16
   * - Screen tiles
     - 3
     - 8,192
   * - Evict packet
     - fragment beat, pointer beat, one spill beat if expanded
     - 16 + 4 + ceil(K/2) beats
   * - Fill responses
     - 2 beats, then 1 spill beat after FILL_SPILL
     - 20 beats, then ceil(K/2)
   * - Expanded pixels per tile, spill rows
     - 1, 1
     - 64, 64
   * - Colors
     - 2 (clear color 0)
     - 32-bit
   * - Request credits, response credits
     - 2, 1
     - up to 31, 1
   * - Core resets per trace
     - 1
     - any

A tile's data is one color, an expanded flag and, when expanded, a spill color.
The model keeps a reference copy of every tile, updated by each quad, and set to
the clear value for every tile by a core reset. The checks are:

- A fill (from L2 or cleared) returns the reference data of the tile.
- A response beat, or ``rx_cleared``, that the slice's miss handling does not
  expect in its present step is an error. L2 treats an evict beat outside its
  packet, a fill of a tile it does not hold, and a spill fill of a tile without
  an expanded pixel the same way.
- A tile is resident in at most one slot. A resident tile holds the reference
  data. A tile that is neither resident nor on its way out has the reference
  data in L2 when its tile state says stored, and the clear value when it says
  cleared.
- The request credits returned never exceed the grant, the response register is
  never overrun, and the spill rows in use never exceed the spill.
- No deadlock, and from every state the block returns to a quiet state (no
  miss, no beat or request anywhere) without a further reset.

Core reset is allowed in every state. Because a reset that is always possible
would hide every deadlock, a rule may also give up the remaining resets. A
deadlock reached after a reset is then also reached with no reset left, where
the verifier reports it, and the quiet state must be reachable with no reset
left.

The model's L2 keeps the request credit of a FILL or FILL_SPILL until it has
sent the last response beat, and returns the credit of an evict beat when it
takes the beat. This is the least generous policy that the link allows, so
that a slice that needs a credit to finish a fill would deadlock here.

Link-down handling
~~~~~~~~~~~~~~~~~~

A core reset clears the block at once and drops ``l2_link_up``. L2 sees the
link fall some time later; until then it can still send a response beat or
return a credit, and the block, which is in reset, drops both. When L2 sees the
link low it discards a partial evict packet, clears its credit counts and, with
``CANCEL_ON_LINK_DOWN``, cancels the request it is answering. The block raises
the link again only after L2 has seen it low, which the 256 cycles of tile-state
initialisation ensure. At link up the block's request credits start from what L2
grants afresh and L2 gets one response credit.

Slice pipeline model
--------------------

The model (``murphi/slice_pipeline.m``) steps the slice one clock cycle at a
time. It has the P0 quad register with the tag lookup, stages P1 to P4, the
tag table, the fragment and pointer banks as one table of words, the spill as a
table of rows, and the P3-to-P2 forwarding. The stalls are the ones the
specification gives and no others: P0 issues only at the end of the read phase;
a miss holds P0 until P1 to P4 are empty and then transfers the tile; the spill
reserve holds P0 as below; the slice holds for the cycle of a transfer.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Pixels per quad
     - 1
     - 4
   * - Tile slots, screen tiles
     - 2, 3
     - 16, 8,192
   * - Quads (bank rows) per tile
     - 2
     - 16
   * - Spill rows
     - 2
     - 64
   * - Spill reserve per quad
     - 1 row
     - 4 rows
   * - Pixel
     - a color and an expanded flag
     - 8 samples, 4 fragment slots, pointers

The reserve is one row per pixel of the quad, as at full size, and a tile has as
many pixels as the spill has rows (2 and 2, where the design has 64 and 64), so
the argument that the stalled quad's own tile cannot own every row holds in the
model as it does in the design.

With one pixel, a quad issues every second cycle and spends one cycle in each
stage. P1 reads in one phase and P4 writes in the other, so a bank sees one
access per cycle. A quad in P2 can then have only one older quad that has read
the same row and not yet written it, the one in P4, whose P3 register is
forwarded. The quad two ahead has written before the read.

A quad covers the pixel (with a new color) or not, and carries whether its
update overflows the fragment slots. P3 applies the quad to the newest value and
takes a free spill row when the pixel expands for the first time. An expanded
pixel keeps its color in its spill row. The spill reserve is the specification's
rule: a quad leaves P0 only when the free spill rows cover one row for itself
and for each quad in P1 to P3. Otherwise P0 holds until P1 to P4 are empty, and
then, while a row is missing and another tile owns spill rows, that tile is
evicted, one per cycle. The quad then issues alone.

The checks are:

- P4 writes the value that the quads applied in arrival order give. The
  reference is updated at P4, and the pipeline keeps arrival order.
- P4 writes only into a slot whose tag holds the quad's tile.
- An evicted tile leaves with its reference data, and a fill restores it. L2 is
  taken to return what was evicted, which the tile protocol model checks.
- P3 always finds a free spill row when a pixel expands.
- A tile is in at most one tag entry.
- A quad waits at most 6 cycles in P0 (``WAIT_LIMIT``). This is the deadlock
  check, because the clock rule can always fire. At the model's size the bound
  is exact: the variant with 5 fails.

Results
-------

Figures are from one ``make model`` run on the project machine (rumur
v2025.02.02, GCC 12.4, 4 verifier threads, with the machine shared by other
jobs at a load average of about 15 on 15 cores). The whole target took
2 minutes 53 seconds. The
variants stop at the first error, and with several threads the trace they print
can differ from run to run. The traces below are the ones this run printed.

.. list-table::
   :header-rows: 1

   * - Run
     - Switch
     - Result
     - States
     - Time
   * - ``tile_protocol``
     - none
     - no error
     - 2,397,507
     - 43 s
   * - ``tile_protocol.no_cancel``
     - ``CANCEL_ON_LINK_DOWN`` false
     - request credit returned beyond the grant
     - 6,165
     - under 1 s
   * - ``slice_pipeline``
     - none
     - no error
     - 9,051,002
     - 59 s
   * - ``slice_pipeline.no_drain``
     - ``DRAIN_BEFORE_MISS`` false
     - write to a slot that is not resident
     - 69,419
     - under 1 s
   * - ``slice_pipeline.no_reserve``
     - ``SPILL_RESERVE`` false
     - spill full at P3
     - 100,752
     - 1 s
   * - ``slice_pipeline.no_forward``
     - ``P3_FORWARD`` false
     - bank state differs from the quads in order
     - 5,867
     - under 1 s
   * - ``slice_pipeline.short_wait``
     - ``WAIT_LIMIT`` 5
     - quad held in P0 beyond the limit
     - 20,084
     - under 1 s

The tile protocol time includes the liveness check, which took more than half
of it. The first pipeline model had two samples per pixel and separate L2 and
reference tables. It passed 44 million states without finishing in 5 minutes,
so the pixel was cut down to a color and a flag, and L2 to the reference. That
version took 187 s with a liveness check on P0, and the wait bound replaced the
liveness check to keep a margin under the limit.

Counterexamples and bench cases
-------------------------------

Each counterexample is a case for the block testbench. The sequences below are
the model traces, restated at full size where the model's size changes the
setup.

Fill answered after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without cancellation on link-down, L2 goes on with a fill accepted before a
core reset and answers it after the link comes up. Model trace (tiles A and B):

#. Quads miss on A and then B. Both are cleared, so both fills end with
   ``rx_cleared``.
#. A quad expands a pixel of B. A quad that expands a pixel of A then finds the
   spill full, so the spill reserve evicts B (fragment, pointer and spill beats)
   and A takes the row.
#. A quad misses on B. The slice sends FILL after B's last evict beat. The tile
   state says stored, so the FILL goes to L2.
#. L2 sends the fragment beat of the response. The core reset asserts.
#. L2 sees ``l2_link_up`` low but keeps the fill. The link comes up, the block
   grants one response credit, and L2 uses it for the pointer beat of the old
   fill, then returns the old fill's request credit on top of the fresh grant.

The model stops at the returned credit. One step later the slice would take a
pointer beat that it did not ask for. With a fill pending after the reset, the
old beats would be taken as that fill's data.

Bench case: a core reset in mid-fill. Make a tile stored in L2 with at least one
expanded pixel, miss on it, and assert ``rst_n`` (3 cycles) after the first
response beat has been taken and before the last. The bench L2 model cancels on
link-down. The bench checks that no ``rx_`` beat reaches a slice while the
core is in reset, that after ``l2_link_up`` rises the block grants exactly one
response credit and sends nothing before L2's new request credits, that every
response after link up answers a request made after it, and that the next fill
of that tile gives the clear color.

Miss transfer with an older quad in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a miss stalls the whole slice and transfers at once, as the plan first had
it, an older quad of the victim tile is still in P1 to P4. The model trace, with
two slots: A and B are resident, a quad to B issues, then a quad to A one quad
slot later, then a quad to C misses while B's quad is in P4. B is the least
recently used, so it is evicted without that quad's update, C is filled into its
slot, and the held quad then writes B's update into C's row. With the drain rule, the miss waits until
the quad has written, and the model finds no error.

At full size a least-recently-used victim cannot have a quad in flight, because
at most four quads are in P1 to P4 and the victim is the least recent of 16. The
same loss comes instead from the evictions that a fill makes for spill room and
from flush, so the bench case uses the fill. Bench case:

#. A quad to tile N expands one of its pixels.
#. Quads to tile V expand all 64 of its pixels. On the way the spill reserve
   evicts N, which leaves N stored in L2 with 1 expanded pixel and its slot
   free, and V owns every spill row.
#. A quad to V writes new colors to samples of several pixels, and in the next
   quad slot a quad to N misses.
#. N's fill must evict V for spill room after V's quad has written. The
   reference model must match V after a later quad brings V back.

Spill full at P3
~~~~~~~~~~~~~~~~

Without the spill reserve, P0 issues a quad whose pixel expands into a full
spill. Model trace: quads to rows 0 and 1 of tile A both expand, so A owns both
spill rows; a quad to tile B misses, B is filled cleared into the free slot, and
B's quad expands its pixel, so P3 finds no row. With the reserve, B's quad holds
in P0, A is evicted, and the quad issues.

Bench case: the design review's case DR-5 at full size. Tile A is resident with
60 expanded pixels, tile B with 4, all 64 rows owned. Send a quad to B that
makes one of its unexpanded pixels expand, followed at full rate by more quads
to B. The bench checks that A is evicted once before B's quad issues (one EVICT
packet with 30 spill beats and one ``evt_spill_stall`` pulse) and that no quad
is lost or applied out of order. A quad to A then refills it, which needs 60
rows and so evicts B for spill room, and A must match the reference model.

Missing P3-to-P2 forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without forwarding, the second of two back-to-back quads on one pixel compares
against the bank word read before the first has written. Model trace: two quads
to one pixel, one quad slot apart. The first makes the pixel expand, the second
covers none of its samples. The second reads the bank at P1 while the first is
in P3 and, without the forwarded value, writes back an unexpanded pixel.

Bench case: at full rate, two quads to one quad position of one tile. The first
adds a fifth distinct color to a pixel, so it expands. The second leaves that
pixel's samples uncovered and writes the other pixels. The pixel must stay
expanded with the first quad's colors, against the reference model. A second
run has the second quad cover half of the pixel's samples.

Decisions the specification must state
--------------------------------------

Writing the models forced these choices. The specification should state each of
them, because the RTL and the testbench depend on it.

- A slice sends its FILL only after the last beat of the victim's evict packet
  has left ``tx_``, and FILL_SPILL only after the last beat of every eviction
  made for spill room. The tile-state update of an EVICT and the lookup of the
  FILL that follows it then happen in ``tx_`` order.
- A response beat or ``rx_cleared`` arriving while a slice has no fill in the
  matching step is not detected by the block. The block relies on L2 cancelling
  on link-down, and a response carries no tile number to check against.
- While ``l2_link_up`` is low, the response register and the request credit
  counter are held in reset, so a beat or credit that L2 sends before it sees
  the link fall is dropped. ``l2_link_up`` must stay low long enough for L2 to
  see it (the tile-state initialisation gives 256 cycles), and L2 must act on
  it within that time.
- A core reset discards the data of every tile. After it, every tile reads as
  the clear color until it is written again.
- The block must work with an L2 that keeps a fill's request credit until the
  fill is answered. The model has 2 request credits and finds no deadlock with
  such an L2.
- The specification counts a spill-reserve eviction in ``evt_spill_stall``. It
  must also say whether the evictions that a fill makes for spill room are
  counted there. The models do not decide it.
- The spill reserve counts the quads in P1 to P3 and the quad in P0. The quad in
  P4 already holds its row. The reserve is taken whether or not a pixel will
  expand, because P0 cannot know. While one tile owns more than 60 rows, every
  quad to another tile therefore drains the pipeline and evicts it, and quads
  that alternate between the two tiles evict and refill it each time. This is a
  throughput case of the specification, not a fault.
- A spill-reserve eviction takes the least recently used owner other than the
  quad's own tile, one per cycle of transfer. After the evictions the quad issues
  alone even if the free rows are fewer than its reserve.
- The bank read at P1 and the write at P4 are in opposite phases, and P0 issues
  only in the read phase, including after a stall. Forwarding is needed only
  from the P3 register.

What the models leave out
-------------------------

- Slices share the request arbiter, the request register and the response
  register. The protocol model has one slice, because slices own disjoint tiles,
  so the round-robin interleaving of several slices' beats and a response beat
  waiting for a busy slice are not modelled. The testbench covers them.
- Beats are abstract. The 4 write cycles of a pointer beat and the 2 of a spill
  beat, which drop ``rx_ready``, are not modelled, and neither is the clock
  timing of the link.
- The protocol model allows one core reset per trace.
- Flush, ``cfg_enable``, APB, the counters and the export pool are not modelled.
- The pipeline model has one pixel per quad and no engine pairing. A pixel is a
  color and an expanded flag, and expansion is a property of the quad, not the
  result of comparing against four fragment slots. Sample compares, slot
  allocation and freeing are left to the reference model and the testbench.
- In the pipeline model the spill is read and written with the bank. The extra
  cycles that the specification gives an expanded pixel, and the stall of the
  slice during them, are not modelled.
- In the pipeline model a transfer takes one cycle and tracks no dirty state, so
  the evict and fill traffic and its timing are the tile protocol model's.
