Release 1.0 runs
================

Two runs stand behind release 1.0. Run release-1 is ``make signoff`` in a clean checkout of commit
834e111: both levels rebuilt from RTL to GDS and hand-off views, the sign-off command at both
levels, the own checks, the slice fed at the top's via stacks, and the hand-off set. Run
top-release-1 is the top's ``signoff run --release`` on the same layout. The slice's release run is
slice-release-1 (``runs/slice_signoff.rst``), on the same RTL and layout; it was not run again.

Run release-1: make signoff from a clean checkout
-------------------------------------------------

A fresh clone of commit 834e111 in an empty folder under ``/var/cache``, run as::

    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=<empty folder> \
      FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 make -j2 signoff

It started at 18:18:21 and ended at 21:32:40 (UTC, 2026-12-21) with exit status 0: **3 hours 14
minutes**. The machine ran run top-release-1 beside it for the first 2 hours 22 minutes.

==========================================  ==============  ======================================
Part                                        Time (UTC)      Result
==========================================  ==============  ======================================
slice: synthesis to GDS and views           18:18 to 18:32  final DEF, netlist, views as of record
top: synthesis                              18:18 to 18:19  35,559 cells
top: layout to GDS and views                18:32 to 19:12  final DEF, netlist, SPEF, GDS as of
                                                            record
slice: sign-off (4 jobs, ``--record``)      18:36 to 19:16  SIGNOFF PASS, 27 passed
top: sign-off (11 jobs, ``--record``)       19:21 to 21:20  SIGNOFF OPEN, 27 passed, open: ir
own checks and their self-tests             21:20 to 21:23  all pass; every self-test fails on its
                                                            fault
slice fed at the top's via stacks           21:23 to 21:32  IR 0.518% VDD, 0.653% VSS (0.75%)
hand-off set of both levels                 21:32           SHA256SUMS of both sets written
==========================================  ==============  ======================================

The sign-off command's verdict lines::

    SIGNOFF PASS frc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN peel_frc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL frc_slice-feeds (not signed off): 1 passed; not run: lock, design, ... (only ir)

Lock and record are not applicable in the clone: the lock comparison has nothing to compare
outside this machine's project folder, and with ``--record`` the run writes ``runs/signoff.csv``
instead of comparing with it. The file it wrote is identical to the committed one. The top's two
open items are the IR rows of ``tb/pending`` (3.93% on VDD at u_slice1, 3.07% on VSS at u_slice2,
against 1.75%), as in top-signoff-3.

Own checks, from the run's log::

    scan shift: 24 chains, 6757 flops, longest 282, 0 failing
    scan shift: 126 chains, 38353 flops, longest 388, 0 failing
    check_targets: frc_slice targets pass on build/frc_slice/final.def
    check_cells: pass on build/frc_slice/final.v   (SLVT 4.15% of instances)
    check_targets: peel_frc targets pass on build/peel_frc_pd/final.def
    check_cells: pass on build/peel_frc_pd/final.v  (SLVT 14.32% of instances)
    ok   drop/VDD 0.816% (5.71 mV) at load_slew24996 (236.1420, 281.6100), at most 1.75%, over 1509330 pins
    ok   drop/VSS 1.064% (7.45 mV) at load_slew25060 (249.9930, 281.3400), at most 1.75%, over 1509330 pins
    flat_timing: PASS mode func corner SS      (worst slack max 29.94 ps, min 15.07 ps)
    flat_timing: PASS mode func corner FF      (min 4.56 ps)
    flat_timing: PASS mode shift corner SS     (min 13.60 ps)
    flat_timing: PASS mode shift corner FF     (min 4.60 ps)
    clock_report: PASS peel_frc corner SS, 4 bounds met
    clock_report: PASS peel_frc corner FF, 4 bounds met
    four-state reset: BENCH PASS on the slice and the top (RTL and synthesized netlists)

The slice's clock reports have no bound of their own and report only. All 23 self-tests of the own
checks ran and each failed on its fault: 11 of the layout checks (swapped and tied scan inputs, an
xp33 inverter in the netlist and in the placement, 35% SLVT, an open scan input, the routed netlist
given as the synthesized one, two of the top's scan inputs swapped, an xp33 inverter in the top, a
channel 2.5 um wider, one bump a rail) and 12 of the flat timing and clock reports (missing or
wrong parasitics, a black box, an unmatched port, core_clk cut to 600 ps, and skew, port, balance
and launch bounds that the design cannot meet); the four-state reset self-tests failed on both
levels' broken resets (q_ready and exp0_ready unknown after reset). The hand-off timing sessions gave the top's func SS setup +29.8 ps and FF hold +5.2 ps,
the slice's +64.6 ps and +8.2 ps.

Against the layouts of record
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clone's files were compared with the build of the layouts of record (top-final-4 and the
slice's, at commit 286c9bc) by SHA-256:

- Same bytes: both levels' netlists from synthesis, final databases, DEF and netlists, the top's
  SPEF of each corner, the top's merged GDS, both levels' Liberty views and LEF, all 22 files of
  the top's hand-off set and 18 of the slice's 21.
- The slice's GDS differs in bytes only: the same 278 cells with the same shapes on every layer and
  the same instances (compared cell by cell with the KLayout module), written in another cell
  order; the empty memory cells come earlier in the clone's file.
- The slice's two hand-off SDC files (func and shift) differ in the order of two
  ``set_timing_derate`` lines of ``fakeram_256x128``; the lines are the same.

Every figure of both sign-off reports equals top-signoff-3's and slice-signoff-3's except the
simulator's wall time (``rtl_simulation_s``). So the README's figures, which name top-signoff-3,
slice-signoff-3, top-final-4 and the own checks on the layout of record, stand for this run too;
no figure differed. The cause of the two orderings was not traced; neither is covered by a check.

What the clean checkout found
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first start, on commit f7dd9f6, stopped at once under ``-j2``: no rule made the last ECO
round's extraction (``8_eco_last.spef``), which the ports round names as an input. In the build
folder where the layout had grown stage by stage the file already stood, so make never asked for a
rule. Commit 834e111 makes the last and ports rounds' netlist and extraction targets of their
databases. Before it, commit f7dd9f6 pinned each level's layout thread count (top 8, slice 4),
since the layout repeats exactly only at a fixed count and the plain default of four threads was
not the top's count of record.

Memory
^^^^^^

Sampled once a minute, the machine's used memory peaked at 33.6 GB of 47 GB while both this run's
top sign-off and run top-release-1 were in their flat jobs; the two whole top runs fit side by
side, with nothing else running.

Run top-release-1: the top's release bars
-----------------------------------------

``signoff run signoff/peel_frc.toml --release -j 6 --out build/signoff/top_release_1`` on the build
of the layouts of record in the project folder (the bytes that release-1 rebuilt), from 18:19 to
20:40, 2 hours 21 minutes. Its verdict::

    FAIL  ir           0 of 2 items passed, 3592 s
    PASS  drc          3 of 3 items passed, 3856 s
            note: the deck ran on 336 of the die's 1677 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 8447 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL peel_frc (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

At a release nothing may be open, so the two IR rows that stand in ``tb/pending`` (the same
figures, 3.93% and 3.07%) fail the run. All 29 other checks pass, the mutants too: at the top the
release bars count the same two survivors as the whole run (a PREADY condition reachable only
through an illegal APB setup phase, and a stuck spill chip enable). The record check compared 19
figures with ``signoff.csv`` and all lie within bounds; every figure equals top-signoff-3's but the
simulator's wall time. The command's exit status was not kept by the wrapper that started it; the
verdict line is the record.

DRC at the release
------------------

The release layout is top-final-4's, byte for byte, so the DRC runs with seeds 2 and 3
(top-drc-seed2 and -3, 336 windows each, both passing; ``runs/top_signoff.rst``) are on the release
layout, and were not repeated. Release-1 and top-release-1 ran the default draw again (336 of 1,677
windows), and passed.

Not run
-------

- The slice's ``--release`` run was not repeated on commit 834e111; slice-release-1 ran on the same
  RTL, layout and configuration (``runs/slice_signoff.rst``).
- No tag: the repository keeps none, so the README names the commit.
- The byte orderings above are not checked by any rule of the flow.
