========================
Peel-FRC design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show (DR-1 to DR-12). A second
review of the corrected plan found six more (R2-1 to R2-6). The replacement of
squash and replay by the spill reserve changed the architecture, and its row
(AC-1) records the cases worked for it. Synthesis and layout have since found
eight faults of the plan and its flow (IM-1 to IM-8). Every fix below is in the Peel-FRC
specification and the Peel-FRC interface.

Covering runs are the eight testbench runs (``test=workload``,
``test=random`` with seeds 1 and 2, ``test=l2stress``, ``test=directed``,
``test=core_reset``, ``test=apb`` and ``test=flush``), the two Murphi models
run by ``make model``, the sign-off runs of both levels and the run records
under ``runs/``. All eight testbench runs pass on the RTL with the design's
assertions enabled, and on the synthesized and final netlists in the sign-off
command's gate-level check. Both models pass, and each variant with a rule
switched off or a limit tightened stops on its own error (Protocol models,
section Results). "Open" marks a finding whose fix no run shows to hold yet.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-1
     - Steering on the link heads alone. Link 0 sends to slices 0, 1, 2, 3
       and link 1 to 1, 0, 3, 2, repeating. Both heads wait for slices inside
       their 2-cycle slot, so the block takes 4 quads in 3 cycles.
     - high
     - The link buffers form one pool. Each slice takes the oldest entry for
       it, link 0 first on a tie.
     - ``test=workload``, interleaved pattern, 2,000 quads per 1,000 cycles
       against 1,980 (passes)
   * - DR-2
     - A younger quad of one tile passes an older one. Slice 1 is busy, X
       (slice 1) heads link 0 with Y (tile T, quad 5, red) behind it, and Z
       (same quad, later, blue) heads link 1. Head-only arbitration takes Z
       before Y and quad 5 ends red.
     - high
     - As DR-1. The oldest entry for the slice wins.
     - ``test=directed``, this sequence against the reference model (passes)
   * - DR-3
     - Fill beats arrive faster than the banks can write them. A pointer beat
       needs 4 write cycles and a spill beat 2. A tile with 64 expanded
       pixels returned back to back leaves 22 beats with nowhere to go.
     - high
     - ``rx_`` has a ready. The top returns a response credit only when the
       slice takes the beat, and a slice never makes fill acceptance wait on
       its own requests.
     - ``test=l2stress``, fully expanded tiles at full L2 rate against the
       model (passes)
   * - DR-4
     - A fill brings expanded pixels into a full spill. 15 tiles own all 64
       rows and slot 15 is free. A miss to a tile with 6 expanded pixels
       frees no row, and 3 spill beats have no row.
     - high
     - A fill comes in two requests. The spill beats are asked for after the
       slice has counted the expanded pixels and evicted spill owners until
       they fit.
     - ``test=directed`` with this state (passes); ``make model``, tile
       protocol model (passes)
   * - DR-5
     - The spill-full victim has a younger quad in flight. Tile A owns 60
       rows and tile B 4. Q1 (tile A) must expand at P3 while Q2 (tile B) has
       read its rows. Evicting B lets Q2 write into a freed slot, and
       excluding B leaves no victim.
     - high
     - First fixed by squash and replay, now by the spill reserve (AC-1). No
       quad finds the spill full at P3, and the reserve evicts only with the
       pipeline empty.
     - ``test=directed`` with this state, and the slice's assertion that no
       write reaches a slot that is not resident (passes); ``make model``,
       slice pipeline model (passes, and without the reserve finds the spill
       full at P3)
   * - DR-6
     - A core reset alone breaks the L2 link. Slice 1 has sent 10 of 23
       evict beats when ``rst_n`` falls. L2 keeps the partial packet and its
       credits while the block restarts its counts, so L2's buffer can
       overflow. The depth stages drop every beat during the reset.
     - high
     - ``l2_link_up`` is low in reset and initialisation, and L2 then
       discards partial packets and clears both credit counts. The depth
       stages have no reset.
     - ``test=core_reset``, resets in mid-evict and mid-fill, depth beats
       checked through the reset (passes)
   * - DR-7
     - APB hangs during a core reset. Software polls a counter while
       ``rst_n`` is held low, no acknowledge returns and PREADY stays low. A
       flush written then is lost or runs during initialisation.
     - high
     - The core-ready flag is synchronized into ``apb_clk``. While it is low
       a core-side access fails at once with PSLVERR and starts no
       handshake.
     - ``test=apb``, polls and a flush through a core reset with a watchdog
       on PREADY (passes)
   * - DR-8
     - The top has more flops than its chains hold. Skid buffers, per-slice
       ``q_``, ``tx_`` and ``rx_`` registers and the depth stages give 14,227
       flops, 593 per chain over 24 chains, and exceed the 14,000-cell top.
     - high
     - No per-slice registers in the top. The top's size is restated from the
       first synthesis (35,542 cells, 11,325 flops) and its chains from that
       count (IM-4).
     - runs/ record: first synthesis; ``make check-floorplan-peel_frc``
       follows every chain of the placed top, and ``make check-scan-peel_frc``
       shifts through all 126 chains of the routed netlists (longest 388)
   * - DR-9
     - A 50 um spine cannot carry the east-west nets. A vertical cut at the
       die centre carries about 3,700 nets against about 2,130 usable tracks.
     - medium
     - The spine is sized by global routing, at 102.6 um with paired export
       pins (IM-1) and per-side L2 registers, which leave about 4,220 nets
       across the centre. Forcing these nets onto M6 over the slices did not
       help.
     - runs/ records: top spine, top scan and global route. On the final
       slice abstract and with scan the 102.6 um spine overflowed by 22,817
       tracks. The router keeps the long nets within about 25 um of their
       pins, so M6 over the slices stays unused, and the spine is 140.4 um
       (477 tracks over at global route, no violation after detailed routing)
   * - DR-10
     - Nine macros in one row take 133.6 um, and their pins need about 56 um
       of escape channels, which leaves no room in 190 um for the hold
       buffers at about 990 macro inputs.
     - medium
     - The pointer banks stand in two columns of two, each channel is sized
       by its column's pin count, and the macros' clock pins join the
       register tree.
     - runs/ records: slice floorplan, slice route, slice sign-off (routes
       with no violation, and hold is met at FF in sign-off)
   * - DR-11
     - An export port takes a quad at the edge on which the reset acts.
       ``exp0_ready`` is a register with a synchronous reset and is still 1
       at the first edge after ``rst_n`` falls.
     - medium
     - ``exp*_ready`` is cleared by the synchronized core reset one edge
       before the pool's logic, so no quad is taken into a pool in reset. A
       quad taken before then is lost with the rest of the core state.
     - ``test=core_reset``, ready checked low from the cycle after R3 and the
       reference restarted at R3 (passes)
   * - DR-12
     - Allocating before freeing expands a pixel needlessly. A pixel holds
       four colors and a quad covers every sample that points to slot 0 with
       a fifth color.
     - medium
     - A slot is free when no uncovered sample points to it (and, after
       R2-4, no covered sample matches it).
     - ``test=directed``, free-slot case against the reference model (passes)
   * - R2-1
     - A miss evicts a tile with an unwritten older quad. Q1 of tile B is in
       P1 to P3 when Q2 misses at P0 and B is taken as the victim. B's
       eviction reads the banks before Q1 writes them, and Q1's write lands
       in the new tile.
     - high
     - Only P0 holds, and no eviction or fill starts until every older quad
       has completed P4.
     - ``make model``, slice pipeline model (passes, and without the drain
       writes into a slot that is not resident); ``test=random`` seeds 1 and
       2 (pass)
   * - R2-2
     - L2 answers a fill from before a core reset. The reset falls while L2
       holds an accepted FILL, and after link up L2 sends its beats to a
       slice that is waiting for another tile.
     - high
     - While ``l2_link_up`` is low, L2 cancels every accepted request that it
       has not fully answered and drops every response beat not yet sent.
     - ``test=core_reset``, resets in mid-fill (passes); ``make model``, tile
       protocol model (passes, and without the cancellation L2 answers the
       old fill)
   * - R2-3
     - A reset asserted asynchronously reaches ``exp*_ready`` and
       ``l2_link_up`` at any time in the cycle, so the sender's flops sample
       an untimed edge and the two sides can disagree on a transfer.
     - high
     - Both edges of each reset pass a synchronizer of plain flops, and every
       flop resets synchronously. The outputs change only after clock edges
       and are timed.
     - ``test=core_reset`` with ``rst_n`` at random phases (passes); runs/
       record: top spine, placed timing at the slow corner; sign-off slack of
       both levels after routing (runs/ records: slice sign-off, top
       sign-off)
   * - R2-4
     - The free-slot rule of DR-12 overwrites a matched fragment. Every
       sample is covered, samples 0 to 3 are red (slot 0) and 4 to 7 yellow.
       All four slots count as free, yellow takes slot 0, and samples 0 to 3
       then read yellow.
     - high
     - A slot is kept when a covered sample of this quad matches it.
     - ``test=directed``, free-slot case; ``test=random`` seeds 1 and 2 (all
       pass)
   * - R2-5
     - With two pool entries per link and a registered ready, slices that
       take quads on the same cycle parity leave the block at 1.5 quads per
       cycle.
     - high
     - Three pool entries per link.
     - ``test=workload``, paired pattern, 2,000 quads per 1,000 cycles
       (passes)
   * - R2-6
     - No flush-done status. Software cannot tell when a flush has put every
       tile into L2.
     - medium
     - FLUSH reads busy in bit 0 until the last evict beat has been sent.
     - ``test=flush`` (passes)
   * - AC-1
     - Squash and replay (the first fix of DR-5) needs a replay buffer for
       the samples of three quads (about 3,200 flops), a squash of P0 to P2
       and an eviction decided while quads are in flight. Worked for the
       spill reserve that replaced it: a lone quad of a tile that owns 61 or
       more rows, a fill that needs all 64 rows, and a reserve eviction of a
       dirty owner while the request link has no credit.
     - medium
     - The spill reserve. A lone quad of a tile that owns R rows needs at
       most 64 - R rows, which are free once the other owners are evicted. A
       fill runs with the pipeline empty, so every other owner can be
       evicted and all 64 rows freed. A reserve eviction waits only for
       request credits, with no fill outstanding.
     - ``make model``, slice pipeline model (passes); ``test=l2stress``
       (passes); ``test=directed``, a lone quad of a tile that owns 61 spill
       rows, sent right behind an in-flight quad and with no request credit
       granted, evicts the three other owners in least-recently-used order.
       The evicted tiles are then filled back, including a fill that needs
       all 64 rows, and a clean owner is dropped (passes)
   * - IM-1
     - At the plan's 70.2 um spine the top's global route overflowed by
       916,241. The export links entered split west and east, mirroring the
       slices' ``q_`` pins, so each pool bit's pins were symmetric about the
       centre and the placer scattered the pool's bit columns over the spine.
     - high
     - Each ``exp0_`` bit enters beside the same ``exp1_`` bit, the pairs
       folded out from the centre in the slices' ``q_`` pin order, and the
       spine is 102.6 um.
     - runs/ records: top spine (3,192 at 102.6 um on a stand-in), top scan
       and global route (on the final abstract the pins stay paired, and the
       spine is 140.4 um)
   * - IM-2
     - With the plan's bank order F0 F1 P0/P1 spill P2/P3 F2 F3, each engine
       (pixels e and e + 2) wired across the whole slice, and 37% of the
       slice was over routing capacity at placement.
     - high
     - Banks ordered by engine, F0 F2 P0/P2 spill P1/P3 F1 F3, with each
       pixel's pins under its bank (26% over capacity, no overfull gcell
       edge).
     - runs/ records: slice floorplan, slice route (no violation once the
       channels were sized by pin count)
   * - IM-3
     - The placer drew part of the FILLS counter toward the APB pins, and
       the legalizer put three cells of its carry chain into the south port
       row, 136 um from the rest (-806 ps at the slow corner).
     - medium
     - Hard placement blockages over both port rows and the channel. The
       port buffers stand at the spine's edge.
     - runs/ record: top spine (placed timing met by 127 ps)
   * - IM-4
     - The top's 11,325 flops do not fit 28 chains of 400 (11,200).
     - medium
     - 30 top chains, 126 scan ports at the top.
     - runs/ record: top scan and global route (29 core chains of at most
       388 flops and one APB chain of 85); ``make check-scan-peel_frc``
   * - IM-5
     - In shift mode ``clk`` and ``pclk`` carry the one scan clock, but the
       APB tree (85 flops) is about 525 ps shorter than the core tree, which
       is balanced to the slices' insertion. Flat timing of a trial route
       missed hold by up to 503.6 ps at SS on 108 paths between the core and
       APB registers.
     - high
     - Buffers at the ``pclk`` port delay the APB tree to the core tree's
       mean arrival, and a second ECO round repairs hold in shift mode.
     - ``make flat-timing``, shift mode at SS and FF on the final layout
       (passes, hold +26.0 ps at SS and +8.2 ps at FF); sign-off slack of the
       top in shift mode (runs/ record: top sign-off)
   * - IM-6
     - The slice's IR check feeds it over whole M5 pin straps, but in the
       top the straps are joined only where the top's M8 straps cross them,
       every 21.6 um. Fed at those 258 points, one slice reads 1.49% on VDD
       against its 0.75% share.
     - medium
     - The top's M8 straps are 2.0 um wide with a pair every 7.2 um, so
       the slices' straps are joined every 7.2 um; the stacks keep to seven
       rows of cuts to spare the M6 tracks. Fed at those 774 VDD and 817 VSS
       points, the north-west copy reads 0.52% on VDD and 0.65% on VSS.
     - fixed: run slice-signoff-ir-feeds-2 (runs/ record: slice sign-off);
       the other three copies, whose crossings lie at other offsets, were
       not run
   * - IM-7
     - The router times SS and FF in one session, where the top's input
       budgets count from a register chosen across both corners; sign-off
       times each corner alone against its own mean arrival. The router's
       hold repair therefore padded input paths that sign-off finds 97 to
       150 ps inside their hold limit, and on layout top-final-4 before its
       ports round sign-off's extraction gave -3.5 ps of setup at SS on
       ``l2_rsp_data[233]``.
     - high
     - A ports round after the last ECO round takes out input hold cells
       that one-corner sessions of the open timing tool, per mode and
       corner, find not needed, and an ends round puts a hold cell before
       each flop input that those sessions then find under 6 ps.
     - runs/ record: top hold cells; sign-off slack of layout top-final-4
       (runs/ record: top sign-off)
   * - IM-8
     - The router's design repair also buffers nets into and over hardened
       blocks against coupling, which no limit asks for: 21,853 buffers on
       the top's global routes with no net past a limit.
     - medium
     - The coupling cures are turned off before the route stage's repair
       (a hook of the tool folder). Coupling noise is then checked by no
       check of the project or of sign-off.
     - runs/ record: top repair buffers


Release 1.1: counter clear
==========================

The rules of the counter clear (the Peel-FRC interface, section Counter
clear) were worked through with concrete cases before the RTL change, from
the interface, the requirements and the change alone. The cases below (CC-1
to CC-7) are what that showed, and CC-8 is a weakness of the tests found
while writing them. The covering runs are the release 1.1
testbench runs ``test=counter_clear`` and ``test=clear_sweep``, the unit
bench of the core-side registers (``make eco-unit``) and the mutant
self-test of the new logic (``make eco-mutant-selftest``). All pass on the
patched RTL (sign-off function checks of release 1.1's configuration, 10 of
10 runs).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - CC-1
     - A clear during traffic cuts one quad's events apart. Slice 0 takes a
       quad in cycle C - 1, so its QUADS event is dropped, and its first
       lookup misses in C + 2, which is counted. Once the block is idle,
       HITS plus MISSES is one more than QUADS, against the stated equality.
     - medium
     - The equalities hold only after a clear taken while the block is
       idle. After a clear in traffic the differences are bounded by the
       quads in the pool or a slice at cycle C.
     - ``test=counter_clear`` (clear during traffic, bounds after the
       drain), ``test=clear_sweep`` (each event counted in full from its
       own offset on)
   * - CC-2
     - "Idle" was not defined. A FILL held by L2 for 2,000 cycles returns
       after a clear and a read of 0, and the quad then expands pixels.
     - medium
     - Idle is defined by what the ports and registers show: the block is
       idle from the end of a flush that was written after the last quad was
       taken (a FLUSH read returns 0) until the next quad is taken.
     - ``test=counter_clear`` (reads after each clear taken at idle match
       the reference model exactly)
   * - CC-3
     - "Events reach the counters 2 cycles after" could mean seen in cycle
       E + 2 or written at its end. Only the second agrees with a read in
       cycle B returning events up to B - 3.
     - low
     - An event of cycle E is added at the edge that ends E + 2 and is seen
       by a read taken in E + 3 or later. Cycle C is not seen at the ports,
       so the exact cut is tested at unit level.
     - ``make eco-unit``: bursts on all four slices in C - 3 to C + 2, a
       wrap forced in cycle C
   * - CC-4
     - The counters were said to read 0 after a core reset. They count
       again from D261, while STATUS[0] rises up to 3 ``pclk`` cycles
       later, so a clear in that window fails while QUADS already counts.
     - low
     - The rule says that counting restarts at D261 and that a clear in
       that window fails with no effect.
     - ``test=counter_clear`` (clears refused during the reset, in the first
       cycle after it and during initialisation, with exact counts after)
   * - CC-5
     - A core reset during a clear's handshake can end it either way: the
       core may take it in R2 and raise the acknowledge for less than a
       ``pclk`` period.
     - low
     - Either response is allowed. The counters are 0 after the reset in
       both cases, and a request raised before the reset ended is not served
       until it has been seen low.
     - ``test=counter_clear`` (core reset at a clear's setup phase)
   * - CC-6
     - The APB reset rule named an internal event (the request being
       raised) as its boundary.
     - low
     - The boundary is given at the port: a clear whose setup phase was
       sampled before ``apb_pready`` is held low is carried out once.
     - ``test=counter_clear`` (clear set up during the reset, clear cut in
       mid-handshake, clear in the first cycle after the reset)
   * - CC-7
     - COUNTER_CLEAR was marked write-only yet reads as 0, and its reset
       value had no meaning. Software of release 1.0 got ``apb_pslverr`` at
       0x02C.
     - low
     - Marked "W, reads 0" with no reset value. A read is a core-side access
       like any other, and the table notes release 1.0's response.
     - ``test=counter_clear`` and ``test=apb`` (reads of 0x02C, refused
       accesses at 0x02D to 0x02F, 0x030 and above)
   * - CC-8
     - A mutant that leaves the expansion sum on its way to the counters
       uncleared is caught only by the unit bench. The slices signal
       expansions on a two-cycle grid, so at the ports the mutant moves the
       cut by one step, which no top-level run can tell from cycle C.
     - low
     - None in the design. The unit bench catches it, and the mutant
       self-test runs it in CI. A sign-off mutant drawn there would survive
       the top-level bench. A port-level test that replays the same traffic
       after the same core reset and starts a read and a clear at the same
       ``pclk`` edge catches it, and two more cut faults, in RTL simulation.
       It rests on the block repeating itself exactly from a reset and has
       not been run on the netlists, so it is not part of release 1.1.
     - ``make eco-mutant-selftest`` (six mutants of the new logic, each
       caught)


Release 1.2: crosstalk
======================

The crosstalk method (Peel-FRC specification, section Crosstalk) was probed
before the first measurement from the requirements and the method alone, for
cases in which it reads a net or a path better than it can be (XT-1 to
XT-12). XT-13 to XT-15 are weaknesses found while the checks were written.
The covering runs are the self-tests of ``make crosstalk`` and the
measurement xtalk-1 (runs/ record: crosstalk). "Open" marks a finding whose
fix no run shows to hold yet.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - XT-1
     - A two-net case with 10 fF of coupling and 2 fF to ground, read with a
       coupling factor of 2 on late paths: some timers take any factor but 0
       as 1 unless the couplings are kept, so the envelope reads exactly as
       the plain reading on the setup side.
     - high
     - The parasitics are read with the couplings kept, and the timing
       script compares the wire capacitance of 2,000 nets between the plain
       reading and the envelope. It fails unless some nets gain late and
       lose early capacitance.
     - ``make crosstalk-selftest``: with every coupling grounded the script
       fails with "the coupling factors took no effect"
   * - XT-2
     - The threshold was said to apply to pairs of nets, but the extractor
       applies it to pairs of wire pieces. A slice M5 net crossed by hundreds
       of top M6 wires, each crossing a few attofarads, has all of it
       grounded while the overall share kept stays high.
     - medium
     - The extraction applies its threshold of 0.002 fF to each pair of nets
       summed over all layers. Per net, up to 16% of one net's coupling is
       still grounded (233 slice nets lose more than 5%), and the summary
       names the worst net.
     - runs/ record: crosstalk, extraction summaries of xtalk-1
   * - XT-3
     - A glitch check of each level alone never sees a top wire over a slice
       M5 reset, clock or ``scan_en`` net.
     - high
     - The glitch check also runs on the flat extraction, in which such
       couplings are kept (6,897 fF between top nets and nets inside the
       slice copies in xtalk-1).
     - ``make crosstalk-glitch``, flat level at SS and FF
   * - XT-4
     - Neither glitch bound is an upper bound once the victim's wire has
       resistance. A far stub with 1 fF to ground and 2 fF to a 10 ps
       neighbour behind 1 kohm of wire peaks at about 143 mV where the lumped
       readings give 44 to 55 mV. A real edge is also steeper at its middle
       than the linear ramp of the same slew.
     - medium
     - Open. The ramp reading adds the net's summed wire resistance to the
       driver's, which covers the driver end only. The measured misses are
       far larger than this error, so the bound was not refined.
     - None
   * - XT-5
     - The envelope's factors of 2 and 0 do not bound the Miller effect when
       the neighbour's edge is faster than the victim's (above 2 against the
       victim, below 0 with it), for example a short hold path beside a fast
       clock net.
     - medium
     - Open. The factors are the specification's. No SPICE run of a coupled
       pair has been made to size the excess.
     - None
   * - XT-6
     - Margins cover only the smallest inverter and the flops' data and scan
       inputs. Stacked inputs (NAND3, NOR3, AOI, OAI), flop clock pins, clock
       gate enables, memory pins and output ports may have smaller margins.
     - medium
     - Open in part. Other cell pins take the least margin of their threshold
       flavour, and memories, block pins and output ports the least margin
       of the whole table. The clock gate's enable and stacked inputs are not
       simulated.
     - ``make noise-margins`` (24 transfer curves)
   * - XT-7
     - The specification checks hold at SS as well as at FF, and coupling
       moves delays most at SS. A method that judged hold at FF alone would
       miss an SS hold failure.
     - high
     - Hold is judged at SS and FF, setup at SS.
     - crosstalk timing at SS of each level (xtalk-1)
   * - XT-8
     - A victim driven by an input port with no driving cell gets only its
       wire resistance, and a tie cell has no arcs, so the ramp reading would
       be near zero.
     - medium
     - Every input has the SDC's BUFx4 driving cell. A driver without arcs
       takes an unbounded resistance, so the ramp reading equals the charge
       share.
     - ``make glitch-selftest`` and the report's count of such nets
   * - XT-9
     - The flat merge can lose a port net's parasitics silently: a split
       boundary net, or a copy merged in the wrong orientation.
     - high
     - The merge fails on a pin of a copy with no top net, on a missing copy,
       on a wrong net count and on slice pins that touch no wire of their top
       net; every loaded driver of the hierarchical netlist must be annotated.
     - ``make coupling-extract-selftest`` (seven broken inputs, including a
       copy placed N in place of FN)
   * - XT-10
     - Windows taken from the plain reading are narrower than under coupling,
       a window can wrap past the period, and a net without an arrival could
       be taken as quiet.
     - high
     - Windows are taken under the envelope, which bounds every narrower
       reading, folded onto the clock's period for both edges, and a net
       without an arrival, on another clock or on several clocks switches at
       any time.
     - ``make crosstalk-selftest`` (a cut window line fails); xtalk-1 windows
       summaries
   * - XT-11
     - Pessimism removal keeps a coupling credit where launch and capture are
       different edges (half-cycle holds, clock gating checks), and a bound
       taken over register clock pins misses memory and clock gate clock pins.
     - low
     - Every flop of both levels is an SDFH (rising edge), and the memories
       take the rising edge too, so no half-cycle path exists. The clock
       gates' checks keep their credit (open). The growth bound reads memory
       clock pins and the clock gates' CLK pins too.
     - crosstalk timing reports of xtalk-1 (the top's largest growth at FF
       is at a memory clock pin)
   * - XT-12
     - One typical set of extraction rules stands in for every corner, so
       coupling and wire resistance at SS and 100 C are not worst.
     - low
     - Open. The kit has one set of rules. No guard band is applied.
     - None
   * - XT-13
     - The glitch bound's ramp reading is barely tighter than the charge
       share on long nets: coupling is 80 to 88% of their capacitance, and
       the holding resistance times the capacitance is several times the
       neighbours' edges.
     - medium
     - Open. It is a property of the bound, which counts every neighbour as
       switching at once with its fastest edge and compares the peak with a
       static margin.
     - runs/ record: crosstalk (glitch by class)
   * - XT-14
     - The margins come from cell netlists whose extracted resistances are
       merged into single nodes, which reads up to 0.6 mV better than with
       them at SS. The compiled device model ignores four model parameters.
     - low
     - Open. With the resistances kept the flops did not converge at FF.
     - ``make noise-margins`` log
   * - XT-15
     - A listed miss matches its check, level, mode, corner, reading, side
       and class, not its slack, so a miss that grows is still taken.
     - low
     - Open. The record of each measurement gives the figures.
     - ``make crosstalk-selftest`` (an unlisted miss fails, a listed miss
       that passes fails as stale)

Constraints after release 1.1
=============================

Two constraints were found weaker than the derivation that the specification
gives (Timing budgets, Memories). TC-3 is what the mend left. The covering
runs are the memory reports mem-1.1 and mem-1.1-mended and the sign-off runs
on the mended constraints (runs/ record: mended constraints).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - TC-1
     - ``q_valid`` had the quad's 18 ps least input delay at the slice, but
       it is the pool's own valid register with no gate after it, so it can
       arrive 10 ps earlier. The slice's hold check and the hold repair of
       its stages timed its paths 10 ps late.
     - medium
     - ``q_valid`` takes the register's 8 ps in the SDC and in the sign-off
       configuration. No other slice input had the quad's budget.
     - mem-1.1-mended (+41.0 ps at FF, +51.0 ps under 18 ps); the slice's
       sign-off on the mended constraints
   * - TC-2
     - ``set_timing_derate -cell_delay`` on the memories scales their arcs
       only, so their 50 ps setup and hold checks took no derate, against
       the specification's 55 ps.
     - medium
     - ``-cell_check -late 1.10`` and ``-cell_check -early 1.10`` at both
       levels (the early derate scales the hold check, so 0.90 there would
       shrink it).
     - mem-1.1-mended (every memory check timed as 55 ps, worst hold +21.3 ps
       in the slice, +88.3 ps in the top); sign-off at both levels
   * - TC-3
     - The layouts of record were built, and their flows still rebuild
       them, with release 1.1's constraints (``constraints/built``). A
       layout of the slice from the mended constraints did not close
       (slice-mend-1 and -2).
     - low
     - Open. The layouts meet the mended constraints in sign-off; a layout
       flow that closes on them is not shown.
     - runs/ record: mended constraints
