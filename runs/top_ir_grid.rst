Top IR drop and grid
====================

The top's whole sign-off run top-signoff-2 (layout top-final-3, commit 9ceb840) failed IR drop at
the slices, 3.77% on VDD and 3.01% on VSS against the top's 1.75%, and the own check that stands in
for it (``make check-ir-peel_frc``) failed VSS at 1.770%, at port buffers in the spine's last rows
beside the north slices, whose rails reached an M5 strap only every 10.8 um.

Grid change
-----------

- The spine's M5 straps stand every 5.4 um for each rail instead of every 10.8 um, so that each
  cell row reaches a strap within 2.7 um.
- Each M8-to-M9 via array has 8 x 16 cuts instead of 17 x 35, which takes about 920,000 V8 cuts
  out of the layout. At about 5.5 mA a bump spread over the arrays under it, an array (about 0.05 ohm)
  drops about 0.1 mV.

The trial (``build/trial_grid``) routed the same netlist with only this change, with no router
violation and +10.4 ps of setup at SS in the router's view (+17.2 ps at top-final-3). Sign-off's
power and IR checks ran on it (``signoff run --only power,ir``, 307.5 mW), and the own check ran
with that run's powers.

=====================================================  ==========  ===========  ===========  ============
Figure, VDD / VSS (%)                                  Tool        top-final-3  trial grid   top-final-4
=====================================================  ==========  ===========  ===========  ============
Own check, worst point                                 router      1.296 /      0.797 /      0.816 /
                                                                   1.770        0.911        1.064
Sign-off, worst of the spine's cells                   sign-off    1.18 /       0.59 /       0.73 /
                                                                   1.66         0.82         0.96
Sign-off, worst point (a slice's draw point)           sign-off    3.77 /       3.93 /       3.93 /
                                                                   3.01         3.07         3.07
Sign-off power at TT, mW                               sign-off    306.6        307.5        304.8
=====================================================  ==========  ===========  ===========  ============

The own check's figures are the router's IR solver, with each slice's current spread over the nodes of its
M5 pins; the sign-off figures are the command's, which draws each slice's current on its centre
line. Both use the same bump plan (80 VDD and 77 VSS bumps) and the command's instance powers. The
top-final-4 figures come from sign-off run top-signoff-3 (its IR rows) and from its power and IR
checks run alone into ``build/signoff/top_power_ir`` on the same layout, whose figures are the
same; the own check read that run's instance powers. On top-final-4 the own check's worst points
are slew buffers in the spine's last row beside the north slices: VDD 0.816% (5.71 mV at
``load_slew24996``) and VSS 1.064% (7.45 mV at ``load_slew25060``), so both rails keep at least
0.69% of margin against the top's 1.75%, and the command's figures for the spine's cells (0.73% and
0.96%) at least 0.79%.

The block's total per rail adds the slice's own drop, fed only at the top's final via stacks
(``make slice-feeds``, run slice-signoff-ir-feeds-3 on top-final-4's DEF: 774 VDD and 817 VSS
crossings, 0.518% and 0.653%), to the top's own check: 1.33% on VDD and 1.72% on VSS against the
specification's 2.5%.

The slices' draw points
-----------------------

The command's solver draws each slice's 94 mA at one node of each of the slice's 43 or 44 M5 pin
straps, on the slice's centre line. From ``ir/VDD.current.csv`` of top-final-4's run, around
u_slice1's draw point (291.408, 353.16):

    M5,291.4080,349.6780,M5,291.4080,353.1600,1.110e-03
    M5,291.4080,353.1600,M5,291.4080,356.5660,1.244e-03

and from ``ir/VDD.voltage.csv``, the draw points of the four slices:

    u_slice1,VDD,M1,291.4080,353.1600,0.672523
    u_slice0,VDD,M1,94.1520,353.1600,0.673385
    u_slice3,VDD,M1,291.4080,74.5200,0.676717
    u_slice2,VDD,M1,94.1520,74.5200,0.676876

``scripts/ir_strap_share.py`` reads the two files and takes, for each M5 segment that leaves a
slice's centre line, its current times its resistance at the command's 0.463 ohm per square over
the 0.12 um strap (3.4 um, about 13 ohm):

=========  =====  ===============  ===============  ==================  ==================
Slice      Rail   Draw point       Along the strap  Largest segment     Rest, top's grid
=========  =====  ===============  ===============  ==================  ==================
u_slice0   VDD    3.80% (26.6 mV)  2.07%            2.39%               1.73%
u_slice1   VDD    3.93% (27.5 mV)  2.07%            2.54%               1.85%
u_slice2   VDD    3.30% (23.1 mV)  1.56%            2.42%               1.74%
u_slice3   VDD    3.33% (23.3 mV)  1.58%            2.44%               1.75%
u_slice2   VSS    3.07% (21.5 mV)  1.85%            2.50%               1.22%
u_slice3   VSS    3.07% (21.5 mV)  1.85%            2.49%               1.22%
u_slice0   VSS    1.82% (12.7 mV)  none             --                  1.82%
u_slice1   VSS    1.82% (12.7 mV)  none             --                  1.82%
=========  =====  ===============  ===============  ==================  ==================

"Along the strap" is the mean over the slice's 86 segments, each carrying 0.5 to 1.8 mA. On VSS
the north slices' centre line falls on an M8 strap, so their draw points sit at a via stack and no
M5 segment carries their current (the script stops there, as it should): 1.82% is the top grid's
drop to a stack that carries a whole slice's current. The slice's own check counts the strap drop
from its pins (0.518% and 0.653% with the slice fed only at the top's stacks, ``make
slice-feeds``). The shares are this script's reading of the command's files with the command's
sheet resistance, not figures of the command.

Moving an M8 strap onto each slice's centre line would only move the draw points onto stacks: it
is aimed at the solver, not at the design, and was not made. Widening the slice's M5 pin straps is
a change a block owner might make, but it would not bring the command's figure under 1.75%: with no
strap drop at all, the rest of u_slice1's VDD figure is still 1.85%, the drop to the few stacks
next to the centre line that then carry the whole slice's current. It was not tried. The two IR rows stay in ``tb/pending`` with reasons starting 'tool:', restated with
top-signoff-3's figures.
