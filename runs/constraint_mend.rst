Mended constraints: q_valid's hold budget and the memories' checks
==================================================================

Two constraints were weaker than the project's own derivation (Peel-FRC specification, Timing
budgets and Memories):

- At the slice, ``q_valid`` had the quad's 18 ps least input delay. It is the pool's own valid
  register (``offer_valid_q``), with no gate after it, and reaches the slice's P0 registers through
  one gate, so it takes the register's 8 ps. No other slice input had the quad's assumption.
- Both levels derated the memories with ``set_timing_derate -cell_delay``, which scales only their
  arcs: their 50 ps setup and hold checks stayed 50 ps. They now also take ``-cell_check -late 1.10``
  and ``-cell_check -early 1.10`` (the hold check's derate is the early one; 0.90 there would have
  made it 45 ps), so both checks are timed as 55 ps.

The slice's SDC, the top's SDC and the slice's sign-off configuration (a ``q_valid`` port entry ahead
of ``q_*``) changed in commit c6c0a57. The hand-off SDC files are written from the SDC files. The
sign-off command's early run of the slice passed its sdc and constrained checks with them (20 of 20
and 19 of 19 items).

Runs
----

- mem-1.1 and mem-1.1-mended: ``make memory-timing`` (``scripts/memory_timing.tcl``, one hand-off
  session per level, mode and corner, commit d5ec3a8) on release 1.1's layouts, rebuilt from
  commit 769d99d's flow with the same final DEF as its layouts of record (slice b3471056..., the
  top's ECO a01fc567...), once with release 1.1's constraints and once with the mended ones. The
  first reading is ``make memory-timing`` with ``MEMORY_SDC_frc_slice`` and ``MEMORY_SDC_peel_frc``
  naming release 1.1's SDC files (now ``constraints/built``) and ``MEMORY_BUILD`` a folder of its own.
- slice-mend-1 and slice-mend-2: the slice laid out from the mended constraints (trials, not kept).
- rebuild-built: the layouts rebuilt with the layout flows reading the constraints that the layouts
  of record were built with (``constraints/built``, commit 0ae54e0, whose tree is that of the
  clean-checkout CI run of the same change).
- mend-signoff: ``make -j2 signoff`` at commit 0ae54e0, with the sign-off runs slice-signoff-4 and
  top-signoff-12 on the mended constraints.

The checks on release 1.1's layouts
-----------------------------------

Times in ps; the requirement is the library's check as timed, after the derates. Functional mode;
setup at SS, hold at FF (shift mode and TT are in the reports, and meet by more).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Memory inputs (type, count)
     - Setup required / worst slack, release 1.1's constraints
     - Setup, mended
     - Hold required / worst slack, release 1.1's constraints
     - Hold, mended
   * - Slice, ``fakeram_256x128`` (4, 552 inputs)
     - 50 / +101.11
     - 55 / +96.11
     - 50 / +26.33
     - 55 / +21.33
   * - Slice, ``fakeram7_256x32`` (4, 168)
     - 50 / +91.60
     - 55 / +86.60
     - 50 / +34.07
     - 55 / +29.07
   * - Slice, ``fakeram7_64x256`` (1, 264)
     - 50 / +73.30
     - 55 / +68.30
     - 50 / +32.64
     - 55 / +27.64
   * - Top, ``fakeram_256x64`` (2, 148)
     - 50 / +172.01
     - 55 / +167.01
     - 50 / +93.31
     - 55 / +88.31

No memory input misses in either reading, in either mode, at any corner. The slice's worst hold
slack from ``q_valid`` at FF is +51.02 ps under the 18 ps budget and +41.02 ps under the 8 ps one
(endpoint ``evt_quad``); from the other quad inputs it stays +25.67 ps (18 ps in both). Both
figures are the slice alone; flat timing reads hold inside a slice a few ps worse.

The slice's worst slacks overall are on other paths (setup +81.2 ps, hold +7.8 ps in
slice-signoff-3), so the mended checks do not move them.

A layout from the mended constraints
------------------------------------

Synthesis and every layout stage read the SDC, so the mended files give a different netlist
(4,065 um2 of cells against 4,086) and a different layout. Two trials of the slice:

- slice-mend-1. The floorplan sized the core from the cell area at 52% and rounded the height to
  the nearest 2.16 um step; with 21 um2 less it took one step off (133.92 to 131.76 um, 52.4%). The
  strip under the macro row, where every wire of the logic turns north into the channels, then
  overflowed (24% of the die over capacity at global route against 22%), and detailed routing
  stopped with 2,063 violations, 605 of them in the 10 um under the pointer bank P2. Fix (commit
  49fa5b6): the height is rounded up, so the start never exceeds 52% and the outline that the top
  is built around stays 187.49 x 138.24 um.
- slice-mend-2. The first detailed routing call stopped with 3 shorts, at the south-east corner of
  P2 and the south-west corner of the fragment bank F1 (the router: a further call from the same
  wires may close them).
  Fix (commit 936636c): up to two more calls while its marker file lists violations; the second
  closed the route. Timing then failed: -354.4 ps of setup at the route stage's estimate, and
  -195.1 ps on the ECO stage's extraction, on 11 write-data and address inputs of P2 and P0. The
  placer had put their drivers in the open area under the spill bank, east of P2, whose pins face
  west, so each net runs around the bank: the worst, from ``u_spill_table.row_used[39]``, ends in a
  hold cell driving 37 fF with an 864 ps slew into ``u_ptr2.u_macro/wd_in[24]``. The ECO stage's
  sizing reached +0.2 ps on those paths, but its reroute of the 83 changed nets, with the same
  continuation (commit 375907a), moved between 42 and 159 violations at P2's south-east corner over
  its passes, and the run was stopped after 15 minutes of it. It was not taken further.

Release 1.1's layout has 11 drivers of P2's inputs east of the bank within the macro row's height,
and closed; the trial's placement put 22 there. The two fixes stay in the flow, since they change nothing where the first
call closes and the height rounds the same.

Decision
--------

No ECO step is needed: release 1.1's layouts meet the mended checks at both levels with the margins
above. The layouts are kept, and their flows read the constraints that they were built with, kept
in ``constraints/built`` (release 1.1's two SDC files), so that make rebuilds them; sign-off, the
hand-off set with its views and every check read the mended constraints. The slice therefore
writes its views twice: from the constraints of the layouts for the top's layout flows, and from
the mended ones for the hand-off set, the top's views and sign-off. The mended views differ from
release 1.1's views in the arcs that the memories' checks bound (for example the clock's minimum
period in the SS view, 1,045.98 ps there and 1,050.98 ps now).

In rebuild-built the slice came out with the same final DEF, netlist, SPEF and as-built views as
release 1.1's (its GDS in another cell order, as in earlier rebuilds).

Sign-off
--------

Run mend-signoff (``make -j2 signoff``, 2 hours 56 minutes on this machine beside other runs) rebuilt release
1.0's top and the ECO with the same final DEF as release 1.1's (b9756490... and a01fc567...) and
signed off both levels on the mended constraints:

- slice-signoff-4: SIGNOFF PASS, 29 passed, the lock (2 of 2) and the record (18 of 18) compared;
  setup +81.2 ps at SS, hold +7.8 ps at FF, 18,016 timed endpoints, 4 exceptions.
- top-signoff-12: SIGNOFF OPEN, 30 passed, open: ir (the two 'tool:' rows, 3.93% and 3.07% as
  before); lock, record (19 of 19), frozen and equivalence passing; setup +20.5 ps at SS, hold
  +4.8 ps at FF (+4.1 ps in shift mode), power 304.9 mW.
- Flat timing: func setup +30.07 ps at SS, hold +4.65 ps at FF, both modes passing; the own checks
  and ``make crosstalk`` (on its listed misses) passed.
- The hand-off sets: the SDC files carry ``q_valid`` at 8 ps and the ``-cell_check`` lines, and the
  slice's Liberty is the mended view.

A clean-checkout ``make -j2 signoff`` of commit d0ea26d, run beside it, rebuilt the same final DEF
at both levels and passed the slice's sign-off, but its top sign-off was killed by the kernel for
want of memory while mend-signoff's top sign-off ran, and was not run again.
