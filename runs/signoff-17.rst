signoff-17: release run of release 1.5
======================================

``make signoff`` in the working checkout of e6ec529, with the release 1.5 build folder that ``make gds-1.5`` had
written from the same committed patches (r15-1, final.def 7710d92faa23, final.v 60a730f308f2). Synthesis ran again,
since two lines of the RTL patch had been wrapped after the layout started, and gave the same netlist, so every
layout stage was kept. Sign-off command 1.6d, OpenROAD 26Q2, the tools of tools/README.rst. The sign-off took
71 minutes and the project's checks about 20 more, with CI running beside it::

   PASS  slack        84 of 84 items passed, 626 s
   PASS  gatesim      24 of 24 items passed, 1496 s
   PASS  rtl          7 of 7 items passed, 4255 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS cabac_dec_release_1_5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold bench_bins_per_cycle 1.540 (at least 1.5), bench_init_cycles 88 (at most 239),
bench_pair_start_max 5 (at most 6) and bench_bist_cycles 5,354 (at most 19,999). The gate-level runs of the bench,
whose workload run now holds the sixteen I_NxN slices, took 1,496 s against 1,346 s in signoff-15.

The project's checks all passed on the routed netlist (gates-17, power-19, eqcheck-19): scan shift through 16 chains
of 486 and 487 flops with 110 lockup latches, four-state reset, the BIST run (5,137 cycles, busy seen clear after 12
polls), the idle ratio (9.3%) and both workloads, SRAM read-data loads (37.3 fF worst, at ``u_init_ram2``
A_DOUT[14]), the clock tree report, the neighbor record, the equivalence of the placed netlist with the RTL, and scan
shift and BIST with the routed delays at slow and fast.

=================  =========  ==========  =========  =========
check              corner     func, bist  shift      capture
=================  =========  ==========  =========  =========
setup              slow       +0.017      +16.067    +16.067
setup              typical    +2.011      +19.481    +19.481
setup              fast       +2.642      +21.422    +21.422
hold               slow       +0.364      +0.364     +0.364
hold               fast       +0.120      +0.120     +0.120
=================  =========  ==========  =========  =========

==========================================  ==================  ==================
figure                                      r14-2 (signoff-15)  r15-1 (signoff-17)
==========================================  ==================  ==================
setup at slow, ``func``                     +0.267 ns           +0.017 ns
cells at synthesis                          81,173              82,187
cells in the routed layout                  100,430             113,140
cell area                                   1,384,278 um2       1,495,336 um2
utilization, routed                         52.5%               55.1%
IR drop at sign-off's power                 0.30% at 96.3 mW    0.31% at 96.9 mW
decode workload power                       32.57 mW            36.51 mW
bins per cycle (bench figure)               1.529               1.540 (new slices)
mutants, all and control                    27/30, 16/20        27/30, 16/20
==========================================  ==================  ==================

The flow's final report read +0.02 ns as well. The worst path runs from the element lookahead register
(``u_bin_seq.u_elem.look_q``) through about 50 cells to the command's context states (``state_q``), the element
loop that limited release 1.3, with 2.22 ns of clock insertion at its capture register. Before repair the clock
tree stage saw one endpoint at -0.69 ns and added 65,000 um2 of cells, where r14-2's added 4,000 um2; global
routing left -0.28 ns, and the ECO rounds took it to +0.02 ns. The cause of the larger repair was not analysed.

Not done: the run was not repeated on a clean clone.
