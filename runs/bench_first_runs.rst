First testbench runs
====================

Runs: ``signoff run signoff/peel_frc.toml --only lock,design,bench`` on commits 245592e and f3c7c4f.

On 245592e every run failed. The workload measured 1,383 quads per 1,000 cycles on the crossed
pattern, quads were lost behind a miss (directed, tile 45 quad 0 taken at cycle 323 and never
written), EVICT packets missed whole quads, and colors differed by one bit from the expected ones.
The four-state simulator ran the same testbench and RTL with none of these faults.

The cause was the testbench's export driver as the sign-off simulator compiles it: the copies of the
link state to ``exp*_valid`` and the quad ports were moved ahead of the ``step()`` call that updates
that state, so every quad reached the port a cycle after the testbench had counted it as taken. The
generated code shows the move; a 30-line case reproduces it and passes once ``step()`` returns its
values through output arguments. The RTL was not changed.

The reset checks also disagreed with the design: ready ports and ``l2_link_up`` are flops cleared by
the synchronized reset, so they fall from the cycle after R3, not R2, and the link comes up after
D260. The AND gate that the first interface assumed was the worst path (-52 ps). The interface now
states the design's timing edge by edge.

On f3c7c4f the workload measured 2,000 quads per 1,000 cycles on both patterns, and each run failed
only on the old reset statements.

On e4a233d, with the reset checks following the interface and the APB case waiting for an empty pool
before it disables a slice, all eight runs pass at the top level in 13.5 s of run time:

=====================  ======  ==========================================
Run                    Result  Figure
=====================  ======  ==========================================
test=workload          PASS    2,000 quads per 1,000 cycles, both patterns
test=random seed=1     PASS    1,600 quads, 83 tiles checked in L2
test=random seed=2     PASS
test=l2stress          PASS
test=directed          PASS
test=core_reset        PASS
test=apb               PASS
test=flush             PASS
=====================  ======  ==========================================

The mutant check's first run, with no mutant switched on, failed on seven of the eight runs on the
design as the mutant flow elaborates it: stored tiles read back as cleared, so refills were answered
with the clear color. Swapping modules of the elaborated design into the RTL one at a time found the
tile state. Its mark write-back, a part-select at a variable offset, was printed by the elaboration
as a select with a negative offset on a 4-bit constant, and the simulator cut that index to 2 bits
and read offset 0 for all 16 fields (1,813 mismatches in 4,000 random lookups). The elaboration's own
evaluation is correct, so the fault lies between the two open tools. The tile state now writes the
field through a decode (commit 04fb5cc), and the mutant check then ran in 15.5 minutes: 25 of 30
caught over all modules (83.3%, the bar is 85%), 18 of 20 in control logic (90%, the bar is 70%). Two new checks (link up with both
export ports ready, and the wait for an empty pool) have not yet been seen to fail on a bad input.

Surviving mutants
-----------------

Tests added for the top's survivors (commit after 04fb5cc): a spill-timing case (a fully covered
expanded pixel on engine 0 must not push engine 1's spill work into another cycle), each slice
disabled in turn, a reserve case whose least recently used owner holds a single spill row, and a
floor of three request beats in four cycles for the workload's final flush. The top's mutant check
then caught 29 of 30 over all modules and 19 of 20 in control logic (CI trial of 2026-12-20, 13 min
17 s for the whole CI run). The two survivors change nothing that the specification defines: a PREADY
condition reachable only through an illegal two-cycle APB setup phase, and a stuck spill chip enable
that adds reads whose data nothing uses. The slice's check, which mutates all four copies through
the same testbench, first caught 25 of 30 over all modules; two directed cases (the least recently
used victim when slot 0 is the oldest and slot 4 the next, and the spill owner to evict when the only
single-row owner sits in slot 6) raised it to 28 of 30, with 19 of 20 in control logic (commit
afd2bb0).
