Top repair buffers
==================

The route stage of top-final-3 (commit 9ceb840) added 21,853 buffers and resized 18,439 cells in
its design repair on the global routes, so that the routed top had 94,857 cells against 35,559 at
synthesis. Its log (excerpt in ``tools/logs/route_repair.rst``) names what asked for them: 1,742
nets that met their limits too narrowly for what the router expects routing to add, 4,437 long
wires, and 25,015 nets into or over hardened blocks that the repair wanted sharper edges on against
coupling from switching neighbours, with a warning on 3,213 slice pins; it inserted 21,853 buffers
in 20,788 nets.

Cause
-----

No net broke a limit before the repair. The clock-tree stage's database, globally routed and timed
on the global routes as the route stage does, had no slew, capacitance or fanout violator; the
nearest were a slew of 307.6 ps against 320 ps and a capacitance of 16.6 fF against 23.0 fF. The
SDC sets no max transition, so the library's 320 ps applies, which is also the specification's;
no maximum wire length is set. The router's design repair also buffers nets into the slices and
over them against coupling from switching neighbours, which no limit of the design asks for
(the blocks' nets and the warning above; the long wires are part of the same cure). Of the 18,940
nets that it buffered, 4,386 ended on slice pins and 899 on top ports. The buffering took setup on
the global routes from -98.5 ps to -590.9 ps before the setup repair won it back.

Fix
---

The coupling cures are turned off before the route stage's design repair
(``tools/hooks/route_repair.tcl``, sourced at the hook point in ``flow/peel_frc/route.tcl``); the
setting is kept in the database, so the ECO rounds do not add them either. The design repair then
added 94 buffers, on the nets that the router holds inside its own routing margin. A
trial without any design repair in the route stage was worse: its first ECO round ended with setup
failing and two slew violations, and it closed only with 11,241 hold cells.

Crosstalk is not checked by any check of the project or of sign-off, whose electrical check covers
slew, capacitance and fanout. The router's warning (3,213 pins at top-final-3) is therefore
unchecked after the change, as it was before, where the buffers only answered the router's own
estimate.

Before and after
----------------

The trial (``build/trial_repair``) ran from the clock-tree database of top-final-3 with only this
change, at 4 threads. Setup at SS and hold at FF are the router's view on its own extraction.

=================================================  =================  =================
                                                   top-final-3        trial
=================================================  =================  =================
Route stage: repair buffers / resized cells        21,853 / 18,439    94 / 100
Route stage: cells / cell area                     86,221 / 10,150.5  64,684 / 8,824.7
Route stage: setup SS / hold FF, extracted         +29.6 / -11.4      +52.8 / -10.3
Overflow after repair (3,528 before, both)         6,106 tracks       2,870 tracks
Routed wire length                                 2,478,123 um       2,445,312 um
Final: cells / cell area                           94,857 / 10,657.7  74,722 / 9,408.9
Final: setup SS / hold FF                          +17.2 / +11.2      +28.6 / +10.3
Final: slew, capacitance, fanout violations        0                  0
Router violations, route and each ECO round        0                  0
Power at TT, router's report (default activity)    51.2 mW            48.8 mW
=================================================  =================  =================

The layout of record top-final-4 has this change with the others of its run (the spine grid, the
hold changes and the ports round), so its figures against top-final-3's show them all together:

=================================================  =================  =================
                                                   top-final-3        top-final-4
=================================================  =================  =================
Route stage: repair buffers (design repair)        21,853             128
Standard cells / cell area, routed (um2)           94,857 / 10,657.7  63,117 / 8,785.9
Sign-off power at TT                               306.6 mW           304.8 mW
Own IR check, VDD / VSS                            1.296% / 1.770%    0.816% / 1.064%
Sign-off setup at SS                               +11.5 ps           +19.2 ps
Sign-off hold at FF                                +10.9 ps           +4.8 ps
=================================================  =================  =================

Sign-off figures are those of top-signoff-2 and top-signoff-3; the own IR check of top-final-4 used
the instance powers of top-power-ir (``top_ir_grid.rst``).
