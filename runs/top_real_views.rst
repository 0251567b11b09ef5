Top placement on the routed slice's views
=========================================

Run: ``make place-peel_frc groute-peel_frc`` on commit 04fb5cc with the constraints of the next
commit, 4 threads, slow corner, with the abstract and Liberty written from slice run r9.

The die follows the slice: 385.56 x 389.88 um with the 102.6 um spine. At placement every group
meets (worst +84.4 ps on the L2 outputs) after the test-control budget change; before it, the scan
enable and test mode trees to the four slices missed by up to 357 ps in the flow's functional view,
where they are left free so that they get a buffer tree:

::

    u_slice1/scan_en (frc_slice)          473.79  830.44 -356.65 (VIOLATED)
    u_slice0/test_mode (frc_slice)        595.77  801.22 -205.45 (VIOLATED)

Both are static in functional mode (sign-off holds them by case analysis), so they now get 100 ps of
the cycle and their tree the rest.

At global route the worst path is -1.2 ps (pool to ``u_slice1`` ``q_``, one endpoint) and the
overflow after the router's rounds is 10,571 tracks, against 3,192 with the stand-in abstract whose
``q_`` pins stood at the channel end; the real slice puts each pixel's pins under its own bank.
Centre-line crossings: 4,306 (pool to ``q_`` 2,215, L2 648, ``rx_`` 501, depth 514).

Not checked: detailed routing, the clock tree, hold and the other corners.
