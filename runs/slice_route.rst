Slice floorplan for routing
===========================

Runs: the slice's stages from the floorplan to detailed routing on the slice netlist of 18:01
(commit 7a75560's slice RTL), 8 threads, judged at global route after the clock tree with the repair
steps of the route stage. "Predicted" is the router's own estimate of first-pass detailed-route
violations.

The failed route of run slice-route-1 had its congestion in the 6.9 um channel in front of the spill's
521 pins, and every setup miss ended on a spill ``wd_in`` pin. Wires over a macro can only run on M5
and cannot jog sideways, so from r3 on each channel is sized to give every pin of its macros a
vertical track of its own on M3 and M5. Most input hold buffers sat on inputs whose least arrival
was written as 0 at the mean clock arrival; the top's launching flops give at least 24 ps of clock
to Q at FF, so the least input delays became 18 ps for ``q_`` (two gate levels of the pool's select
added) and 8 ps for other register-driven inputs.

=====  =============================================  ============  ======  ===========  =========  ========  ===============
Run    Change and reason                              Core (um)     Strip   GR overflow  Predicted  WNS (ps)  Hold buffers
=====  =============================================  ============  ======  ===========  =========  ========  ===============
r0     previous floorplan, reproduced                 192.7x127.4   43      5,624        82,762     -129      3,775 + 4,475
r1     squarer core, same area                        163.7x149.0   65      11% over     22,137     -144      3,695 + 1,448
r3     channels sized by pin tracks                   166.8x146.9   63      355          19,697     -3        2,924 + 1,454
r4     r3 at 70% of tracks                            181.4x133.9   50      233          31,168     +31.5     1,711 + 1,448
r8     adopted: r4 sizing, 6.3 um floor, budgets      183.2x133.9   50      none         31,083     +19.0     3,116 + 1,423
=====  =============================================  ============  ======  ===========  =========  ========  ===============

Detailed routing:

=====  ===========  ==========  ============  ===========  ==========
Run    First pass   Run time    Violations    WNS SS (ps)  Hold FF (ps)
=====  ===========  ==========  ============  ===========  ==========
r4     1,295        13.5 min    7             +59.2        +9.2
r8     16,963       11.5 min    0             +26.8        +8.3
r9     23,057       11.7 min    0             +58.4        +8.2
=====  ===========  ==========  ============  ===========  ==========

r9 is r8 with ``repair_design`` after global routing (r8 left 64 pins over the 320 ps slew limit;
r9 leaves 3, worst 390 ps). Its timing is from the flow's own extraction, one corner a session;
sign-off's extraction has not been run on it. Post-route utilisation is 58% (14,282 um2), with
4,547 hold buffers against 8,250 in the failed route. The views written from r9 give a slice of
187.488 x 138.24 um with every M3 pin at 0.018 + k x 0.036 um and every M5 pin at 0.012 + k x 0.048 um,
on the top's tracks in all four orientations.

The chain was rebuilt by make from synthesis to routing on the committed scripts
(``make LAYOUT_THREADS=4 route-frc_slice`` after the stage stamps were removed; 15 min 16 s, of which
13 min 37 s in detailed routing on 4 threads). It reproduced r9 exactly: ``7_route.def`` and
``7_route.v`` are byte-identical to r9's, with 0 router violations and the same reports (``worst
slack max 33.0``, ``worst slack min 9.1`` on global-route estimates). The three slew misses, sign-off
on this layout, the TT corner and shift mode are taken up in the slice sign-off record.
