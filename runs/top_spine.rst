Top spine height and pin plan
=============================

Runs: ``make place-peel_frc`` and ``make groute-peel_frc`` on the top netlists of 17:01 ("old") and
of commit c16a9a1 ("new": per-side request select, two response registers), 4 threads, slow corner,
with a stand-in slice abstract of 196.992 x 131.76 um whose pins follow the slice's pin script.
Overflow is the router's final report against capacity less 25% on M2 to M7.

Cause of the first overflow
---------------------------

At the plan's 70.2 um spine, global routing overflowed by 916,241 at first routes. The export links
entered over the west (link 0) and east (link 1) halves of the north edge, mirrored like the slices'
``q_`` pins, so every pool bit's pins were symmetric about the die centre and the placer scattered the
1,073 bit columns over the spine. Pairing each ``exp0`` bit with the same ``exp1`` bit, folded out
from the centre in the order of the slices' ``q_`` pins, took the export nets across the centre line
from 1,113 to 28. The spine then carried about 4,850 crossing nets on 3,382 tracks.

Runs
----

=====  ====================================================  ======  ========  ===========  ========  ======
Run    Change and reason                                     Spine   Netlist   WNS (ps)     Overflow  Centre
=====  ====================================================  ======  ========  ===========  ========  ======
A      plan's pins                                           70.2    old       -260         916,241   5,902
r1     export bits paired and folded from the centre         70.2    old       -305         430,336   4,839
r3     taller spine                                          91.8    old       -806         67,017    4,869
p3     port rows blocked (the -806 ps path, below)           91.8    old       +53.5        54,363    4,718
p5     new netlist; long nets forced onto M6 and M7          91.8    new       -58.2        15,850    4,255
p9     new netlist, no layer rule, repair at placement       91.8    new       +79.2        14,024    --
p6     spine 102.6 um (adopted)                              102.6   new       +127.0       3,192     4,223
p7     spine 108 um                                          108.0   new       +111.2       2,490     4,221
=====  ====================================================  ======  ========  ===========  ========  ======

The -806 ps path of r3 ran through the FILLS counter's carry chain: global placement pulled part of
the counter toward the APB pins over ``u_slice3``, and legalisation dropped three of its cells into
the south port row, 136 um from the rest. Hard blockages over both port rows (port buffers stand at
the spine edge) fixed it. 93 further failing ends were scan ports, all at the south-west corner; each
slice's chain ports now sit on the spine edge of its own side.

Layer rules that force long east-west nets onto M6 over the slices did not help: the jogs onto the
slices need M7 there, which the export and L2 links already use, and M6 over the slices stayed at 5%
use. Spreading ``q_`` along the whole slice edge doubled the overflow.

At 102.6 um the router stops after round 6 because every edge over its derated capacity still has
free tracks, and its routability estimate gives the tightest area at 109% with nothing past 115%.
What remains is at the pool's centre, where the pool's fan-out meets the L2 buses. Centre-line
crossings by group at p6: export 46, pool to ``q_`` 2,230, ``tx_`` 268, ``rx_`` 515, L2 424, depth
512, slice control 38, other 190.

Not checked: detailed routing, the clock tree and hold, corners other than the slow one, and the real
slice views (the die follows the slice's abstract, so its size moves with the slice floorplan).
