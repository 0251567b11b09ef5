Top scan chains and global route
================================

Runs: ``make place-peel_frc groute-peel_frc`` on commit 15c9ae2 with the changes of this record, the
top netlist of commit 04fb5cc (RTL unchanged since) and the frozen views of slice run r9, slow
corner. The adopted run, top-scan-groute, is the main chain in ``build/peel_frc_pd`` (8 threads);
the trials ran at 4 threads, the second trial route at 8. Overflow is the router's count of tracks
over the capacity that is left after the 25% reduction on M2 to M7.

Scan
----

Stage ``4_scan`` swaps each of the top's 11,325 flops for the SDFH cell of its drive and threshold
(data stays on QN, so only the shift path inverts), places the design once, and stitches the chains
in a serpentine over vertical strips from west to east. Each flop's clock is traced back to its
port through the clock gates: 11,240 flops are on ``core_clk`` and 85 on ``apb_clk``. The core flops
fill chains 0 to 28, the APB flops chain 29 alone. The second stage of every synchronizer follows
its first stage directly, so no chain ends on a first stage. Clock gates keep the test enable that
the RTL gives them.

======  ============  ==========  ==================
Chains  Clock         Flops each  Ports
======  ============  ==========  ==================
0-14    ``core_clk``  387 or 388  spine's west edge
15-28   ``core_clk``  387 or 388  spine's east edge
29      ``apb_clk``   85          spine's east edge
======  ============  ==========  ==================

The order is written to ``reports/scan_chains.rpt`` in the build folder, one line per flop
(``chain position instance``) and a ``chain N length L`` line per chain. The placed-design check
follows every chain from ``scan_in[i]`` to ``scan_out[i]`` and passes:

::

    ok   scan: 30 top chains hold all 11325 flops, longest 388, one clock each

On a copy with one pool flop's scan input moved to the QN of an APB flop, it fails as it should
(exit 1):

::

    FAIL scan chain 27 from scan_in[27] ends at '0 scan loads after 110 flops'
    FAIL scan chain 29 from scan_in[29] ends at '2 scan loads after 1 flops'
    FAIL 10964 of the top's 11325 flops are on a chain

Cause of the congestion
-----------------------

About 4,400 nets cross the vertical centre line of the die. Most of them follow from the
architecture and not from the placement: each export pool bit feeds the four slices, whose ``q_``
pins stand in mirror image about the centre, so two select outputs of every bit cross (2,270 nets);
the response register, the request register and the depth bus add about 1,450 more. At 102.6 um the
spine offers about 4,200 horizontal tracks after the reduction (M2, M4 and M6), fewer than the
crossing nets alone.

The specification's floorplan reserves M6 over the slices for these nets, but the global router
keeps every net within about 25 um of its pins. In the congestion map of the 102.6 um runs, M6 over
the slices is used only in the first 17 to 25 um beyond the spine's edges and is empty further out.
Long pool nets are buffered at placement, and the repeaters stand in the spine, so no net has pins
that would draw it over a slice. Keeping 5,077 nets of 75 um or more to M6 and M7 (run C) only
moved the overflow onto M6 in the spine; the same rule limited to nets that end at a slice pin
found 250 nets and changed nothing.

The overflow sits in the north half of the spine between x = 120 and 265 um. The export pins and the
north slices' ``q_`` pins draw the pool to the spine's north edge, so the pool's local wiring and its
crossing nets meet there, while the south half used about 20% of the M2 tracks and 35% of the M4
tracks, against 40% and 60% in the north half (run E). Holding the pool's registers to a band in
the middle of the spine (run F) packed them tighter and was worse (118%).

Scan added about 12,000 tracks of overflow at the old floorplan (runs A and B): the scan flops are
larger, each has two more pins, and most of them are pool flops in the hot area. The six gated
clocks of the pool entries (1,074 pins each) are also among the nets of the tightest edges.

Fix
---

- Spine 140.4 um (die 385.56 x 427.68 um), sized by the runs below. The tightest area fell by about
  0.3 points per micron of spine.
- Placement density 0.40 instead of 0.55. The pool's selects spread further, and setup at the
  first global route improved from -32.3 to -12.5 ps at a 124.2 um spine (runs D and E).
- Setup repair on the global routes' parasitics, then a second full global route, whose guides and
  report the stage writes. Design repair is not run there: on the global routes it buffered about
  31,000 nets against coupling, which no limit asks for, and doubled the overflow.

Runs
----

======  ================================================  ======  =======  =====  ======  ========  ========
Run     Change                                            Spine   Density  Place  GR WNS  Overflow  Tightest
======  ================================================  ======  =======  =====  ======  ========  ========
A       top-groute-real, no scan                          102.6   0.55     +84.4  -1.2    10,571    111%
B       scan                                              102.6   0.55     +51.1  -18.5   22,817    114%
C       B, nets of 75 um or more kept to M6 and M7        102.6   0.55     +51.1  -21.4   18,625    112%
D       taller spine                                      124.2   0.55     +46.7  -32.3   5,288     108%
E       lower density                                     124.2   0.40     +37.9  -12.5   5,098     107%
F       E, pool registers held to the spine's middle      124.2   0.40     +32.9  -211.4  7,315     118%
G       E, taller spine                                   132.3   0.40     +54.2  +67.5   2,198     107%
H       adopted: E, spine 140.4 um                        140.4   0.40     +46.4  +27.3   477       103%
I       H at the old spine                                102.6   0.40     +68.8  +97.7   17,828    113%
======  ================================================  ======  =======  =====  ======  ========  ========

Place is the worst setup slack in ps at placement. GR WNS and the overflow are after the stage's
repair where the stage had one (G, H, I); D, E and F show the first global route. The tightest area
is the router's own estimate of the fullest 2 x 2 um against what detailed routing can fill.

Before and after
----------------

=====================================  ======================  ======================
Figure                                 B (scan, 102.6 um)      H (top-scan-groute)
=====================================  ======================  ======================
setup WNS at placement (ps)            +51.1                   +46.4
setup WNS / TNS at global route (ps)   -18.5 / -37.1           +27.3 / 0
overflow M2 / M3 / M4                  6,211 / 8 / 8,257       48 / 0 / 250
overflow M5 / M6 / M7                  0 / 7,965 / 376         1 / 162 / 16
overflow total, edges short of tracks  22,817, 0               477, 0
die above 100%, tightest area          4.3%, 114%              0.0%, 103%
nets across the centre line            4,344                   4,420
=====================================  ======================  ======================

The adopted run's global route log (excerpt in ``tools/logs/groute.rst``) gives 467 gcell edges
over the adjusted capacity by 477 tracks, all with free tracks; its tightest area, (238.3, 282.7)
to (240.5, 285.0) um, is at 103% of what the router expects detailed routing to fill, and none of
the die is above 100%. Setup was +27.3 ps over 42,058 endpoints, none failing.

The tightest area lies at the north slices' pin edge, where the pins of one pixel stand within
about 12 um. A fresh global route of the stage's database, as the next stage will run, gives 1,868
tracks (106%, 0.1% of the die above 100%); the stage's second route in the same session gives 477.

Detailed routing should converge: no edge is short of tracks, the overflow is a few tracks on
scattered edges, and run top-route-b2 ended clean on the old floorplan from 29,782 tracks of
overflow. Trial detailed routes in the build folder, before any clock tree, on M2 to M7:

=====  ==================  ================  ==============
Run    After first round   Rounds to zero    Violations
=====  ==================  ================  ==============
H      10,364              6                 0
I      14,090              8                 0
=====  ==================  ================  ==============

Run I, the old spine with the new density and repair, therefore also routes before the clock
tree, with more setup slack (+97.7 ps). The 140.4 um spine stays because the clock tree, hold
repair and the scan paths' hold buffers will add cells to the same crowded area of the pool, and
the global route at 102.6 um already has 3% of the die above what the router expects detailed
routing to fill. The cost is 37.8 um of die height (9.7% of the area) and 70 ps of setup margin at
global route. If the routed stages show room to spare, run I is the smaller choice.

Not checked
-----------

- The clock tree, hold and the routed stages on this floorplan. The die grew by 37.8 um in height,
  so the later stages' earlier results on the 102.6 um spine no longer apply.
- Shift mode, and the other corners; timing here is the functional mode at the slow corner.
- The scan shift simulation through the chains; the check above reads connectivity only.
- The crossings check of sign-off on the stitched chains.
- Power grid and IR drop on the taller die.
