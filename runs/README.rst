Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 35 ps setup uncertainty, hold at the fast corner with 8 ps. Overflow is global routing's final
report; DRC is the detailed router's violation count. Records give the paths, causes and fixes.

==================  ==========  =======================  ===========  ========  ========  =========  ===========  =======  ============  =====================
Run                 Level       Commit                   Stage        WNS (ps)  TNS (ns)  Hold (ps)  Overflow     DRC      Area (um2)    Record
==================  ==========  =======================  ===========  ========  ========  =========  ===========  =======  ============  =====================
synth-1             frc_slice   c16a9a1                  synthesis    met       --        --         --           --       12,483        first_synthesis
synth-1             peel_frc    c16a9a1                  synthesis    -8        --        --         --           --       --            first_synthesis
slice-place-plan    frc_slice   7a75560 (plan's order)   placement    --        --        --         37% of die   --       --            slice_floorplan
slice-place         frc_slice   6d6b513                  placement    +56.1     0         --         26% of die   --       13,837        slice_floorplan
slice-cts           frc_slice   7a75560                  clock tree   +18.1     0         +7.2       --           --       14,238        slice_floorplan
slice-route-1       frc_slice   7a75560                  detailed     -144      -1.68     --         28% of die   46,580   --            slice_floorplan
top-place-A         peel_frc    17:01 netlist            placement    -260      -91.7     --         916,241      --       --            top_spine
top-place-r3        peel_frc    17:01 netlist            placement    -806      -5.66     --         67,017       --       --            top_spine
top-place-p6        peel_frc    c16a9a1                  placement    +127.0    0         --         3,192        --       --            top_spine
slice-route-r9      frc_slice   de34a7d                  detailed     +58.4     0         +8.2       none         0        14,282        slice_route
top-place-real      peel_frc    04fb5cc, r9 views        placement    +84.4     0         --         --           --       --            top_real_views
top-groute-real     peel_frc    04fb5cc, r9 views        global rte   -1.2      -0.001    --         10,571       --       --            top_real_views
bench-1             peel_frc    245592e                  testbench    --        --        --         --           --       --            bench_first_runs
bench-2             peel_frc    e4a233d                  testbench    --        --        --         --           --       --            bench_first_runs
top-groute-h        peel_frc    2d1b51a                  global rte   +27.3     0         --         477          --       --            top_scan_groute
top-route-b6        peel_frc    a2e3283, r9 views        ECO          +9.4      0         +13.5      21,301       0        --            top_route
slice-signoff-1     frc_slice   88b4b64                  sign-off     +81.2     0         +7.8       --           0        14,128        slice_signoff
slice-signoff-2     frc_slice   3b1c86a                  sign-off     +81.2     0         +7.8       --           0        14,128        slice_signoff
top-final-1         peel_frc    2902407                  final        +7.3      0         +11.1      2,377        0        --            top_signoff
top-final-2         peel_frc    9821d93                  final        +37.4     0         +10.8      2,411        0        --            top_signoff
top-signoff-*       peel_frc    9821d93                  sign-off     +32.5     0         +10.9      --           0        --            top_signoff
top-final-3         peel_frc    9ceb840                  final        +17.2     0         +11.2      3,528        0        --            top_signoff
top-signoff-2       peel_frc    9ceb840                  sign-off     +11.5     0         +10.9      --           0        --            top_signoff
clean-signoff       both        46df1f8                  rebuild      --        --        --         --           --       --            top_signoff
trial-repair        peel_frc    9ceb840 + b0ff780 hook   final        +28.6     0         +10.3      2,870        0        --            top_repair_buffers
trial-grid          peel_frc    9ceb840 + 61f3157 grid   final        +10.4     0         --         --           0        --            top_ir_grid
trial-A             peel_frc    9ceb840 + 74a1ade        final        +25.9     0         +10.7      --           0        --            top_hold_cells
trial-B             peel_frc    trial-A + b0ff780 hold   final        +12.1     0         +6.1       --           0        --            top_hold_cells
top-final-4         peel_frc    cee914d, 286c9bc         final        +38.6     0         +1.4       4,246        0        114,018       top_signoff
top-signoff-3       peel_frc    286c9bc                  sign-off     +19.2     0         +4.8       --           0        --            top_signoff
slice-signoff-3     frc_slice   286c9bc                  sign-off     +81.2     0         +7.8       --           0        14,128        slice_signoff
slice-release-1     frc_slice   286c9bc                  release      +81.2     0         +7.8       --           0        14,128        slice_signoff
slice-ir-feeds-3    frc_slice   286c9bc, top-final-4     IR only      --        --        --         --           --       --            top_ir_grid
top-power-ir        peel_frc    286c9bc                  power, IR    --        --        --         --           --       --            top_ir_grid
top-drc-seed2, 3    peel_frc    286c9bc                  DRC only     --        --        --         --           --       --            top_signoff
handoff-2           both        286c9bc                  hand-off     +29.8     0         +5.2       --           --       --            handoff
release-1           both        834e111                  clean make   +19.2     0         +4.8       --           0        --            release_1
top-release-1       peel_frc    834e111                  release      +19.2     0         +4.8       --           0        --            release_1
top-eco-1           peel_frc    1d5fdce                  ECO          +38.6     0         +1.4       --           0        8,791         eco_1_1
top-signoff-11a     peel_frc    1e9d832                  sign-off     --        --        --         --           --       --            eco_1_1
top-signoff-11b     peel_frc    cd15981                  sign-off     --        --        --         --           --       --            eco_1_1
top-signoff-11c     peel_frc    1d5fdce                  sign-off     +20.5     0         +4.8       --           0        8,791         eco_1_1
release-1.1-b       both        1d5fdce                  clean make   --        --        --         --           --       --            eco_1_1
release-1.1-c       both        efaf992                  clean make   --        --        --         --           --       --            eco_1_1
release-1.1         both        1fd0ca4                  clean make   +20.5     0         +4.8       --           0        8,791         eco_1_1
xtalk-1             both        ce423e7                  crosstalk    -620.4    --        -120.1     --           --       --            crosstalk
trial-spacing       frc_slice   09d09b6                  route stage  -432.5    --        -40.1      598          1        --            crosstalk
mem-1.1             both        769d99d, d5ec3a8         timing only  --        --        +26.3      --           --       --            constraint_mend
mem-1.1-mended      both        c6c0a57, d5ec3a8         timing only  --        --        +21.3      --           --       --            constraint_mend
slice-mend-1        frc_slice   c6c0a57                  detailed     -92.9     -0.24     +9.4       24% of die   2,063    14,259        constraint_mend
slice-mend-2        frc_slice   936636c                  ECO          -195.1    -0.69     +7.3       23% of die   42-159   --            constraint_mend
mend-signoff        both        0ae54e0                  make         +20.5     0         +4.8       --           0        8,791         constraint_mend
top-signoff-12      peel_frc    0ae54e0                  sign-off     +20.5     0         +4.8       --           0        8,791         constraint_mend
slice-signoff-4     frc_slice   0ae54e0                  sign-off     +81.2     0         +7.8       --           0        14,128        constraint_mend
==================  ==========  =======================  ===========  ========  ========  =========  ===========  =======  ============  =====================

Area is the design area that the stage reports (cells and macros). The top runs up to top-place-p6
use a stand-in slice abstract of 196.992 x 131.76 um; the later ones use the views of slice run r9.
The top's overflow is in tracks over gcell edges, the slice's as the share of the die over capacity.
From slice-signoff-1 on, timing is the sign-off command's, on its own extraction; top-final-1 gives
the flow's final report on its own extraction, and the top's sign-off figures are in its record.
Runs top-route-b1 to b6 used the earlier placement (102.6 um spine, no top scan) and are recorded
for the stage scripts only. Run top-signoff-2 is a whole run that failed on IR drop alone (see its record);
clean-signoff is ``make signoff`` in a fresh clone, which rebuilt both levels byte-identical and was
stopped in the top's sign-off. The trials ran from top-final-3's databases with one change each
(the commit that holds it is named) and were not signed off; their timing is the router's view of
the final stage. Top-final-4 was first built at cee914d; its build folder was lost with the
machine, and make rebuilt it from an empty build folder at 286c9bc (whose change touches only
make's stamp files) with the same final report to the last digit. Its timing here is the router's
two-corner view; its sign-off figures are top-signoff-3's. Slice-signoff-3 is the slice's whole
run again, on the same RTL and layout as slice-signoff-2, on the new machine, and slice-release-1
the same with the release bars. Slice-ir-feeds-3 (``make slice-feeds``, called
slice-signoff-ir-feeds-3 in the records) is the slice's IR check fed at the crossings of
top-final-4's grid; top-power-ir is the power and IR checks of top-signoff-3 run alone on the
same layout, for the own IR check's powers; top-drc-seed2 and -3 are the DRC check with two
other draws of windows; handoff-2 is ``make handoff`` on both layouts of record, whose timing here is
the top's one-corner sessions on the flow's extraction. Release-1 (stage "clean make") is ``make signoff`` in a clean checkout of the release
commit, which rebuilt both layouts with the same final databases and ran every sign-off and own
check on them (its timing here is its top sign-off's); top-release-1 is the top's ``signoff run
--release`` on the same layout, which fails on the two IR rows alone.

Release 1.1 (``runs/eco_1_1.rst``): top-eco-1 is the ECO on top-final-4, whose timing here is the
flow's view; top-signoff-11a and -11b are whole sign-off runs stopped at their first failure (the
counter clear's crossing, then the ports read without a buffer), and top-signoff-11c the whole run
on the mended layout, which recorded the top's rows of ``signoff.csv``. Release-1.1-b and -c are
clean-checkout ``make signoff`` runs that did not run to their end: -b stopped at the top's hand-off
set after the slice's sign-off passed, -c was stopped during the top's sign-off. Release-1.1 is
``make signoff`` from a clean checkout of commit 1fd0ca4, run to its end on the replacing machine,
with the lock and the record compared; its timing here is its top sign-off's, equal to
top-signoff-11c's.

Crosstalk (``runs/crosstalk.rst``): xtalk-1 is ``make crosstalk`` on release 1.1's layouts, whose
figures here are the flat block's under the windows reading (setup at SS, hold at FF), not the
sign-off reading. Trial-spacing is ``make slice-clock-spacing-trial``, the slice's route stage with
its clock trunk at three times the spacing; its timing is the slice's windows reading at its route
stage, and its DRC the router's violations left.

Mended constraints (``runs/constraint_mend.rst``): mem-1.1 and mem-1.1-mended are ``make
memory-timing`` on release 1.1's layouts with release 1.1's and with the mended constraints; their
hold figure is the memories' worst hold slack at FF in the slice. Slice-mend-1 and -2 are trial
layouts of the slice from the mended constraints, not kept: timing at -1's route stage estimate and
on -2's ECO stage extraction, DRC the router's violations left (for -2 the range of its ECO reroute
before the run was stopped). Mend-signoff is ``make -j2 signoff`` in the project folder at commit
0ae54e0, not a clean checkout, whose layouts came out with release 1.1's final DEF; slice-signoff-4
and top-signoff-12 are its two sign-off runs, on the mended constraints.

``signoff.csv`` is written by the sign-off command's ``--record`` option, not by hand. It holds the
main figures of each level's recorded run, which the record check compares with every later run.
