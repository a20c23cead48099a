Sign-off of the layout with the loop region
===========================================

Run final-6 is ``make gds`` of the flow of 9065100 on the RTL of 314a7de: the bitstream buffer unturned in the
north-west corner, the decode loop placed in a region by unit, the scan enable tree, and the ECO whose useful skew
takes flip-flops only (run record region-12). The whole sign-off ran on it with ``--record`` from a clone of
02bd370, with the layout folder of the build (run full-5, 91 minutes). The project's own checks ran beside it (runs
gates-6 and power-8, and ``make sram-load``).

::

    full-5  FAIL  slack        pending/setup/func/slow_1p08V_125C: nothing fails under the pending row (bist the same)
            FAIL  drc          pending/rule/M2.b: nothing fails under the pending row
            FAIL  routing      pending/rules/Metal_Spacing/Metal2: nothing fails under the pending row
            PASS  design, size, placement, bench, structure, antenna, grid, coverage, equiv, crossings, macros,
                  parasitics, electrical, corners, gatesim, mutants, clocks, constrained, exceptions, sdc, power, ir,
                  lvs, rtl, goals
    SIGNOFF FAIL cabac_dec (not signed off): 25 passed; failed: routing, drc, slack

The three checks fail only because signoff/pending still held the rows of full-4, which nothing matches on this
layout. Setup at slow is met by 0.063 ns and no Metal2 marker is left, so the rows were removed (4eede70), and the
release run judges the layout without them.

================================  ==================  ==================
Figure                            full-4 (final-5)    full-5 (final-6)
================================  ==================  ==================
Setup at slow, func and bist      -0.159 ns (42)      +0.063 ns
Setup at typical and fast         +2.13, +2.77 ns     +2.15, +2.74 ns
Hold, worst mode and corner       +0.068 ns           +0.052 ns (shift and capture at fast)
Slew, capacitance and fanout      pass                pass
Metal2 markers (M2.b)             1                   0
Static IR drop                    0.43% at 126.7 mW   VDD 0.47%, VSS 0.34% at 124.4 mW
Clock arrival spread, ``clk``     0.58 ns             0.43 ns
Cells at synthesis                83,612              83,306
Cell area after fill              1.428 mm2           1.426 mm2
Utilization, cells and macros     53.5%               53.4%
Wire length                       not read            7.88 m
================================  ==================  ==================

The clock arrival spread is the difference between the latest and the earliest ``clk`` sink in sign-off's own
timing facts at slow, counted the same way on both layouts.

The bench read 1.671 bins a cycle, 88 cycles of initialization and at most 6 cycles from pair start to first bin,
as before. The mutant check passed with the same survivors as before (1, 12, 13, 20, 90, 91, 95 and 105). The
gate-level runs of the project on final-6 pass: scan shift through 16 chains of 482 and 483 flops with 39 lockup
latches, the four-state reset run, and the BIST of all 13 macros in 5,137 cycles (gates-6). ``make power`` reads an
idle ratio of 9.1%, 51.4 mW for the decode workload and 106.4 mW for BIST at the typical corner (power-8), and the
SRAM read-data loads are 29.7 fF at most against 64 fF.

Not run on final-6: the three-mode ECO of 9e7d37f, which the release run builds.
