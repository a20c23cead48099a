signoff-15: release run of release 1.4
======================================

``make signoff`` on a clean clone of bd05aaf, with an empty build folder, on a machine that ran other work beside
it. Sign-off command 1.6d, OpenROAD 26Q2, the tools of tools/README.rst. The flow wrote r14-2 (final.def
937d1d70f192, final.v 5a0e8c7f3e67), the sign-off and the project's checks followed, 102 minutes in all::

   PASS  slack        84 of 84 items passed, 525 s
   PASS  rtl          7 of 7 items passed, 3445 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS cabac_dec_release_1_4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the specification's three bench figures: bench_init_cycles 88 (at most 239),
bench_pair_start_max 5 (at most 6) and bench_bist_cycles 5,354 (at most 19,999). The electrical check held the six
256x32 macros' read-data pins to their own 0.064 pF; the waiver covers only the seven 256x64 and 64x64 macros.

The project's checks all passed on the routed netlist: scan shift through 16 chains of 486 and 487 flops with 117
lockup latches, four-state reset, the BIST run (5,137 cycles), the idle ratio (9.5%) and both workloads (power-18),
SRAM read-data loads (45.2 fF worst, at ``u_init_ram1`` A_DOUT[18]), the clock tree report, the neighbor record,
the equivalence of the placed netlist with the RTL (eqcheck-18), and scan shift and BIST with the routed delays at
slow and fast.

=================  =========  ==========  =========  =========
check              corner     func, bist  shift      capture
=================  =========  ==========  =========  =========
setup              slow       +0.267      +15.035    +15.035
setup              typical    +2.010      +18.776    +18.776
setup              fast       +2.573      +20.903    +20.903
hold               slow       +0.363      +0.363     +0.363
hold               fast       +0.119      +0.119     +0.119
=================  =========  ==========  =========  =========

==========================================  ==================  ==================
figure                                      r13-8 (signoff-14)  r14-2 (signoff-15)
==========================================  ==================  ==================
setup at slow, ``func``                     +0.080 ns           +0.267 ns
cells at synthesis                          79,927              81,173
cells placed                                107,087             100,430
cell area                                   1,436,274 um2       1,384,278 um2
wire length                                 7,755,469 um        7,399,834 um
IR drop at sign-off's power                 0.25% at 96.2 mW    0.30% at 96.3 mW
decode workload power                       33.79 mW            32.57 mW
bins per cycle (bench figure)               1.671               1.529 (new slices)
mutants, all and control                    29/30, 16/20        27/30, 16/20
==========================================  ==================  ==================

The flow's own final report read +0.27 ns as well. The first layout of the same RTL (r14-1, working tree, before the
chain stitching change) read +0.15 ns; the two differ in their chain order and so in placement.
