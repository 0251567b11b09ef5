Top clock tree, routing and finish on the r9 slice views
========================================================

The top's stages after placement (clock tree, route, ECO and finish) were run on a copy of the
top's placement of run top-place-real (102.6 um spine, no top scan chains), with the frozen
abstract and Liberty views of slice run r9, 4 threads, the slow and fast corners in the repair
stages and all three in the finish. The slice's final GDS was not built yet, so a stand-in was
streamed from the r9 slice's routed DEF. The runs are top-route-b1 to top-route-b6:

=====  ==========================================================================================
Run    Change
=====  ==========================================================================================
b1     hold repaired after the tree and again on the global routes
b2     hold on the global routes left to the ECO stage
b3     b2 through make with the present report lines; same figures to the last digit
b4     b2 without repair_design on the global routes (trial, not adopted)
b5     b2 with the constraints that time the APB scan chain's ports on ``apb_clk``
b6     b5's route with the ECO's setup repair at 10 ps, run again after hold repair (adopted)
=====  ==========================================================================================

b6 ran through make from the placement copy; only the ECO and the finish were out of date:

::

    make TOP_LAYOUT=build/top_b TOP_SLICE_VIEW=build/slice_views_r9 \
      TOP_SLICE_GDS=build/top_b/outline_frc_slice.gds -o build/top_b/5_place.odb final-peel_frc

The GDS named there holds an empty ``frc_slice`` cell; the finish was then run once more with the
stand-in (``TOP_SLICE_GDS=build/top_b/standin_frc_slice.gds``).

Clock tree
----------

The root buffer stands at the centre of the spine, the same way from the four slice clock pins,
and takes the clock from the buffer at the ``clk`` port in the south channel. The tree builder
reads each slice's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs from its timing view
(366 to 453 ps at SS, 198 to 248 ps at FF, by slew) and reaches the slice pins that much earlier
than the top's registers, so the top's own tree is deep: 807 buffers and 15 levels for 11,244
sinks. The tile-state banks are taken off the clock net before the tree is built and put on the
leaf net of the nearest flop afterwards (8.1 and 23.9 um away). A first try hung each bank on the
nearest flop of its own module; that logic sits at the centre of the spine, 180 um from the banks,
so both banks went onto one leaf and two ``grant_q`` clock pins on it reached 335.8 ps against the
320 ps limit.

Arrivals in ps in run b1, taken midway between early and late at the registers and as early:late
at the slice pins (the slice adds its own path behind the pin). Every run has the same tree.

==========================  ============  ============  ===============  ===============
Stage                       Top mean, SS  Top mean, FF  Slice pins, SS   Slice pins, FF
==========================  ============  ============  ===============  ===============
tree, placement estimate    667.7         367.3         235.4:271.9      131.0:154.7
global-route estimate       733.4         411.8         230.6:272.1      129.5:157.4
routed and extracted        653.3         357.0         210.3:247.4      113.9:138.9
==========================  ============  ============  ===============  ===============

The top's registers lie between 663.4 and 701.5 ps at SS after the tree (1st to 99th percentile
664.6 to 673.1) and between 632.3 and 684.8 ps once routed (634.8 to 678.6). The tree builder
gives its own skew as 9.1 ps with ``-max_skew 30``. ``apb_clk`` has 85 sinks behind 12 buffers,
152 ps of insertion. After the tree, setup meets by 38.8 ps and hold by 9.6 ps at placement
estimates, with 1,523 hold buffers, in 33 s.

Hold on global routes
---------------------

On the global routes the tree stage's database reads -180.4 ps of setup and -71.2 ps of hold
before any repair. The estimate of the global routes puts the top's registers about 66 ps later at
SS than the tree stage did, while the slice pins, two buffers from the root, barely move;
extraction after detailed routing agrees with the tree stage instead. The worst hold path then ran
from ``exp0_mask[26]`` to an export-pool flop behind a clock gate, timed against a reference pin
140 ps earlier. b1 repaired hold on those routes and padded thousands of paths that meet once
routed; from b2 on, hold is left to the ECO stage on the extracted routes.

========================================  ================  ================  ================
Figure                                    b1                b2                b5 / b6
========================================  ================  ================  ================
global-route overflow, before / after     16,582 / 28,343   16,582 / 29,782   16,434 / 21,301
repair_design buffers on global routes    21,802            21,802            21,815
hold buffers in setup repair              4,016             4,016             3,483
hold buffers in hold repair, route stage  8,817             none              none
detailed route                            0 violations      0 violations      0 violations
routed setup WNS / TNS (SS)               -66.9 / -4,031.7  -49.0 / -1,690.1  -41.3 / -1,456.3
routed hold WNS                           -0.8              -15.3             -21.2
ECO hold buffers                          1,387             3,687             5,161 / 5,162
ECO cells changed                         1,978             4,316             5,797 / 5,960
ECO nets routed again                     3,686             7,414             9,495 / 9,823
after the ECO: setup WNS                  -3.8              +0.3              -1.1 / +9.4
after the ECO: setup TNS                  -9.3              0.0               -1.9 / 0.0
after the ECO: hold WNS                   +15.2             +11.9             +13.5 / +13.5
route stage, run time                     368 s             316 s             400 s
ECO stage, run time                       80 s              89 s              80 s / 103 s
========================================  ================  ================  ================

Every detailed route, the ECO's included, ended with no violations; b1's router had a bound of
1,200 s, which it never reached. b5's single setup repair left 1.9 ps of TNS, worst -1.1 ps, after
the hold buffers and the new wires, so b6 repairs setup with 10 ps in hand and again after hold.

The finish of b6, with the ECO's database filled and extracted:

======  ==============  =============
Corner  Setup WNS (ps)  Hold WNS (ps)
======  ==============  =============
SS      +9.4            +22.6
TT      +162.4          +20.9
FF      +241.8          +13.5
======  ==============  =============

No slew, capacitance or fanout limit is broken. ASAP7 has one set of extraction rules, so the
three SPEF files of the finish hold the same extraction, each read into its own corner. Paths into
the slices are timed with 14 ps of hold uncertainty in the flow, 6 ps over the specification's 8,
and hold repair keeps 6 ps in hand everywhere; the worst hold path into a slice
(``u_slice2/q_data[461]`` at FF, b2) meets by 98.6 ps. The ECO stage run on b6's finished
database, where nothing fails, wrote its database, DEF and netlist unchanged in 14 s.

GDS
---

b6's finish, run again through make with the stand-in slice GDS, merged the layouts in 4 min 10 s
for the whole stage: the four ``frc_slice`` copies in their orientations, 2,364,452 instances of
214 cells, 1,349,081 vias all streamed, the tile-state banks as empty cells. An earlier form of the
merge script, which compared every instance's cell again, had not finished the first slice after
13 minutes on b2's database. The only shapes outside the die are the M1 rail on the die's top
edge, 9 nm beyond it.

Open
----

- repair_design on the global routes adds about 21,800 buffers while it finds only 3 slew
  violations; the rest are nets into or over the slices whose edges the repair sharpens against
  crosstalk, which no limit asks for. b4, without that call, routed with half the overflow
  (15,405 tracks after repair), 1% less cell area, no slew violation and +53.8 ps of setup, but
  hold at -36.3 ps; its ECO (the b2 version) then added 1,814 such buffers and 6,226 hold cells
  and ended at -41.6 ps of setup. The stage keeps the call until the crosstalk buffering can be
  judged on its own.
- The global router finds VSS wires outside the die: the M1 rail on the die's top edge.
- The tile-state banks have no layout in the kit. They stay empty cells in the GDS, as do the
  slices' banks, and sign-off sees them as black boxes.

Not checked: sign-off on any of these layouts, the floorplan with the 140.4 um spine and the
top's scan chains, the slice's final GDS and views, shift mode after routing, the TT corner in
repair, equivalence of the routed netlist, and the layout's own DRC deck on the GDS.
