Release run: make signoff from a clean clone
============================================

``make signoff`` ran on a fresh clone of commit 4eede70 with an empty build folder, at the flow's fixed thread counts
(6, and 8 for routing and the ECO). It built the layout from synthesis to GDS (run final-7, 17 minutes), ran the
whole sign-off with ``--record`` (run full-6), and then the project's own checks on the final netlist (gates-8,
power-9, the SRAM load check and the clock tree report). The whole run took 104 minutes and ended with exit 0.

::

    full-6  PASS  design, size, placement, structure, bench, antenna, grid, coverage, equiv, crossings, macros,
                  parasitics, electrical, slack, corners, gatesim, constrained, clocks, exceptions, sdc, mutants,
                  power, ir, lvs, drc, routing, rtl, goals
            N/A   lock (the clone has no lock folder beside it), frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_dec: 28 passed

The lock check compares the limits with the locked copy beside the checkout, which a clone elsewhere does not have.
Run in the working checkout on the same commit, it passes (2 of 2 items).

Final-7 is final-6 up to detailed routing, stage for stage: the same RTL, netlist, placement, trees and routes. Its ECO
(9e7d37f) times ``shift`` and ``capture`` beside ``func``, which found 252 hold misses in its first round where
final-6's found 126 and raised the worst hold in those modes from +0.052 to +0.062 ns.

================================  ==================  ==================  ==================
Figure                            full-4 (final-5)    full-5 (final-6)    full-6 (final-7)
================================  ==================  ==================  ==================
Verdict                           OPEN, 26 pass       25 pass, 3 stale    PASS, 28 pass
                                                      pending rows
Setup at slow, func and bist      -0.159 ns (42)      +0.063 ns           +0.065 ns
Setup at typical and fast         +2.13, +2.77 ns     +2.15, +2.74 ns     +2.15, +2.74 ns
Hold, worst mode and corner       +0.068 ns           +0.052 ns           +0.062 ns
Metal2 markers (M2.b)             1                   0                   0
Static IR drop, VDD and VSS       0.43% (worst rail)  0.47%, 0.34%        0.47%, 0.34%
Power of the IR window            126.7 mW            124.4 mW            124.4 mW
Cell area after fill              1.428 mm2           1.426 mm2           1.430 mm2
Utilization, cells and macros     53.5%               53.4%               53.6%
================================  ==================  ==================  ==================

The project's checks in the same run:

::

    scan_shift: 7715 scan flops in 16 chains, lengths 482 to 483, 39 lockup latches; PASS
    four_state: PASS
    gate_bist: done 1, 5137 clk cycles from start to acknowledge (limit 20000), 0 enable rule breaches; PASS
    power: idle ratio 9.1% (limit 15%); workload 51.423 mW; bist 106.330 mW (61.374 in the macros), heavier; PASS
    sram load: 640 read-data nets, worst 29.67 fF at u_ctx_init.u_init_ram2.u_macro/A_DOUT[13] (limit 64 fF); PASS
    neighbor record: 11635488 mvd ctxIdxInc cases match; PASS

The clock tree report of final-7 at slow: ``clk`` 1.872 to 2.323 ns of insertion and 0.451 ns of skew over its seven
trees, ``ring_clk`` 1.215 to 1.265 ns and 0.050 ns, ``tck`` 2.385 to 2.434 ns and 0.049 ns. The static drop at 1.25
times the heavier workload, scaled from the drop at its own power since static drop follows the current, is 0.59% on
VDD and 0.43% on VSS against 2%.

The bench read 1.671 bins a cycle, 88 cycles of initialization and 6 cycles of pair start, on the RTL and on the
routed netlist (the gatesim check runs the bench on both). Coverage is 99.49% of lines and 98.86% of branches.
Mutants: 26 of 30 caught, and 16 of 20 in control logic; the survivors are 1, 12, 13, 20, 90, 91, 95 and 105.

Not part of this run: the hand-off views (handoff-5, on the same build), the scan shift with routed delays (gates-7,
on final-6) and the BIST run with delays, which has not run.
