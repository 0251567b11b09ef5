Hand-off set
============

Run handoff-2 is ``make handoff`` (commit 286c9bc) on the layouts of record, slice-signoff-3's
slice and top-final-4, after their sign-off runs slice-signoff-3 and top-signoff-3. It wrote each
level's set into ``build/frc_slice/handoff`` and ``build/peel_frc_pd/handoff`` with its
``SHA256SUMS``: GDS (the top merged with the slices and the kit's cells), abstract, Liberty of SS,
TT and FF (each written in a session of its own corner, from the SDC without the input driving
cell), netlist, SPEF per corner, the committed SDC and one per mode, the final database, the
approved-view set-up script, the top's chain order, and the reports below. The views themselves
are not committed. The excerpts here are those that ``make handoff-excerpts`` writes under
``build/handoff_reports/excerpts``.

Timing
------

One open-tool session per level, mode and corner on the flow's SPEF, with only that corner's
libraries loaded (``scripts/handoff_timing.tcl``); slack in ps, slew and capacitance as violator
counts:

::

    level     mode  corner setup_wns  setup_tns failed  hold_wns   hold_tns failed   slew    cap max_fanout
    frc_slice func  SS          64.6        0.0      0      27.4        0.0      0      0      0         64
    frc_slice func  TT         176.5        0.0      0      16.7        0.0      0      0      0         64
    frc_slice func  FF         233.8        0.0      0       8.2        0.0      0      0      0         64
    frc_slice shift SS        7329.2        0.0      0      27.4        0.0      0      0      0         64
    frc_slice shift TT        7532.8        0.0      0      16.7        0.0      0      0      0         64
    frc_slice shift FF        7648.3        0.0      0       8.2        0.0      0      0      0         64
    peel_frc  func  SS          29.8        0.0      0      14.8        0.0      0      0      0         64
    peel_frc  func  TT         168.6        0.0      0      12.5        0.0      0      0      0         64
    peel_frc  func  FF         236.8        0.0      0       5.2        0.0      0      0      0         64
    peel_frc  shift SS        6957.4        0.0      0      13.5        0.0      0      0      0         64
    peel_frc  shift TT        7285.1        0.0      0       9.9        0.0      0      0      0         64
    peel_frc  shift FF        7472.8        0.0      0       7.7        0.0      0      0      0         64

The sign-off command's own extraction binds: it reads the top's setup at SS 10.6 ps lower
(+19.2 ps, on ``exp1_data[339]``) and the slice's 16.6 ps higher (+81.2 ps), and the top's hold at
FF +4.8 ps (top-signoff-3, slice-signoff-3). The top's worst setup path in the hand-off report:

::

    Startpoint: l2_rsp_data[93] (input port clocked by core_clk)
    Endpoint: u_l2_link.u_response_east.rx_data[93]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                          711.4  711.4   clock network delay (propagated)
                          610.0 1321.4 ^ input external delay
         1   38.8  166.0   89.8 1411.2 ^ l2_rsp_data[93] (in)
         2   10.5  170.5   96.1 1507.3 ^ input3214/Y (HB1xp67_ASAP7_75t_SL)
         1    0.5   30.5  119.4 1626.7 ^ hold39094/Y (HB3xp67_ASAP7_75t_R)
                    30.5    0.0 1626.7 ^ u_l2_link.u_response_east.rx_data[93]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                1626.7   data arrival time
    
                                1656.5   data required time

IR drop
-------

``scripts/handoff_ir.py`` reads analyses that have run on the present layout and runs none. The
top's own check used the instance powers of run top-power-ir (the power check of top-signoff-3 run
alone on the same layout); the sign-off rows are top-signoff-3's, which stand in ``tb/pending`` as
misses of the tool (``top_ir_grid.rst``):

::

    IR DROP, peel_frc
    layout build/peel_frc_pd/final.def (sha256 b975649072ea5fb8)
    drop against 0.7 V on VDD and 0 V on VSS; worst pins of each rail below
    
    source         rail drop_pct  drop_mV  limit result  worst pin
    own check      VDD     0.816     5.71   1.75 pass    load_slew24996 (236.1420, 281.6100)
    own check      VSS     1.064     7.45   1.75 pass    load_slew25060 (249.9930, 281.3400)
    sign-off       VDD     3.925    27.50   1.75 fail    u_slice1 (291.408, 353.16)
    sign-off       VSS     3.073    21.50   1.75 fail    u_slice2 (93.96, 74.525)

::

    IR DROP, frc_slice
    layout build/frc_slice/final.def (sha256 b3471056edcfa498)
    drop against 0.7 V on VDD and 0 V on VSS; worst pins of each rail below
    
    source         rail drop_pct  drop_mV  limit result  worst pin
    sign-off       VDD     0.397     2.78   0.75 pass    clkbuf_leaf_47_clk (140.454, 135.27)
    sign-off       VSS     0.619     4.33   0.75 pass    clkbuf_10_9__f_clk (140.454, 135.54)
    top feeds      VDD     0.518     3.63   0.75 pass    clkbuf_leaf_47_clk (140.454, 135.27)
    top feeds      VSS     0.653     4.57   0.75 pass    clkbuf_10_9__f_clk (140.454, 135.54)

The slice's "top feeds" rows are ``make slice-feeds`` (run slice-signoff-ir-feeds-3), the slice fed
only where top-final-4's M8 straps cross its pins.
