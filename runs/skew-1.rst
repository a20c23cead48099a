Setup closure on the sixth layout
=================================

The sixth layout (final-4, the flow of aa16e7f) missed setup at the slow corner by 0.164 ns on 186 endpoints
in ``func`` and ``bist`` (run part-6), all in the element sequencer ``u_bin_seq.u_elem``. Its ECO had stopped at
-0.24 ns on the scaled extraction, with sizing alone in its last rounds::

    RSZ-9933 Room was not short (1425055 um^2 free, 100.6 % of the cells): further steps gained less than they
    cost (rows marked x).

The same sign-off run also failed 31 SRAM mask pins on slew, up to 9 ps over the macro's 0.595 ns limit, and left
one Metal2 spacing marker at the turned bitstream buffer. We looked for the cause of each, tried one fix for each
cause that we found, and kept two.

Where the worst path runs
-------------------------

The worst path (``state_q[1]`` to ``below_q[46]``, 6.58 ns of data) has 55 gates, and the cell locations show that
it crosses the core twice: from ``state_q`` at x = 1,017 um west to x = 450 um, and then through five
``sg13g2_inv_16`` east to ``below_q`` at x = 2,331 um, 2.4 mm of wire in all. The element sequencer's registers sit
between x = 830 and x = 2,331 um. The flow's decode-loop region was meant to hold these cells together, but its bar
of 0.75 ns on ideal wires selected none: the loop's worst slack on ideal wires is now 1.30 ns, and the placement
logs of the sixth layout and of every layout since the frozen RTL read ``loop cluster: 0 of`` about 51,000
candidates.

A timing read of the sign-off's own netlist and extraction (OpenROAD, the run's effective SDC, 5% derates; it
gives the same 186 endpoints and -0.164 ns) lists for every failing register the worst slack of the paths that it
launches. For 145 of the 186 it is over 0.25 ns more than the register misses by, mostly the level registers
``below_q``. The other 41 (``state_q``, ``look_q``, ``sig_map_q``, ``ready_q``) also launch failing paths, so they
form a loop that only faster logic can close.

The mask pins hang on repair's buffers: ``rebuffer104`` (``sg13g2_inv_1``) drives 16 mask pins along a context
bank's edge from one tie cell, and repair reports ``RSZ-9473 The fanout limit ... is still not met at 2 driver(s),
such as rebuffer104/Y`` at every stage.

Tries
-----

=============  ====================================================  ===========================================
Run            Change                                                Result
=============  ====================================================  ===========================================
eco-6          ECO with the area price of speed raised from 1.2 to   repair still only sized; -0.244 ns at
               20 (the router's option that RSZ-9933 names)          scaled RC, as before; stopped
placemargin-1  macro ties at placement, setup repair aiming 0.3 ns   +0.19 ns placed, +0.16 after the tree,
               past the clock at placement and after the tree        -0.66 ns at the first extraction against
                                                                     -0.36; stopped
synth-2        synthesis at high effort                              78,395 cells against 83,625, 2.2% less
                                                                     area; with the margin above -1.00 ns at
                                                                     the first extraction; stopped
cluster-10     decode-loop region filled again: the 3,936 cells      -0.34 ns placed, 1,601 tracks over the
               within 0.2 ns of the loop's worst slack               held-back capacity, -1.67 ns at the first
                                                                     extraction; stopped
cluster-11     the same on the netlist of synth-2 (3,265 cells)      -1.87 ns at the first extraction; stopped
markers-1      the marker's Metal2 blocked 0.3 um round it while     three pins left open
               its nets are routed again
markers-2      the marker's nets routed again with wires off the     marker unchanged
               tracks, or with vias held inside the pins
skew-2         ECO: a tie cell for each constant macro pin, and      sign-off -0.157 ns on 49 endpoints (3.01 ns
               useful skew where the launched paths have room        in all); slew met; shift and capture hold
                                                                     -0.113 ns at one chain's first register
skew-4         skew-2 with a register taking the part of its need    sign-off -0.159 ns on 42 endpoints (2.06 ns
               that its outputs can spare, and chain heads left out  in all); hold and slew met
skew-5         skew-4 with the router's high effort setting          the first round repaired exactly as skew-4
=============  ====================================================  ===========================================

Every layout try differs from the sixth in its placement, and the first extraction moved by 0.3 ns and more
between them. None of them came out better, so the ECO changes are made on the sixth layout's routed database,
which the committed flow still builds up to the ECO.

What was kept
-------------

The ECO gives each constant macro input its own tie cell in front of the pin (1,297 pins) and removes the buffers
and inverters that drove them. The slew check then passes in every mode and corner (skew-2).

Before the sizing of each round, the ECO delays the clock of every register that misses setup while the paths
that it launches have room, through ``sg13g2_buf_2`` cells ahead of its clock pin. It counts 0.08 ns a buffer;
sign-off read 0.10 to 0.12 ns on the buffers of final-5 (full-4). In skew-2 the first round
delayed 283 registers through 874 buffers, which took the scaled extraction from 423 to 139 failing endpoints
before sizing (TNS -65.9 to -17.6 ns). The worst slack did not move, because it lies in the loop of the 41
registers. The skew added hold repair: 695 buffers in the first round against 633 without it. It also put one
chain's first register (``map_last_q[32]``, scan input straight from ``scan_in[4]``) 0.11 ns short of hold in shift
and capture, since the ECO repairs hold in the functional mode, so skew-4 leaves chain heads alone. Skew-4 also
lets a register whose outputs have less room than it needs take what they can spare beyond 0.05 ns. Its first round
delayed 267 registers through 749 buffers, and the later rounds 7 and 2 more.

The committed flow (67a80b0) rebuilt the same ECO from the sixth layout's routed database: ``make gds`` wrote an
eco.def and a final.def with the same SHA-256 as the copy of skew-4 (run final-5), so the sign-off of that copy
(full-4) is the sign-off of what the flow builds.

============================  ============  ============  ============
Figure (sign-off, slow)       part-6        skew-2        skew-4
============================  ============  ============  ============
Setup WNS, func and bist      -0.164 ns     -0.157 ns     -0.159 ns
Failing endpoints             186           49            42
Setup TNS                     -13.05 ns     -3.01 ns      -2.06 ns
Worst hold, all modes         +0.000        -0.113 ns     +0.068 ns
Slew, every mode              31 pins fail  pass          pass
Router markers after ECO      1             1             1
============================  ============  ============  ============

Still open
----------

- The loop of ``state_q``, ``look_q``, ``sig_map_q`` and ``ready_q`` in the element sequencer, about 0.15 ns short
  at sign-off. Neither sizing, buffering, skew, a higher synthesis effort, a placement margin nor a region closed
  it. Its paths run 1.3 mm between the element registers (x = 2,078 um) and the state registers (x = 830 um).
- The Metal2 marker between ``A_DOUT[35]`` and ``A_BM[35]`` of the turned bitstream buffer, 0.25 um apart, which the
  router's marker step, a blockage and two pin access settings left in place.

- The skew step takes any cell that misses setup and has one clock pin, so a clock gate or latch that missed would
  get a later clock too. On final-5 all 276 cells behind skew buffers are scan flops (``sg13g2_sdfrbpq_1`` and
  ``_2``), read from its netlist, but the script does not hold to that.
- The ECO repairs hold in the functional mode only, so a skewed register's chain link is judged in shift mode by
  sign-off alone (+0.068 ns worst on full-4).

Not run on these tries: routing, LVS, IR and the gate-level checks, which the whole sign-off of the layout that
the committed flow builds covers.
