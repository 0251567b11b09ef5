Release 1.1 ECO: the counter clear
==================================

Release 1.1 adds COUNTER_CLEAR at 0x02C (Peel-FRC interface, section Counter clear) to the top's
two register units. The RTL of release 1.0 stays frozen in ``rtl/``. The change is
``eco/counter_clear_rtl.patch``, which make applies to a copy of the sources
(``build/eco/src``) and synthesizes with release 1.0's script and constraints. The layout takes it as
a functional ECO on release 1.0's routed top (run top-final-4), with the slices and every placed cell
of the top left where they are. Run top-eco-1 is the ECO of commit 1d5fdce (``make
eco-final-peel_frc views-peel_frc_eco``), and top-signoff-11 its whole sign-off run.

Patch
-----

No tool computes a functional patch, so ``scripts/eco_patch.py`` (stage ``eco-patch-peel_frc``)
finds it between release 1.0's routed netlist and release 1.1's synthesized one. Registers, macros
and ports keep their names in both. Both netlists are simulated from the same values at those
points, with ``scan_en`` and ``test_mode`` held at 0 in the routed one, on 4,096 patterns at even
odds and 4,096 each biased 15 to 1 towards 1 and towards 0. A register input whose signature
differs is changed. In the two changed modules an input with equal signatures is also proved
equal or not by the SMT solver (z3), since the address decode changes on patterns that random
values hardly reach.

For each changed input the new netlist's cone is copied gate by gate until it reaches a net that
the start already computes. A start net of the same signature, or of the inverted one behind a new
inverter, is taken only when the solver proves it equal. Nets that the scan controls change are
never taken, so shift mode keeps its function. The start gates that then drive nothing are removed,
loads first. The report::

    eco_patch: 289 changed inputs, 463 new cells, 346 start cells removed, 214 inputs proved
      unchanged or not, 977 solver queries
    changed flop:u_apb_regs.error_q$_DFF_P_ x1
    changed flop:u_apb_regs.ready_q$_DFF_P_ x1
    changed flop:u_apb_regs.request$_DFFE_PP_ x1
    changed flop:u_apb_regs.request_index[*]$_DFFE_PP_ x4
    changed flop:u_apb_regs.request_wdata[*]$_DFFE_PP_ x32
    changed flop:u_apb_regs.request_write$_DFFE_PP_ x1
    changed flop:u_apb_regs.state[*]$_DFFE_PP_ x2
    changed flop:u_core_regs.counter[*]$_DFF_P_ x224
    changed flop:u_core_regs.event_sum[*]$_DFF_P_ x18
    changed flop:u_core_regs.expand_sum[*]$_DFF_P_ x5

The changed registers are the ones that the RTL change reaches: the seven counters and the two sums
on their way to them, and the APB side's access state, whose address decode now ends at 0x02C. No
register, port or clock sink is added, so the scan chains stay release 1.0's. Three earlier forms
of the script were wrong and were caught before any layout was kept. A first form sorted the
removals by name, so the layout stage refused a gate whose load was removed after it. A second form
took a net that read 0 on every pattern for a constant and tied a gate input low; such nets are now
copied, and only a tie cell or a literal counts as a constant. A third form drew the boundary
values in the order in which the simulation reached them, so the patch changed with Python's hash
seed; each point's values are now seeded by its name. A fourth form, the one that the first whole
sign-off run judged, took an input port's own net where the new cone reads an input, and that run
failed the electrical check's port buffers on 45 APB inputs (``apb_paddr``, ``apb_pwdata``,
``apb_pwrite``, ``apb_psel``, ``apb_penable``). Input ports are now left out of the matches, so the
new gates read each input through the start's input buffer, and the script stops if an input has
no buffered net. On the final netlists of both releases 1,986 pins of cells other than buffers (the
inputs' hold cells) sit on input port nets, the same pins.

Layout
------

The stages of ``flow/eco_layout.mk`` read release 1.0's final database, apply the patch, place each
new cell on the span of start fillers nearest the centre of its loads (or, for a cell whose loads
are new too, of its other pins), run the detailed placer with every start cell locked, and fill
the gaps with fillers of their own prefix. The incremental global route and the detailed router
then route the nets whose pins changed. A repair round works only on the patch's cells and nets,
with every start cell locked and under dont_touch with every other net, and a last stage fills,
extracts, writes the final database and merges the GDS.

The first placement put every cell at the centre of all its pins. The last gate of a counter bit
then sat halfway to the clear's decode, and after routing the patch's paths missed setup by
229 ps at SS. Placed next to its loads, the cone is built back from the register it feeds, and
routing left -114 ps, all of it on the clear's net: one inverter drove 168 loads and an AND 80. The
functional repair round buffered and resized it (4 buffers, 3 cells resized) and met the targets
(20 ps of setup and 6 ps of hold in the flow's view). The shift round, where both clocks are the
scan clock, found every patch path above its target and kept the database.

==========================================  ===========  ===========  ============================
Flow view (ps)                              Release 1.0  Release 1.1  Worst patch path (1.1)
==========================================  ===========  ===========  ============================
func setup at SS                            +38.6        +38.6        +70.3, ``event_sum[10]``
func hold at FF                             +1.4         +1.4         +14.8, ``expand_sum[2]``
shift hold at SS                            +13.5        +13.5        +19.6, ``request_wdata[26]``
shift hold at FF                            +3.2         +3.2         +24.2, ``request_wdata[26]``
==========================================  ===========  ===========  ============================

The layout repeats byte for byte: the same stages in a scratch folder gave the same final database,
DEF and netlist.

The ECO took 3 min 41 s at 8 threads from the patch to the views (patch 10 s, placement about 15 s,
route about 17 s, since the detailed router works on the changed nets alone, repair under a minute,
final with the GDS merge about 2 min 20 s).

Sign-off
--------

Three whole sign-off runs of release 1.1's top were started, each with ``make signoff-peel_frc_eco
RECORD=1`` in the project folder. The first two were stopped once a failure that needed a change
had shown.

Run top-signoff-11a (commit 1e9d832, the layout before the port fix) failed the crossings check::

    FAIL  crossings    7 of 8 items passed, 474 s
      fail unlisted/func: 1482 crossings with no [[crossing]] entry: u_apb_regs.request_index[3]
        (apb_clk) to u_core_regs.expand_sum[4] (core_clk), ...

The clear is decoded in the core from the APB side's held request fields, like the clear color and
the flush, so the configuration's qualified crossing for those fields now names the counters and
the two sums as well (commit cd15981). The check then passed in run top-signoff-11b, which failed
the electrical check instead::

    FAIL  electrical   12 of 13 items passed, 2357 s
      fail port_buffers: 45 ports meet logic with no buffer or pad between: apb_paddr[0],
        apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 40 more

That was the patch's fault (see Patch) and was mended at its cause in commit 1d5fdce, with the
layout built again. In top-signoff-11b the other checks that had ended passed: lock, size,
structure, equiv, design, bench, placement, rtl, coverage, crossings, frozen, gatesim, lvs, mutants,
grid, power, parasitics, slack and corners.

Run top-signoff-11c is the whole run on that layout (commit 1d5fdce, 8 jobs):

The verdict line::

    SIGNOFF OPEN peel_frc (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt,
      faults, record

It began at 03:58 and ended at 05:43 (UTC), 1 hour 45 minutes, beside the clean-checkout run. Every
check passes but ir, whose two items are the pending 'tool:' rows of release 1.0 with the same
figures (3.9253% on VDD at u_slice1, 3.073% on VSS at u_slice2). The frozen check passes with its
except list of the 346 removed gates::

    PASS  frozen       6 of 6 items passed
    figures: cells_added=467 cells_removed=346 cells_resized=0 cells_moved=0 nets_rerouted=1574

Equivalence (``equiv``) proves the ECO's netlist equal to release 1.1's synthesized netlist, and
``rtl`` to release 1.1's RTL, both in functional mode with the scan controls held at 0. The record
check was not applicable, since ``--record`` wrote ``runs/signoff.csv`` (the top's rows, under the
configuration's name ``peel_frc``). The excepted endpoints rose from 218 to 712: the counters and
the two sums now also have paths from the APB side's request fields, which the SDC leaves untimed
between the two clocks.

==============================================  =====================  =====================
Figure                                          Release 1.0            Release 1.1
                                                (top-signoff-3)        (top-signoff-11c)
==============================================  =====================  =====================
Standard cells, routed                          63,117                 63,238
Cell area (um2)                                 8,785.9                8,791.4
Cells at synthesis                              35,559                 35,568
Setup at SS, func                               +19.2 ps               +20.5 ps
Hold at FF, func                                +4.8 ps                +4.8 ps
Hold at FF, shift                               +4.1 ps                +4.1 ps
Power at TT                                     304.8 mW               304.9 mW
IR at the slices' draw points, VDD / VSS        3.93% / 3.07%          3.93% / 3.07%
Own IR check, VDD / VSS                         0.816% / 1.064%        0.816% / 1.064%
Flat timing, func SS setup / FF hold            +29.94 / +4.56 ps      +30.07 / +4.65 ps
Flat timing, shift SS / FF hold                 +13.60 / +4.6 ps       +13.67 / +4.92 ps
Wire length (um)                                2,456,531              2,458,060
Cells added / removed / resized / moved         --                     467 / 346 / 0 / 0
Nets rerouted                                   --                     1,574
==============================================  =====================  =====================

The worst setup path is release 1.0's (``exp1_data[339]`` into an export pool entry), 1.3 ps better,
and the worst hold paths in both modes are release 1.0's to the tenth of a picosecond, so no patch
path sets a margin and none ends thinner than release 1.0's. The worst setup path of the patch's own
cells is +70.3 ps and its worst hold +14.8 ps in the flow's view. Release 1.0's whole runs on its
layout of record (top-signoff-3, release-1, top-release-1) gave the same figures each time, so the
spread that the comparison allows is the last digit of the report.

Own checks on release 1.1's layout, in the project folder: scan shift through all 126 chains
(38,353 flops, 0 failing), the approved cells and the SLVT share (14.30% of 63,238 cells), the
targets on the final DEF, flat timing in both modes at SS and FF, clock arrivals at SS and FF, the
bump plan (equal to the committed one), the frozen table (equal to the committed one), the IR stand-in
(0.816% and 1.064% at the run's instance powers), every self-test failing on its fault, and the
four-state reset check on RTL, synthesized and routed netlists of both levels (the routed top with
the slices' routed netlists: 3,795 core cycles checked from the release edge).

Clean checkout
--------------

``make -j2 signoff`` was started four times in a fresh clone of the project with the specification's
locked limits beside it, an empty HOME and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment.
The first three did not run to their end; the fourth, on commit 1fd0ca4 (run release-1.1, below),
did.

- Commit 1e9d832, started at 02:23 (UTC, 2026-12-22): stopped by hand during the slice's layout,
  once top-signoff-11a had shown the crossing failure that the run would have met.
- Commit 1d5fdce, started at 03:45: the slice's layout, release 1.0's top from the frozen RTL,
  release 1.1's synthesis, patch and ECO, and the slice's sign-off ran, and the run stopped at
  04:35 at the top's hand-off set, which copies the scan chain report that no make rule named as
  its input (``cp: cannot stat 'build/peel_frc_eco/reports/scan_chains.rpt'``). Mended in efaf992.
  Before it stopped, the run gave:

  - release 1.0's top synthesis, final database, DEF and GDS with the same SHA-256 as release-1
    (release 1.0's layout of record), and release 1.1's synthesis, patch, final database, DEF,
    netlist, GDS, SPEF, LEF and Liberty the same as top-eco-1 in the project folder; the slice's
    final database and DEF the same as its layout of record, its GDS in another cell order (as in
    release-1);
  - the slice's sign-off: ``SIGNOFF PASS frc_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults``, with the lock compared with the specification's locked limits (2 of 2) and the record
    compared with ``runs/signoff.csv`` (18 of 18);
  - the bump plan and the frozen table regenerated from the ECO's layout equal to the committed
    ones (``check-bump-plan``, ``check-frozen-table``).
- Commit efaf992, started at 04:46: the slice's layout, release 1.0's top, release 1.1's ECO, the slice's sign-off (SIGNOFF PASS, 29 passed, the lock and the record compared) and the top's hand-off set ran; the top's sign-off had passed lock, size, structure, equiv, bench, design, rtl, coverage, frozen, gatesim, placement, mutants and lvs when it was stopped at 05:59, at this record's landing. Its record check would have compared with release 1.0's rows, from which release 1.1's excepted endpoints differ by more than 2% (712 against 218), so the run had to be repeated on the commit that carries top-signoff-11c's record

Run release-1.1
^^^^^^^^^^^^^^^

Commit 1fd0ca4 carries top-signoff-11c's record in ``runs/signoff.csv``; the commits after
efaf992 change only the README, ``runs/`` and ``doc/``. ``make -j2 signoff`` of a fresh clone of it
started at 11:21:01 and ended at 13:38:07 (UTC, 2026-12-22), 2 hours 17 minutes, with exit status 0,
on a machine that had replaced the one of the earlier runs (same tool versions, sign-off command
1.6d, an empty ``build/``). Nothing else ran on the machine meanwhile. It rebuilt the slice, release 1.0's top from the
frozen RTL, release 1.1's synthesis, patch and ECO, and ran both sign-off runs, every own check and
the hand-off sets.

- The slice: ``SIGNOFF PASS frc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, with the lock compared with the specification's locked limits (2 of 2) and the record with
  ``runs/signoff.csv`` (18 of 18).
- Release 1.1's top: ``SIGNOFF OPEN peel_frc (not signed off): 30 passed; open: ir; not applicable:
  antenna, rebuilt, faults``. The lock compared 2 of 2 and the record 19 of 19; this is the 30th
  check passing, where top-signoff-11c wrote the record and so had it not applicable. The two ir
  items fail as the pending 'tool:' rows (3.9253% on VDD at u_slice1, 3.073% on VSS at u_slice2),
  tried again with the same figures. The frozen check passes with the same figures::

      cells_added=467 cells_removed=346 cells_resized=0 cells_moved=0 nets_rerouted=1574

- Every figure of the top's report that ``runs/signoff.csv`` holds equals top-signoff-11c's to the
  file's last digit (setup 0.020495 ns, hold 0.004148 ns, 712 excepted endpoints, 8,791.4 um2,
  304.85 mW, 2,458,060 um of wire, 35,568 cells at synthesis), and so do the slice's
  (slice-signoff-3's); the rest of the top's figures equal the table above (63,238 cells, hold at FF
  +4.8 ps in func mode, lines 98.96% and branches 97.78% covered, mutants 96.7% and 95%).
- Release 1.0's layouts rebuilt with the SHA-256 that ``runs/handoff.rst`` records for the layouts
  of record: the top's ``final.def`` b975649072ea5fb8 and the slice's b3471056edcfa498 (first 16
  digits). Release 1.1's ``final.def`` is a01fc5675b7b4110; the project folder's top-eco-1 build
  was lost with the old machine, so this run's ECO files were not compared byte for byte with it
  (release-1.1-b had found them the same), only through the figures above.
- Own checks on the ECO layout: scan shift through all 126 chains (38,353 flops, longest 388, 0
  failing) and the slice's 24; approved cells and SLVT share (14.30% of 63,238 cells at the top,
  4.15% of 44,556 in the slice); the targets on the final DEF; flat timing, func SS setup +30.07 ps
  and FF hold +4.65 ps, shift SS hold +13.67 ps and FF hold +4.92 ps; the top's clock reports at SS and FF (4 bounds met each); the bump
  plan and the frozen table regenerated equal to the committed ones; the IR stand-in, 0.816% on
  VDD and 1.064% on VSS; the four-state reset check on the RTL and the synthesized and routed
  netlists of both levels; every self-test failing on its fault; the slice fed at the top's
  crossings (``slice-feeds``, 774 and 817 points, passes).
- The hand-off sessions (one corner each, the flow's extraction): the top's func SS setup +29.7 ps
  and FF hold +4.5 ps, shift FF hold +7.5 ps; the slice's +64.6 ps and +8.2 ps.
- Memory was not sampled in this run.
