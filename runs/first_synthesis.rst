First synthesis and the engine count
====================================

Run: ``make synth-frc_slice`` and ``make synth-peel_frc`` on commit c16a9a1 (slice RTL of commit
7a75560), slow corner of the approved view, RVT, LVT and SLVT, registers kept. The ENGINES = 1 trial
overrides the package in a copy under the build folder.

=========================  =========  ======  ==========================  =============================
Level                      Cells      Flops   Cell and macro area (um2)   Estimate at 1.11 ns
=========================  =========  ======  ==========================  =============================
``frc_slice``, ENGINES 2   32,155     6,757   12,483                      met
``frc_slice``, ENGINES 1   26,597     5,512   11,756                      met
``peel_frc`` (own logic)   35,542     11,325  --                          scan feed-through only, -8 ps
=========================  =========  ======  ==========================  =============================

ENGINES = 1 comes nearest the planned 26,000 cells of a slice, but a slice then takes a quad every
four cycles and the block one quad a cycle, half the required two and below the 1,980 quads per
1,000 cycles that the limits ask of the workload. We keep ENGINES = 2 and restate the slice at about
32,000 cells. The second engine costs 5,600 cells and 1,245 flops.

The top is over its planned 14,000 cells: the export pool holds 3 x 2 x 1,073 flops (three entries a
link, so that slices sharing a phase still take two quads a cycle), the 6:1 selects to four slices
are about 17,000 cells, and the per-side L2 registers add 1,040 flops. The top's 11,325 flops need 30
scan chains of at most 400, so the package now has 30 top chains.

Not checked here: the estimate is synthesis's own, with ideal clocks and no wires.
