Crosstalk
=========

Run xtalk-1 measured crosstalk on release 1.1's layouts with ``make crosstalk`` at commit ce423e7,
by the method of the specification (Sizes and margins, Crosstalk). The layouts are the slice of
slice-signoff-3 and the top of top-eco-1, rebuilt on this machine by ``make signoff`` from commit
b088393 with the SHA-256 of the layouts of record (final DEFs b3471056... and a01fc567...). Nothing
was changed in them. Both levels and the flat block miss every crosstalk limit by far, in delay and
in glitch, and no fix was adopted. Release 1.2 is therefore not made, and the misses stand in
``signoff/crosstalk_misses.txt``.

Extraction
----------

``make coupling-spef`` keeps couplings of 0.002 fF or more for each pair of nets over all layers.
Coupling is most of the wire capacitance: counted on each of its two nets, it is 79% of the slice's,
69% of the top's and 74% of the flat block's. Under the envelope every wire therefore reads about
1.7 times its grounded capacitance on late paths and a quarter of it on early paths.

===========  ======================  =======  ==========  ============  ============
Level        Coupling kept (fF)      Share    Pairs       Ground (fF)   SPEF
===========  ======================  =======  ==========  ============  ============
frc_slice    52,494.8 of 52,792.4    99.44%   2,095,929   27,411.0      281 MB
peel_frc     161,522.4 of 161,782.9  99.84%   3,379,885   147,238.7     481 MB
flat         374,388.5 of 375,718.7  99.65%   11,422,678  259,406.2     1,662 MB
===========  ======================  =======  ==========  ============  ============

The flat extraction holds 6,896.8 fF between top nets and nets inside the slice copies (2,286.0 and
2,294.0 fF for the north copies under the export links, 1,036.5 and 1,280.3 fF for the south ones),
which neither level alone sees.

Delay
-----

Slack in ps of the worst endpoint and the number of failing endpoints, func mode, windows reading
(envelope in brackets), plain reading for comparison. Shift mode passes setup everywhere. Its hold
misses are listed after the table.

Flat block (run xtalk-1):

==================  ===========  ========================  ========================  ========================
Class               Setup plain  Setup SS                  Hold SS                   Hold FF
==================  ===========  ========================  ========================  ========================
export              +38.8        -515.8 (-517.0), 6640     -254.5 (-255.1), 6640     -116.2 (-134.7), 6639
L2 inputs           +29.0        -510.4 (-511.2), 1028     -255.1 (-255.7), 1028     -111.7 (-131.4), 1028
L2 outputs          +116.1       -102.3 (-102.6), 133      -56.5 (-56.8), 519        -13.3 (-23.4), 399
depth inputs        +121.6       -429.3 (-430.4), 514      -259.1 (-259.7), 513      -120.1 (-140.6), 513
depth outputs       +153.4       -67.7 (-67.9), 86         +6.0                      +5.9
depth stages        +484.2       +109.5                    -103.1 (-103.4), 1329     -54.2 (-62.4), 1341
APB                 +3913.6      met                       -120.0 (-121.3), 46       -60.1 (-60.7), 46
into slices         +79.3        -620.4 (-622.1), 8707     -106.2 (-106.7), 1134     -33.1 (-64.0), 570
out of slices       +159.2       -553.1 (-554.2), 901      -174.2 (-174.9), 1155     -69.7 (-96.5), 1083
inside slices       +61.3        -514.8 (-516.4), 14254    -115.2 (-115.8), 19316    -41.6 (-61.6), 15574
own logic           +33.1        -588.0 (-588.4), 1248     -228.6 (-229.3), 7023     -102.6 (-122.0), 7351
resets, crossings   +155.7       -295.6 (-295.9), 241      --                        --
==================  ===========  ========================  ========================  ========================

Each level alone, worst of its classes:

===========  ==============  ==============  ==============  =======================
Level        Setup SS        Hold SS         Hold FF         Shift hold SS / FF
===========  ==============  ==============  ==============  =======================
frc_slice    -399.1 (own)    -136.0 (ports)  -43.4 (ports)   -79.0 / -45.5
peel_frc     -589.8 (own)    -276.2 (L2)     -117.5 (depth)  -128.3 / -67.8
flat         -620.4 (links)  -259.1 (depth)  -120.1 (depth)  -124.7 / -66.2
===========  ==============  ==============  ==============  =======================

Setup gives back up to 151.0 ps (slice), 229.5 ps (top) and 253.4 ps (flat) of clock spread growth
at SS. The windows ground at most 1.5% of the coupling, since nearly every data net's window
covers the launch edge's whole cycle and the clock nets switch while the first data of that edge
do. The worst export path of the flat block pairs the launch clock of the input's reference register
at the factor of 2 with the capture clock at 0, 295 ps apart before any wire of the path itself
(windows report of flat, func, SS; times in ps):

::

   u_export_pool.g_entry[0].word_q[700]$_DFF_P_/CLK          810.58  (reference launch)
   exp0_data[546] (in)                                      1405.45  (500 ps input delay, 71.7 fF)
   u_export_pool.g_entry[1].word_q[546]$_DFF_P_/D           1866.35
   u_export_pool.g_entry[1].word_q[546]$_DFF_P_/CLK         1625.21  (capture, 515.21 after its edge)

Glitch
------

Nets whose ramp reading reaches their margin, and the worst ratio of peak to margin, run xtalk-1.
The charge share reads higher still (reported only).

==================  =======  ===============  ===============
Class (flat)        Nets     SS               FF
==================  =======  ===============  ===============
export              2,150    1,992 (2.25)     2,032 (2.33)
L2 link             1,049    871 (2.24)       912 (2.32)
depth-return bus    1,026    443 (1.94)       470 (2.04)
slice links         8,860    6,715 (2.10)     6,792 (2.19)
inside slices       177,484  41,581 (2.04)    35,949 (2.11)
own logic           54,395   16,810 (2.10)    16,268 (2.19)
other ports         337      163 (2.00)       187 (2.09)
clock nets          3,513    54 (1.17)        57 (1.18)
all                 248,814  68,629           62,667
==================  =======  ===============  ===============

The slice alone fails 10,438 nets at SS and 9,040 at FF, the top alone 26,861 and 26,649. The worst
slice nets are memory outputs, whose holding resistance comes from the memories' transition tables
(an estimate), and the worst standard-cell driver reads 2.0 times its margin. On the long nets the
holding resistance times the net's capacitance is several times the neighbours' edges, so the ramp
reading is barely below the charge share, which is 80 to 88% of the supply on them.

Attempts
--------

- Windows. The windows reading is the method's own narrowing. It moved flat setup at SS by 1 to
  2 ps and hold at FF by up to 31 ps, and closed no class.
- Clock nets spaced, whole tree. Every one of the slice's 581 clock nets got twice the spacing from
  its route stage on (a scratch build from the clock-tree database). Global routing's overflow rose
  from 411 to 919, and the detailed router stopped with 84 violations, shorts among them, so the
  layout could not be extracted.
- Clock nets spaced, trunk only (run trial-spacing, make slice-clock-spacing-trial at commit
  09d09b6). The clock port's net and the 196 clock nets above the leaves (the root, the trunk and the
  clock gates' outputs) got three times the spacing. Global routing's overflow rose from 411 to
  598, and the detailed router left one short. Extracted with the fault allowed, at the route stage
  and against the same stage of the layout of record (make slice-route-couplings), the slice's
  windows setup at SS went from -395.3 to -432.5 ps (the detours cost 15 ps in the plain reading),
  its inputs from -325.9 to -311.6 ps, its hold at SS from -91.3 to -76.2 ps and at FF from -45.5 to
  -40.1 ps.
- Estimate, not a layout: with every coupling of a clock net grounded, as a shield beside every
  clock wire would give, the slice's windows setup at SS reads -209.4 ps (794 endpoints) and its
  hold +3.3 ps. Shielding the clocks alone would not close setup, whose remaining misses lie on the
  data paths.

- Estimate, not a layout, at the top alone: with every clock net's coupling grounded the same way,
  the windows reading still misses setup at SS by 274.1 ps in the own logic (139 endpoints), 108.5
  ps on export inputs (444) and 114.9 ps on L2 inputs (280), and hold by 65.0 ps at SS and 34.1 ps
  at FF on L2 inputs and 30.3 ps at FF on export inputs (2,336 endpoints). The estimates come from
  ``scripts/coupling_windows.py --shield-clocks`` on the windows file of each run and the timing
  script on the result.

No layout attempt was made on the top or on the export, L2 and depth-return classes. The top's failures
come from the same two sources, coupled clock nets on both sides of every check and coupled data
wires, and the long port wires over the slices add up to 275 ps of hold at SS.

Cause
-----

The layouts were closed on the sign-off extraction, which grounds each coupling once, with about
20 ps of setup and 5 ps of hold margin. With coupling 70 to 80% of the wire capacitance, the
envelope moves a path by hundreds of picoseconds, and the windows, which only ground couplings of
nets that cannot switch together, change little in a design whose data switch in the launch edge's
whole cycle. A routing ECO can space or reroute a few hundred nets, but not the tens of thousands
that fail. Closing these limits would take a layout built for them from the clock tree on: clock
nets spaced or shielded at both levels, the router's own coupling cures on, and the margins that
the envelope asks for planned into the period and the hold repair.

Not done
--------

- No fix was adopted, and no layout changed. Release 1.2's sign-off run, its record run and its
  clean-checkout run were not made.
- The trunk attempt was read at the route stage with one short in the layout.
- Crosstalk limits on the hand-off boundary were not derived from a passing layout.
- The method's own weaknesses stand in the design review (XT-4, XT-5, XT-6, XT-12 to XT-15).

Report lines
------------

::

   coupling_extract: flat kept 374388.5 fF of 375718.7 fF (99.65 %) at threshold 0.002 fF, 11422678 pairs
   noise_margins: SS minimum low 221.2 mV (SDFHx1_ASAP7_75t_SL SI), high 244.5 mV (SDFHx1_ASAP7_75t_SL D)
   noise_margins: FF minimum low 268.5 mV (SDFHx1_ASAP7_75t_SL SI), high 285.7 mV (SDFHx1_ASAP7_75t_SL D)
   crosstalk_timing: FAIL flat func SS windows setup slack -620.41 ps in into_slices (8707 endpoints)
   crosstalk_timing: FAIL flat func FF windows hold slack -120.10 ps in depth_inputs (513 endpoints)
   glitch_check: FAIL flat all SS ramp glitch peak at 2.25 of its margin in export (1992 nets)
