Top to GDS and sign-off
=======================

Run top-final-2 takes the top from the placement of run top-groute-h (140.4 um spine, 30 scan
chains) through the clock tree, routing, two ECO rounds and the finish to GDS, by make on commit
9821d93, 8 threads, on the slice views and GDS of run slice-signoff-1. Run top-final-1 was the same
chain before two fixes that sign-off and flat timing called for; both are described below.

Stages
------

===============  ======================================================  ============  ==========
Stage            Result                                                  Setup / hold  Run time
===============  ======================================================  ============  ==========
6 clock tree     807 tree buffers from a root at the spine's centre;     -85.6 / +7.5  2 min
                 16 buffers delay the APB tree; 5,915 hold cells
7 route          21,789 buffers on global routes; 2,411 tracks over      +39.0 / -19.2 1.5 min
                 the adjusted capacity, all with free tracks;
                 0 router violations after 47 s of detailed routing
8 ECO, func      7,129 hold cells; 13,092 nets routed again              met / met     1 min
8 ECO, shift     3,857 hold cells; 7,732 nets routed again               met / met     1 min
final            fill, database, DEF, netlist, SPEF per corner, GDS      +37.4 / +10.8 5 min
===============  ======================================================  ============  ==========

Setup is at SS and hold at FF on the flow's own extraction, with the test controls held as
sign-off holds them in functional mode. The final report of the flow:

::

    corner   setup_ps  setup_tns    hold_ps   hold_tns
    SS           37.4        0.0       28.9        0.0
    TT          169.4        0.0       18.2        0.0
    FF          235.8        0.0       10.8        0.0
    slew violations 0, capacitance 0, fanout 0

The GDS merges the top's cells with four copies of the slice's final GDS (337 MB). The tile-state
banks, like the slice's memories, have no layout in the platform and stay empty cells, which
sign-off reads as black boxes with their LEF pins.

Fixes between top-final-1 and top-final-2
-----------------------------------------

**Shift-mode hold.** In shift mode ``clk`` and ``pclk`` carry the one scan clock. Flat timing of a
trial route found the APB tree 525 ps shorter than the core tree and 108 paths between the two
register groups missing hold by up to 503.6 ps at SS. The clock tree stage now delays the APB tree
at the ``pclk`` port to the core tree's mean arrival (16 buffers, within 7 ps at SS). That left 44
paths at -48.5 ps on top-final-1, between core flops early in their tree and APB flops late in
theirs, so a second ECO round repairs hold in shift mode with the test controls held at 1. Flat
timing then passes in shift mode at both corners.

**Tile-state bank clocks.** The clock tree stage takes the banks off the tree while it is built and
hangs them on a leaf afterwards. On top-final-1 it chose the leaf of the nearest flop, which was
behind a clock gate, and sign-off's equivalence check failed (``fail macros: 2 of 6754 macro inputs
differ from the synthesised netlist: u_tile_state.u_tstate1.u_macro/clk,
u_tile_state.u_tstate0.u_macro/clk``). Each bank now takes the nearest leaf that reaches flops
through buffers alone, through a buffer beside the bank. The west bank's nearest such leaf is
driven from 180 um away, and its wire has no slew miss.

Own checks on top-final-2
-------------------------

======================================  ====================================================================
Check                                   Result
======================================  ====================================================================
``make check-scan-peel_frc``            126 chains shift a flush and a pattern, 38,353 flops, longest 388
``make check-cells-peel_frc``           96,997 standard cells all in the approved view; SLVT 20.2% of instances
``make check-targets-peel_frc``         four slices R0, MY, MX, R180; channels 10.584 um; spine 140.4 um;
                                        ports on their edges; supplies on M8 and M9; chains as reported
``make flat-timing``                    func and shift at SS and FF pass (see below)
``make clock-report-peel_frc``          passes at SS and FF: each slice's mean register arrival lies 7.0 to
                                        13.2 ps after its earliest launching top register at SS, within the
                                        15 ps that the slice's input budgets assume
``make check-bump-plan``                the committed bump plan is the final grid's
======================================  ====================================================================

Flat timing of top-final-2, worst slack in ps by path group (``make flat-timing``):

=============  ==============  ==============  ==============  ==============
Group          func SS setup   func FF hold    shift SS hold   shift FF hold
=============  ==============  ==============  ==============  ==============
into slices    +70.1           +62.0           +106.3          +61.6
out of slices  +42.7           +31.9           +78.2           +31.9
inside slices  +64.0           +8.2            +27.5           +8.2
core_clk       +41.3           +10.8           --              --
apb_clk        +3,905.6        +18.2           --              --
scan_clk       --              --              +26.0           +10.6
=============  ==============  ==============  ==============  ==============

On top-final-1 the same check failed in shift mode (hold -48.5 ps at SS on 44 paths) and the clock
report failed on ``u_slice1``'s launch offset (16.8 ps at SS).


Sign-off
--------

The whole run of top-final-2 (top-signoff-1, ``-j 4``) passed every check that it reached in 58
minutes, but its DRC works through 336 windows of the flat top, about three at a time and two
minutes each, which would have taken about four hours. It was stopped in DRC, and the checks that
it had not reached were run again in two runs of their own on the same layout: top-signoff-drc
(``--only drc -j 9``) and top-signoff-rest (every other check not yet reported, with ``--record``).
Together the three runs give every check a figure; none of them is a whole run, so the top's
verdict rests on their parts.

::

    top-signoff-1 (whole run, stopped in DRC after 58 minutes)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    6 of 6 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  rtl          6 of 6 items passed, 387 s
    PASS  bench        12 of 12 items passed, 1309 s
    PASS  coverage     3 of 3 items passed, 1343 s
    PASS  placement    4 of 4 items passed, 1385 s
    PASS  gatesim      16 of 16 items passed, 1497 s
    PASS  mutants      2 of 2 items passed, 2187 s
    PASS  crossings    8 of 8 items passed, 2660 s
    PASS  grid         7 of 7 items passed, 2993 s
    PASS  lvs          7 of 7 items passed, 3509 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: traced to their pins, and not checked inside: frc_slice

    top-signoff-drc
    PASS  drc          3 of 3 items passed, 4497 s
            note: the deck ran on 336 of the die's 1677 windows; --seed draws others
            note: 137153 markers lie in 12 rules that stock blocks break too, and are not judged

    top-signoff-rest
    PASS  bench        12 of 12 items passed, 270 s
    PASS  power        4 of 4 items passed, 2113 s
    PASS  parasitics   3 of 3 items passed, 4943 s
    PASS  electrical   13 of 13 items passed, 4948 s
    PASS  slack        36 of 36 items passed, 4949 s
    PASS  corners      17 of 17 items passed, 4952 s
    FAIL  ir           0 of 2 items passed, 5447 s
            fail drop/VDD: 8.9577 % (at most 1.75), 62.7 mV at u_slice3 (291.408, 74.52)
            fail drop/VSS: 8.8303 % (at most 1.75), 61.8 mV at u_slice0 (93.96, 353.154)

The timing reports of top-signoff-rest give, worst over all path groups, in ps:

=====  ======  ===========  ==========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ==========
func   SS      +32.5        +27.5
func   TT      +163.2       +18.6
func   FF      +230.0       +10.9
shift  SS      +6,965.6     +33.6
shift  TT      +7,270.9     +19.5
=====  ======  ===========  ==========

DRC judges a sample: the command drew 336 of the flat top's 1,677 windows, and another seed draws
others. The top's first mutant survivors are an APB setup-phase condition (survivor 11) and a
stuck spill chip enable in ``u_slice1`` (survivor 97, control); both change nothing that the
specification defines.

The slack check passes all 36 items, every mode at every corner. The IR check fails by five times
the top's share: fed at the 483 points of the bump plan, the drop peaks at the slices' pins, where
the narrow M8 straps reach the slices' M5 straps through one via stack every 21.6 um. Both misses
stand in ``tb/pending``. When this record was written, top-signoff-rest had not yet reported
routing, macros, clocks, sdc, constrained, exceptions,
levels, goals and record; its output is ``build/signoff/peel_frc``.

Not run or unchecked:

- No whole sign-off run of the top; its checks are split over the three runs above.
- DRC on the 1,341 windows that the command did not draw.
- The top's IR drop with the slices' own straps fed only at the top's via stacks (see the slice's
  sign-off record and design review IM-6).
