Top sign-off run time
=====================

The whole sign-off run of the top (top-signoff-2, commit 9ceb840, ``-j 8``) took 4 hours 17
minutes, against 78 minutes for the slice at ``-j 4``. This record reads the command's own logs of
that run to see where the time goes. Each job of the command leaves a ``.log.cmd`` file when it starts and
its ``.log`` when it ends, so the file times give every job's start and end; the command's summary
gives each check's end.

What dominates
--------------

The two constraint audits are the longest jobs by far, and each runs on one thread:

============================  ========  ========  ===========
Job (build/signoff/peel_frc)  Start     End       Minutes
============================  ========  ========  ===========
timing/func/SS/audit           06:26     07:49     82
timing/shift/SS/audit          07:51     08:44     52
timing/shift/FF/sta            05:52     06:01     8
ir/VSS, ir/VDD                 06:08     06:24     7 each
timing/\*/sta (other four)     04:53     06:08     5 to 7 each
power/power                    05:25     05:30     5
drc/window\*                   05:39     07:01     2 to 3 each
routing/tile\*                 05:30     08:56     1 to 3 each
============================  ========  ========  ===========

The jobs that read the flat top (the timing sessions, the IR solver and the audits) ran one after
another, never two at once, although eight jobs were allowed: from 04:53 to 08:56 each started
within two minutes of the previous one's end. The command holds them back, and the run's length
is then their sum. The routing check's strip passes on tiles 17 and 21 each took one to three
minutes but started only between those jobs (tile17-3 at 07:49, tile17-4 at 08:44), which is why
that check reported after 15,402 seconds. More cores do not shorten this chain; the command's memory use and its scheduling rule were not
measured beyond these logs.

Each audit session reads the flat top (the top with its four slices) and searches the timing paths
from each of the top's 4,558 ports in turn, twice (maximum and minimum delay), and between each
pair of clocks (``audit.tcl`` and ``audit.tsv`` in the run folder, 94,906 rows for functional mode).
The functional audit spends 82 minutes on this, about one second a port. The shift-mode audit has
the same ports and fewer paths. The time follows the number of ports and the size of the flat
netlist, not the constraints' form. The SDC sets each interface's budget once for a whole bus, and
the command's expanded copy (``effective.sdc``) holds 6,704 input delays and 2,416 output delays,
which it reads in seconds. The only warning of the audit (STA-1010, no common period between
``core_clk`` at 1,110 ps and ``apb_clk`` at 10,000 ps, 1,000 times) concerns the two clocks' crossings, which the SDC bounds
with a maximum delay of one core period and no hold check. So the SDC was not restructured: no form that
constrains the same paths would change the number of searches.

What changed
------------

``make signoff`` no longer waits for the slice's sign-off before the top's layout. The top's
sign-off reads only the slice's views and GDS, so under ``make -j 2 signoff`` the slice's run
(``SLICE_SIGNOFF_JOBS``, 4 jobs) goes beside the top's layout and sign-off, and the top's run takes
the remaining cores (``TOP_SIGNOFF_JOBS``, the machine's cores less the slice's share, 11 here).
Both runs record their figures (``SIGNOFF_FLAGS = --record``).

The top's grid has 8 x 16 cuts in each M8-to-M9 via array instead of 17 x 35, which takes about
920,000 V8 cuts out of the layout that the routing check and DRC read (1,195,950 V8 shapes in the
routing check's log of top-signoff-2).

On the layout of record top-final-4 the whole run top-signoff-3 took 2 hours 11 minutes at
``-j 11``: the same one-after-another chain, with the functional audit at 44 minutes and the shift
audit at 29 on the smaller netlist (``top_signoff.rst``).
