Slice floorplan, placement and first route
==========================================

Runs: ``make place-frc_slice`` and the clock-tree and route stages on the slice RTL of commit
7a75560, 8 threads, slow corner for setup and fast for hold, 5% OCV and 35 ps uncertainty.

Bank order
----------

With the plan's order F0 F1 P0/P1 spill P2/P3 F2 F3 along the north edge, each engine's wiring
spanned the slice, because engine e serves pixels e and e+2. Global route at placement found 37% of
the die over capacity, up to 462% at one gcell, with 2,005 nets crossing x = 75 um where 1,928
tracks run under the macro row. Ordering the banks by engine, F0 F2 P0/P2 spill P1/P3 F1 F3, with
each pixel's pins under its own bank and the channels sized by pin count, gave:

=================================================  ====================  ============  ====================
Floorplan                                          Die over capacity     Worst gcell   Overfull gcell edges
=================================================  ====================  ============  ====================
plan's order, pins by interface                    37%                   462%          10,598
banks by engine, pins by pixel                     23%                   154%          395
plus channels sized by pins and blocked (adopted)  26%                   138%          0
=================================================  ====================  ============  ====================

Timing
------

==========================  ==========  ========  =========  ======================================
Stage                       WNS (ps)    TNS (ns)  Hold (ps)  Notes
==========================  ==========  ========  =========  ======================================
placement                   +56.1       0         --         55.7% utilisation, 51.6% at the start
clock tree                  +18.1       0         +7.2 (FF)  latency 382 to 389 ps, skew 6.8 ps
detailed route (failed)     -144        -1.68     --         46,580 router violations
==========================  ==========  ========  =========  ======================================

The placement row was repeated by the CI trial of commit 6d6b513 on a clean checkout, with the
same figures (``worst slack max 56.1``, ``tns max 0.0``, ``Design area 13837 um^2 56%
utilization``). The longest placed path is the spill table's free-row count (17 levels from the row
owners to ``u_spill_table.free_count[5]``).

Route
-----

After the clock tree, global routing left 28% of the die over 115% of capacity, and the repair on
global routes added 1,934 buffers and 4,463 hold buffers. Detailed routing stopped at the end of its
schedule with 46,580 violations (end-of-line spacing and shorts on M2 to M4). The cause is the
macro row: the fragment banks are 84 um tall in a core 127.44 um tall, so M2 to M4 are blocked over
two thirds of the height and all horizontal wiring shares a 43 um strip. A squarer core of the same
area and justified minimum input delays (most of the 3,746 hold buffers sit on inputs whose minimum
arrival is written as 0) are the next runs. The slice is not routed clean yet.
