Top hold cells
==============

The layout of record top-final-3 (commit 9ceb840) carried 17,113 hold cells (HB1xp67 to HB4xp67
and buffers named ``hold*``), against 11,325 flops: 5,822 from the clock-tree stage, 2,684 from the
route stage's setup repair, 6,585 from the functional ECO round and 2,022 from the shift round.
Each cell new in a stage was traced to the worst hold path through it, and the path's endpoint
classed by name and pin (trial runs in ``build/trial_hold``, each stage timed on its own
extraction).

Breakdown
---------

=====================================================  =====  =====  ========  =========  ======
Endpoint class                                         CTS    route  ECO func  ECO shift  total
=====================================================  =====  =====  ========  =========  ======
Top shift paths, register to register (SI pins)        5,324  38     4,163     1,190      10,715
Input ports, 0 ps least input delay                    235    2,561  1,868     569        5,233
Depth stages, SI pins                                  190    5      221       19         435
Other top register paths, D pins (L2 link)             3      0      283       2          288
APB chain (core and APB crossings in shift mode)       0      0      0         220        220
Slice outputs into the top                             0      71     0         6          77
Depth stages, D pins                                   4      1      45        13         63
Tile-state banks                                       58     0      0         1          59
scan_in ports                                          8      8      5         0          21
Output ports                                           0      0      0         2          2
Pool to slice pins, shift into or out of the slices    0      0      0         0          0
All                                                    5,822  2,684  6,585     2,022      17,113
=====================================================  =====  =====  ========  =========  ======

Causes
------

- Padding. Replaying the functional ECO round's repair gave the same 6,585 cells; it started with
  154 ends under the 6 ps margin and met it after about 840 cells. The rest went on ends that
  already met the margin, because the router's hold repair keeps slack in hand by default. The hold
  repair now stops at the margin (``tools/hooks/hold_repair.tcl``).
- The tile-state banks. Hung on a leaf, each bank's clock came about 270 ps after the registers'
  mean at SS, so every path into a bank needed hold delay. The clock-tree stage now moves each
  bank's clock buffer up its leaf's branch to the tap whose arrival is nearest the mean (702 and 697
  ps against 692 ps), and drives the long wire from there with a BUFx12f.
- The shift round's cost to functional setup. It was not its hold cells: 1,209 of its 2,022 sat on
  SI branches alone, and the rest on D pins, where the shift-mode SDC asks for them. Its design
  repair put a delay cell (HB1xp67) on the input ``l2_rsp_data[285]`` as a slew buffer, which took
  42 ps from that input's functional path (the worst at +17.2 ps). The shift round now repairs hold
  alone, without making any cell smaller.
- The input ports. The router times a session with SS and FF loaded, and there the SDC's port
  budgets count from a register chosen across both corners. Sign-off times each corner alone,
  against that corner's mean arrival. At FF, sign-off found the input paths most exposed to setup
  97 to 150 ps inside their hold limit with their hold cells in place, so most of those cells only
  cost setup. A last ECO round now takes them out where sign-off's view allows (below).
- The slices' clock latency is not a source: pool-to-slice and shift paths into and out of the
  slices had no hold cells. The APB chain's 220 cells fail in both directions in shift mode, where
  clk and pclk are the one scan clock without a common tree, so balancing the APB tree would trade
  one direction for the other; with the padding gone, 35 of them remained in trial B.

The ports round
---------------

``flow/peel_frc/port_holds.tcl`` runs in the open timing tool, one session per mode and corner,
on the last ECO round's netlist and extraction, as sign-off does. At SS in functional mode it lists
the input paths with less than 45 ps of setup slack whose hold cells drive that path alone (a cell
whose net also feeds another end stays, since taking it out would move that end's hold too); on
top-final-4 there are 30. The other five sessions give each path's hold slack and each cell's
delay. ``flow/peel_frc/port_holds_pick.tcl`` then takes out, per path, the cells that leave at
least 15 ps of hold slack in every mode and corner and gain the most delay at SS, and the ECO stage
``8_eco_ports`` removes them and routes their nets again. In shift mode the flops' data inputs are
held off by the scan enable, so these paths have no hold check there.

On top-final-4 it took out 37 cells on the 30 paths; the smallest hold slack left on them in the
one-corner views is 35.8 ps (``build/peel_frc_pd/port_holds/pick.rpt``):

    endpoint                                                setup  cells  gain_SS worst hold after, view
    u_l2_link.u_response_east.rx_data[233]$_DFF_P_/D         13.6   1/1      50.5 65.4 hold_func_FF
    u_export_pool.g_entry[2].word_q[77]$_DFF_P_/D            17.4   2/2      98.4 72.7 hold_func_FF
    u_export_pool.g_entry[3].word_q[86]$_DFF_P_/D            43.3   4/4     145.5 35.8 hold_func_FF

The reroutes moved two other inputs' arrivals forward: the same sessions on the ports round's
netlist found two pool ends under 6 ps of hold slack (``port_holds/ends.rpt``, at most -5.5 ps at
FF), and the ends round ``8_eco_ends`` put a hold cell before each. A first form of the ports round,
which took out shared cells too, removed 62 cells on 34 paths and left the ends round more to
repair; it was replaced before top-final-4 was built.

Before the ports round, the open timing tool on sign-off's own extraction of the earlier build of
this layout read -3.5 ps of setup at SS on ``l2_rsp_data[233]`` (3 ends failing, -8.5 ps in all),
against +22.4 ps in the router's view; the hold cells on that path took up to 136 ps at SS.

Layout of record
----------------

The 6,581 hold cells of top-final-4 by the stage that added them, from the stage logs
(the router's hold-repair lines, ``tools/logs/route_repair.rst``, and the ECO rounds' own lines): 1,872 at the clock tree (20 in the tree's APB and
bank branches, 1,852 in its hold repair), 4,429 in the route stage's setup repair, which repairs hold
as it goes (its last pass stopped at the repair's buffer limit with -13.0 ps left on
shift paths of the pool, which the functional ECO round then met), 276 in the functional ECO round,
39 in the shift round, 37 taken out by the ports round and 2 added by the ends round.

By endpoint class, traced in the routed netlist by ``scripts/hold_cells.py`` (each cell followed
through buffers and delay cells to the pins it ends on and back to what drives it; structural, not
timed, so a cell counts once, in the first class that one of its ends matches):

=====================================================  ============  ============
Endpoint class                                         top-final-3   top-final-4
=====================================================  ============  ============
Input ports, 0 ps least input delay (data)             5,233         4,539
Top shift paths, register to register (SI pins)        10,715        1,907
Other top register paths, D pins                       288           67
Before logic gates (traced no further)                 --            30
scan_in ports                                          21            27
Tile-state banks                                       59            11
Depth stages, SI and D pins                            498           0
APB chain                                              220           0
Slice outputs into the top                             77            0
Output ports                                           2             0
Pool to slice pins                                     0             0
All                                                    17,113        6,581
=====================================================  ============  ============

The top-final-3 column is the timed breakdown above (each cell traced to its worst hold path);
the top-final-4 column is the structural one, so the two agree in kind, not in method. Of the
input-port cells, 3,436 sit on the two export links (``exp0_data`` 1,779, ``exp1_data`` 1,657),
877 on ``l2_rsp_data`` and 180 on ``dep_in_data``. Each of those inputs has a least input delay of
0 ps from the registers' mean clock arrival (the locked port budgets), so the short path from the
port to its register must cover the register's hold time, the 8 ps hold uncertainty and the 5%
late derate on the capturing clock path of about 690 ps (about 35 ps): the port budgets require
these cells, and they stay. The shift paths fell from 10,715 to 1,907 with the padding gone.

Before and after
----------------

Trials A and B ran from the placement of top-final-3 with its grid, at 4 threads; top-final-4 is
the new layout of record, with the new grid, the route stage's coupling buffers turned off
(``top_repair_buffers.rst``) and the ports and ends rounds, at 8 threads. Setup at SS and hold at FF
are the router's view of the final stage; the sign-off figures of top-final-4 are in
``top_signoff.rst``.

=========================================  ===============  ===============  ===============  ===============
Run                                        top-final-3      trial A          trial B          top-final-4
=========================================  ===============  ===============  ===============  ===============
Changes                                    --               banks, shift     A + no padding   B + grid,
                                                            round                             coupling off,
                                                                                              ports, ends
Hold cells CTS / route / func / shift      5,822 / 2,684 /  5,107 / 2,762 /  2,184 / 3,531 /  1,872 / 4,429 /
                                           6,585 / 2,022    7,024 / 2,479    226 / 47         276 / 39
Hold cells ports / ends rounds             --               --               --               -37 / +2
Hold cells in all                          17,113           17,372           5,988            6,581
Standard cells (no fill or taps)           94,857           95,560           84,216           63,117
SS setup, final                            +17.2            +25.9            +12.1            +38.6
FF hold, final                             +11.2            +10.7            +6.1             +1.4
Router violations                          0                0                0                0
=========================================  ===============  ===============  ===============  ===============

Not checked: trials A and B were not signed off. Trial B's setup was set in its route stage on
paths that carry the route stage's slew buffers, not hold cells. The router's FF hold of +1.4 ps at
top-final-4 is its two-corner view; the one-corner sessions of the hand-off read +5.2 ps at FF.
