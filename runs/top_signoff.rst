Top to GDS and sign-off
=======================

Run top-final-4 is the top's layout of record: the whole chain from synthesis to GDS by make, at 8
threads, on the slice views and GDS of the slice's layout of record (slice-signoff-2 and -3), with
the spine grid of commit 61f3157, the tool hooks of b0ff780, the clock-tree and ECO changes of
74a1ade and the ports and ends rounds of cee914d. Run top-signoff-3 is its whole sign-off run
(``signoff run signoff/peel_frc.toml -j 11 --record``). The records of the earlier layouts follow:
top-final-3 with its whole run top-signoff-2, and top-final-2 with the first grid.

Layout of record: top-final-4
-----------------------------

Stages
~~~~~~

make rebuilt every stage from an empty build folder (commit 286c9bc), from synthesis (35,559
cells, as many as at top-final-3) to the GDS in 28 minutes, 23 of them in the ports and
ends rounds' twelve one-corner timing sessions, which make runs one after another unless given
``-j``.

===============  ======================================================  ==============  ==========
Stage            Result                                                  Setup / hold    Run time
===============  ======================================================  ==============  ==========
6 clock tree     tree from a root at the spine's centre; each             -54.8 / +6.1    37 s
                 tile-state bank's clock tapped near the mean arrival;
                 1,872 hold cells
7 route          128 buffers in the design repair (coupling cures off);  +2.0 / -10.1    1 min
                 4,429 hold cells inside the setup repair (its last
                 pass stopped at the buffer limit); 4,246
                 tracks over the adjusted capacity; 0 router violations
8 ECO, func      276 hold cells; 567 nets routed again                   +22.4 / +6.1    18 s
8 ECO, shift     39 hold cells, no cell made smaller; 73 nets routed     met / met       14 s
8 ECO, last      nothing failed, database passed on                      +22.4 / +6.1    4 s
8 ECO, ports     37 input hold cells on 30 paths taken out; 34 nets      +38.6 / -9.2    12 min
                 routed again (six one-corner sessions first)
8 ECO, ends      2 hold cells before the two pool ends that the six      +38.6 / +1.4    11 min
                 sessions found under 6 ps; 3 nets routed again
final            fill, database, DEF, netlist, SPEF per corner, GDS      +38.6 / +1.4    2 min
===============  ======================================================  ==============  ==========

Setup is at SS and hold at FF in the router's view, which times SS and FF in one session on its
own extraction; the ports round's -9.2 ps and the final +1.4 ps are that view's, while the
one-corner sessions on the same extraction read +5.2 ps at FF after the ends round (hand-off
reports) and sign-off reads +4.8 ps (below). The final report of the flow:

::

    corner   setup_ps  setup_tns    hold_ps   hold_tns
    SS           38.6        0.0        6.3        0.0
    TT          173.9        0.0        8.4        0.0
    FF          239.5        0.0        1.4        0.0
    slew violations 0, capacitance 0, fanout 0

The routed top has 63,117 standard cells (8,785.9 um2) against 94,857 (10,657.7 um2) at
top-final-3, and 2,456,390 um of signal wire. The first build of this layout, at commit cee914d,
gave the same final report to the last digit; its build folder was lost with the machine, so no
byte comparison of the two was made.

Own checks on top-final-4
~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ====================================================================
Check                                   Result
======================================  ====================================================================
``make check-scan-peel_frc``            126 chains shift a flush and a pattern, 38,353 flops, longest 388,
                                        0 failing
``make check-cells-peel_frc``           63,123 instances all in the approved view; SLVT 14.32% of
                                        instances (9,040 of 63,117 standard cells), 10.68% of cell area
``make check-targets-peel_frc``         four slices R0, MY, MX, R180; channels 10.584 um; spine 140.4 um;
                                        ports on their edges; supplies on M8 and M9; chains as reported
``make flat-timing``                    func and shift at SS and FF pass (see below)
``make clock-report-peel_frc``          passes at SS and FF: each slice's mean register arrival lies -10.2
                                        to +0.3 ps after its earliest launching top register at SS, within
                                        the 15 ps that the slice's input budgets assume
``make check-bump-plan``                the committed bump plan is the final grid's (80 VDD, 77 VSS bumps)
``make check-ir-peel_frc``              passes: VDD 0.816% (5.71 mV at ``load_slew24996``), VSS 1.064%
                                        (7.45 mV at ``load_slew25060``) against 1.75%, with the
                                        instance powers of run top-power-ir (``top_ir_grid.rst``)
``make slice-feeds``                    the slice fed at the 774 VDD and 817 VSS crossings of the final
                                        grid reads 0.518% and 0.653% against its 0.75%
                                        (slice-signoff-ir-feeds-3)
``make reset-x``                        both levels' RTL and synthesized netlists: no control output
                                        unknown after reset; the self-test fails on a removed reset
``make checks-selftest``,               each check fails on its broken input with the fault's message
``make timing-selftest``
======================================  ====================================================================

The four-state reset check simulates the synthesized netlists, which did not change from
top-final-3; the routed netlists were not simulated for reset.

Flat timing of top-final-4, worst slack in ps by path group (``make flat-timing``):

=============  ==============  ==============  ==============  ==============
Group          func SS setup   func FF hold    shift SS hold   shift FF hold
=============  ==============  ==============  ==============  ==============
into slices    +37.0           +50.4           +113.8          +50.4
out of slices  +106.5          +18.8           +55.6           +18.8
inside slices  +64.0           +8.2            +27.5           +8.2
core_clk       +29.9           +4.6            --              --
apb_clk        +3,940.2        +18.1           --              --
scan_clk       --              --              +13.6           +4.6
=============  ==============  ==============  ==============  ==============

Sign-off
~~~~~~~~

Run top-signoff-3 is the whole sign-off run of top-final-4 (``signoff run signoff/peel_frc.toml -j
11 --record``, commit 286c9bc, into ``build/signoff/peel_frc``), with the slice's views and GDS of
the slice's layout of record. A first start at 13:52 was killed by the kernel's out-of-memory
killer at about 14:45, when the command's own process held 11 GB and CI, the slice's release run,
the top's power and IR checks run alone and two DRC runs with other seeds shared the 48 GB
machine; it had passed 19 checks, none failed. The run was started again at 15:13 with only the
two DRC runs beside it, and ran for 2 hours 11 minutes (7,837 s) against 4 hours 17 minutes for
top-signoff-2. It wrote the top's figures into ``signoff.csv``. Its verdict (check lines; the
long notes are left out, and the two IR rows' reasons, which are ``tb/pending``'s, are cut):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 121 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        12 of 12 items passed, 141 s
    PASS  rtl          6 of 6 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  gatesim      16 of 16 items passed, 643 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  lvs          7 of 7 items passed, 949 s
    PASS  power        4 of 4 items passed, 1426 s
    PASS  grid         7 of 7 items passed, 1784 s
    PASS  crossings    8 of 8 items passed, 2037 s
    PASS  drc          3 of 3 items passed, 2053 s
            note: the deck ran on 336 of the die's 1677 windows; --seed draws others
            note: 171931 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  parasitics   3 of 3 items passed, 2239 s
    PASS  electrical   13 of 13 items passed, 2239 s
    PASS  slack        36 of 36 items passed, 2240 s
    PASS  corners      17 of 17 items passed, 2241 s
    PASS  placement    4 of 4 items passed, 5108 s
    PASS  exceptions   3 of 3 items passed, 6852 s
    PASS  clocks       13 of 13 items passed, 6853 s
    PASS  sdc          21 of 21 items passed, 6866 s
    PASS  constrained  19 of 19 items passed, 6871 s
    OPEN  ir           0 of 2 items passed, 7152 s
            fail drop/VDD: 3.9253 % (at most 1.75), 27.5 mV at u_slice1 (291.408, 353.16) [open: tool: ...]
            fail drop/VSS: 3.073 % (at most 1.75), 21.5 mV at u_slice2 (93.96, 74.525) [open: tool: ...]
    PASS  macros       11 of 11 items passed, 7229 s
    PASS  routing      6 of 6 items passed, 7815 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN peel_frc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run's length is still the chain of flat one-thread jobs, which ran one after another as in
top-signoff-2 (``top_signoff_time.rst``), but each was shorter on the smaller netlist: the
functional audit took 44 minutes (15:54 to 16:38, against 82), the shift-mode audit 29 (16:38 to
17:07, against 52), and the IR solver 4 to 5 minutes a rail. DRC's 336 windows ran from 15:27 to
15:47, beside that chain, with about 920,000 fewer V8 cuts in the layout.

Timing of top-signoff-3, worst slack over all path groups in ps (the slack check's reports):

=====  ======  ===========  ==========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ==========
func   SS      +19.2        +8.6
func   TT      +158.0       +11.7
func   FF      +221.6       +4.8
shift  SS      +6,961.0     +7.9
shift  TT      +7,279.2     +5.5
shift  FF      +7,461.7     +4.1
=====  ======  ===========  ==========

The worst setup path runs from ``exp1_data[339]`` through its input buffer and three hold cells
(HB3, HB2, HB3, 295 ps at SS) into ``u_export_pool.g_entry[3].word_q[339]``; the next are
``exp0_data[320]`` (+23.9 ps) and ``l2_rsp_data[93]`` (+24.2 ps). The hold cells on those inputs
are the ones that the 0 ps least input delays require at FF (``top_hold_cells.rst``). At top-final-3
the worst was +11.5 ps on an L2 response input. The worst hold paths at FF are pool register to
register (+4.8 ps) in functional mode and ``u_core_regs.core_ready`` into the APB side's
synchronizer (+4.1 ps) in shift mode, where both clocks are the one scan clock.

The IR check fails at the slices' draw points alone, as in top-signoff-2, and its two rows stand in
``tb/pending`` with reasons starting 'tool:': 3.93% on VDD at u_slice1 and 3.07% on VSS at
u_slice2, of which 2.07% and 1.85% lie along the slice's own pin straps; the spine's own cells read
0.73% and 0.96%. ``top_ir_grid.rst`` gives the current file's lines, the strap shares and the
grid's before-and-after table.

DRC with other seeds
~~~~~~~~~~~~~~~~~~~~

The drc check draws a sample of the die's windows. Runs top-drc-seed2 and top-drc-seed3 are
``signoff run signoff/peel_frc.toml --only drc --seed N -j 2`` on the same GDS, each into its own
folder (``build/signoff/top_drc_seed2`` and ``top_drc_seed3``):

========================  ===========  ========  ======================================  =========
Run                       Seed         Windows   Markers in rules not judged             Result
========================  ===========  ========  ======================================  =========
top-signoff-3             the default  336       171,931 in 11 rules                     pass
top-drc-seed2             2            336       172,345 in 12 rules                     pass
top-drc-seed3             3            336       171,076 in 12 rules                     pass
========================  ===========  ========  ======================================  =========

Each run checked the GDS against the database (no wire, via, pin or cell missing) and ran the
deck's 258 rules on its 336 windows of the die's 1,677, with no judged violation. The markers lie in
rules that the command counts but does not judge, since stock blocks break them too: most in
V5.M6.AUX.2, V4.M5.AUX.2 and V2.M3.AUX.2, then M1.S.2, LIG.S.4-5, M4.S.5, V7.M8.AUX.2 and M5.S.5;
the two seeds add LIG.LISD.S.7 (8 and 4 markers). The command does not list a run's windows. Taking
each window file's extent of its diffusion shapes as its place, the three draws cover about 567
different windows, a third of the die's, with about 200 in common between any two; this estimate
is this record's, not a figure of the command. Each seed run took about 115 minutes at two jobs.

Not run or unchecked
~~~~~~~~~~~~~~~~~~~~

- ``make signoff`` as one command from a clean checkout did not run in this work. The layouts of
  both levels were rebuilt by make from an empty build folder on a new machine and gave the same
  final reports as their first builds, and every step that ``make signoff`` makes was run as its
  own target (the layouts, both sign-off runs, the own checks, ``make slice-feeds`` and
  ``make handoff``), but not in one invocation.
- The top's ``signoff run --release`` was not run: it takes as long as a whole run, and by the
  command's rules it fails on the two IR rows of ``tb/pending``.
- Crosstalk is checked by no check of the project or of sign-off, and the router's coupling cures
  are turned off (``top_repair_buffers.rst``).
- The four-state reset check simulated the synthesized netlists, not the routed ones.


Layout top-final-3
------------------

Run top-final-3 was the layout of record before top-final-4: the placement, clock tree, routing,
three ECO rounds and the finish to GDS by make on commit 9ceb840 (8 threads), on the slice views
and GDS of run slice-signoff-1, with the power grid of commit 2e13a5d. Run top-signoff-2 is the
whole sign-off run of that layout (``signoff run signoff/peel_frc.toml -j 8 --record``).

Power grid
~~~~~~~~~~

The first grid's IR check read 8.96% on VDD and 8.83% on VSS at the slices' pins against the top's
1.75% (top-signoff-rest, below). An own analysis of that layout with the router's IR solver, at the same
bump plan and powers, read 8.80% on VDD and put most of the drop along the 0.544 um M8 straps
between the M9 straps, which carry the current sideways to the via stacks; trial grids on the same
placement, analysed the same way, then chose the grid of top-final-3:

==========================================================  ============  ===============
M8 straps (a VDD and a VSS strap each pitch)                 VDD drop      worst point
==========================================================  ============  ===============
0.544 um every 21.6 um (first grid)                          8.80%         east slices
2.0 um every 21.6 um                                         4.35%         east slices
1.0 um every 10.8 um                                         2.43%         east slices
2.0 um every 10.8 um                                         1.76%         east bank
2.0 um every 7.2 um                                          1.15%         east bank
2.0 um every 7.2 um, bank straps, staggered bump rows        1.04%         spine edge
==========================================================  ============  ===============

These trial figures are the router's solver's, not sign-off's, and the trials were not routed; each rebuilt the
grid on the placement of top-final-2. The trials of 2.0 um every 21.6 um and 1.0 um every 10.8 um
were analysed before the flops' powers were read (11,325 flops at no power); the trial of 2.0 um
every 10.8 um read 1.76% both with and without them. That grid
was the last row with three rows of cuts in the spine's stacks (``flow/peel_frc/pdn.tcl``). Its
first trial route left 29 shorts between the router's wires and the slices' M5 pins, in line with
spine straps that pdngen had lengthened to the port edge to reach an M8 strap there; the pdn
stage now clears the 2.0 um band along each port edge of supply shapes above M4. A first version
cleared 2.3 um and took the vias off the VSS rail of the last logic row, whose cells then read
0.4 V on VSS in the own analysis; that was found before routing.

Stages
~~~~~~

===============  ======================================================  ==============  ==========
Stage            Result                                                  Setup / hold    Run time
===============  ======================================================  ==============  ==========
3 power grid     315 supply shapes cleared from the port-edge bands,     --              1 s
                 105 spine straps cut back
6 clock tree     696 + 12 tree buffers from a root at the spine's        -58.7 / +8.1    4 min
                 centre; 16 delay the APB tree; 5,803 hold cells
7 route          21,853 buffers on global routes; 3,528 tracks over      +29.6 / -11.4   6 min
                 the adjusted capacity; 0 router violations
8 ECO, func      6,585 hold cells; 12,645 nets routed again              +29.5 / +11.2   1 min
8 ECO, shift     2,022 hold cells; 4,055 nets routed again               met / met       1 min
8 ECO, last      nothing failed, database passed on                      +17.2 / +11.2   1 min
final            fill, database, DEF, netlist, SPEF per corner, GDS      +17.2 / +11.2   5 min
===============  ======================================================  ==============  ==========

Setup is at SS and hold at FF on the flow's own extraction (the shift round in shift mode); the
whole chain from the power grid to the hand-off views took 10.5 minutes. The shift round's hold
cells took the functional setup from +29.5 to +17.2 ps; on the first route of this grid the same
round had taken it to -5.0 ps (an L2 response input whose driver feeds both response registers),
which is why the last round exists. The routed top has 94,857 standard cells (10,658 um2).

The clean-checkout build (``make signoff`` in a fresh clone of commit 46df1f8, see below) produced
a final DEF and netlist byte-identical to this run's.

Own checks on top-final-3
~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ====================================================================
Check                                   Result
======================================  ====================================================================
``make check-scan-peel_frc``            126 chains shift a flush and a pattern, 38,353 flops, longest 388
``make check-cells-peel_frc``           94,857 standard cells all in the approved view; SLVT 21.9% of instances
``make check-targets-peel_frc``         four slices R0, MY, MX, R180; channels 10.584 um; spine 140.4 um;
                                        ports on their edges; supplies on M8 and M9; chains as reported
``make flat-timing``                    func and shift at SS and FF pass (see below)
``make clock-report-peel_frc``          passes at SS and FF: each slice's mean register arrival lies 2.1 to
                                        7.2 ps after its earliest launching top register at SS (1.2 to 7.2
                                        at FF), within the 15 ps that the slice's input budgets assume
``make check-bump-plan``                the committed bump plan is the final grid's
``make check-ir-peel_frc``              FAIL: VDD 1.296% (9.07 mV at ``load_slew24859``), VSS 1.770%
                                        (12.39 mV at ``rebuffer21071``) against 1.75%; see Sign-off
``make slice-feeds``                    the slice fed at the 774 VDD and 817 VSS crossings of this grid
                                        reads 0.518% and 0.653% against its 0.75% (slice-signoff-ir-feeds-2,
                                        run on the grid before routing, whose crossings over the slice are
                                        the final ones)
======================================  ====================================================================

Flat timing of top-final-3, worst slack in ps by path group (``make flat-timing``):

=============  ==============  ==============  ==============  ==============
Group          func SS setup   func FF hold    shift SS hold   shift FF hold
=============  ==============  ==============  ==============  ==============
into slices    +66.6           +60.5           +101.6          +60.6
out of slices  +30.1           +35.9           +83.3           +35.9
inside slices  +64.0           +8.2            +27.5           +8.2
core_clk       +20.0           +11.2           --              --
apb_clk        +3,961.0        +18.6           --              --
scan_clk       --              --              +28.4           +11.2
=============  ==============  ==============  ==============  ==============

Sign-off
~~~~~~~~

Run top-signoff-2 is the whole sign-off run of top-final-3, started with eight jobs and
``--record``, into ``build/signoff/peel_frc``. It ran for 4 hours 17 minutes and ended
``SIGNOFF FAIL`` on IR drop alone: the other 28 checks passed, DRC on the 336 of 1,677 windows that
the command draws. The IR rows were not on the pending list when the run started (they were added
while it ran, once the cause was found), so the miss counts as a failure here; by the command's rules a run with
the rows would end ``SIGNOFF OPEN`` on the same results, which was not run. The run wrote the top's figures into ``signoff.csv``.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 98 s
            note: cells inside frc_slice are not counted
    PASS  structure    6 of 6 items passed, 112 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 207 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 121 more
    PASS  bench        12 of 12 items passed, 216 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 264 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  rtl          6 of 6 items passed, 307 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 121 more
    PASS  gatesim      16 of 16 items passed, 814 s
    PASS  mutants      2 of 2 items passed, 1087 s
            note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 11 (all): rtl/frc_apb_regs.sv:76: u_apb_regs.apb_penable stuck at 1 in '!apb_penable', in the logic of u_apb_regs.start
            note: survivor 97 (control): rtl/frc_slice.sv:632: u_slice1.u_spill.ce stuck at 1
    PASS  grid         7 of 7 items passed, 1834 s
    PASS  crossings    8 of 8 items passed, 1911 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: static/u_slice*.evt_expand
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    4 of 4 items passed, 2770 s
    PASS  power        4 of 4 items passed, 3530 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each frc_slice counts with the 65.82 mW of its own run
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       11 of 11 items passed, 3667 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
            note: fakeram7_256x32 is not placed at this level, so its views were not compared
            note: fakeram7_64x256 is not placed at this level, so its views were not compared
    PASS  lvs          7 of 7 items passed, 4408 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: frc_slice
    PASS  electrical   13 of 13 items passed, 5389 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 5394 s
    PASS  slack        36 of 36 items passed, 5396 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: frc_slice
    PASS  corners      17 of 17 items passed, 5399 s
            note: SS takes the project's own build/view/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, build/view/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz and 13 more as given
            note: TT takes the project's own build/view/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz, build/view/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz and 13 more as given
            note: FF takes the project's own build/view/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz, build/view/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz and 13 more as given
            note: one set of RC rules serves the slow and the fast corner
    FAIL  ir           0 of 2 items passed, 6358 s
            fail drop/VDD: 3.7694 % (at most 1.75), 26.4 mV at u_slice1 (291.408, 353.16)
            fail drop/VSS: 3.0054 % (at most 1.75), 21 mV at u_slice2 (93.96, 74.525)
            note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 231 points of power.sources
    PASS  drc          3 of 3 items passed, 8508 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 336 of the die's 1677 windows; --seed draws others
            note: 146332 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 14686 s
    PASS  clocks       13 of 13 items passed, 14688 s
    PASS  sdc          21 of 21 items passed, 14708 s
    PASS  constrained  19 of 19 items passed, 14721 s
    PASS  routing      6 of 6 items passed, 15402 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_quads_per_kcycle=2000 bench_quads_per_kcycle_interleaved=2000 bench_quads_per_kcycle_paired=2000 bench_cycles=10047 synth_cells=35559 die_area_um2=1.649e+05 core_area_um2=1.649e+05 cell_area_um2=10658 wire_length_um=2.4843e+06 power_mw=306.63 period_ns=1.11 setup_slack_ns=0.011458 hold_slack_ns=0.010867 timed_endpoints=36868 exceptions=12 excepted_endpoints=218 max_delays_ns=11.11
    SIGNOFF FAIL peel_frc (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The slow parts were the constraint audits (sdc, constrained, exceptions): the functional one took
84 minutes for the top's 4,558 ports and the shift-mode one about 3 hours, and the routing check,
which runs the router's checker afresh in tiles and checks a tile's markers again in narrower
strips, since a bare check also reports false markers at its tiles' edges; tile 17 needed five
passes (36 to 75 markers in the first four) before the check passed.

Timing of top-signoff-2, worst slack over all path groups in ps (the slack check's reports):

=====  ======  ===========  ==========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ==========
func   SS      +11.5        +28.1
func   TT      +147.8       +18.2
func   FF      +220.0       +10.9
shift  SS      +6,987.9     +28.1
shift  TT      +7,289.9     +18.2
shift  FF      +7,464.3     +11.0
=====  ======  ===========  ==========

The IR check fails at the slices, whose current its solver draws at one point of each of a
slice's 44 M5 pin straps, on the slice's centre line (y = 353.16 um for the north pair, 74.52 um
for the south): in its current report the M5 segments next to that line carry up to 1.33 mA, and
the 774 via stacks over a slice a median of 2 uA each, so the drop lies along the 0.12 um pin
straps, inside the slice. Its worst spine cells read 1.18% on VDD (``load_slew25199``) and 1.66%
on VSS (``load_slew24945``). Both misses stand in ``tb/pending`` as 'tool:' rows, and
``make check-ir-peel_frc`` stands in: with the same bump plan and powers, the router's IR solver spreads a
slice's current over the 774 stacks (a median of 45 uA each, at most 94 uA, and at most 71 uA in an
M5 segment), and reads 1.296% on VDD and 1.770% on VSS, which fails by 0.02%, at port buffers in
the spine's last rows beside the north slices.

Clean checkout
^^^^^^^^^^^^^^

``make signoff SIGNOFF_JOBS=4 LAYOUT_THREADS=4`` ran in a fresh clone of commit 46df1f8 (run
clean-signoff), beside top-signoff-2. It synthesized and laid out both levels, and the top's final
DEF and netlist came out byte-identical to top-final-3's (the slice's final DEF too; the GDS files
differ in their time stamps). The slice's sign-off in that run passed (``SIGNOFF PASS frc_slice: 27
passed``; the lock check has nothing to compare outside this machine's project folder). Its sign-off of the top, with four jobs,
had passed the 18 checks that had reported when it was stopped, after about two and a half hours, at this
record's commit; the rest of ``make signoff`` (the top's remaining checks and the own checks) did
not run in it. The own checks ran on the layout of record in this folder, as listed above.


Earlier layout
--------------

Run top-final-2 takes the top from the placement of run top-groute-h (140.4 um spine, 30 scan
chains) through the clock tree, routing, two ECO rounds and the finish to GDS, by make on commit
9821d93, 8 threads, on the slice views and GDS of run slice-signoff-1. Run top-final-1 was the same
chain before two fixes that sign-off and flat timing called for; both are described below.

Stages
~~~~~~

===============  ======================================================  ==============  ==========
Stage            Result                                                  Setup / hold    Run time
===============  ======================================================  ==============  ==========
6 clock tree     807 tree buffers from a root at the spine's centre;     -85.6 / +7.5    2 min
                 16 buffers delay the APB tree; 5,915 hold cells
7 route          21,789 buffers on global routes; 2,411 tracks over      +39.0 / -19.2   1.5 min
                 the adjusted capacity, all with free tracks;
                 0 router violations after 47 s of detailed routing
8 ECO, func      7,129 hold cells; 13,092 nets routed again              met / met       1 min
8 ECO, shift     3,857 hold cells; 7,732 nets routed again               met / met       1 min
final            fill, database, DEF, netlist, SPEF per corner, GDS      +37.4 / +10.8   5 min
===============  ======================================================  ==============  ==========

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~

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
