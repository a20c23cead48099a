Sign-off of the release 1.1 ECO (signoff-eco-1 to signoff-eco-3)
=================================================================

The ECO layout has its own configuration, signoff/cabac_dec_slice_mbs.toml. It includes the locked limits, names the
patched copy's design file and netlist, and freezes ports, pins, pin order, outline, placement and clock tree against
the release's DEF. The base layers are not kept, because the release has no spare cells and the patch takes free
sites. The goals hold ``cells_moved`` at 0, ``cells_added`` at 130 and ``nets_rerouted`` at 420, set from the patch
size before the layout ran (eco-mbs-4).

Runs
----

signoff-eco-1 judged eco-mbs-3 and was stopped once the electrical check had failed. One copy of a register output
that the patch had chosen, ``rebuffer75747/X``, drove 9 loads against the library's 8, in every mode and corner::

    FAIL  electrical   25 of 37 items passed, 890 s
            fail fanout/bist/slow_1p08V_125C: 1 pins over; worst rebuffer75747/X 9 (at most 8)

The layout step now removes the old logic before it connects the new, and takes a copy only if the patch's loads keep
it within the limit (eco-mbs-4). The [frozen] table lists the 70 removed cells by name.

signoff-eco-2 judged eco-mbs-4 with ``make fix-signoff``. Every check that reported passed, the [frozen] check with
its 70 listed removals. The sign-off process was then killed by the machine's out-of-memory handler, after drc and
before routing, rtl, goals and record reported, because a second whole sign-off (the clean checkout's release 1.0
run) ran beside it. The project's checks of ``make fix-signoff`` ran after it and passed.

::

    PASS  frozen       7 of 7 items passed, 1342 s
            note: placement: frozen.except allows 70 changes
    PASS  slack        84 of 84 items passed, 785 s
    PASS  electrical   37 of 37 items passed, 760 s
    PASS  lvs          12 of 12 items passed, 2751 s
    PASS  drc          3 of 3 items passed, 3413 s
    Killed

signoff-eco-3 is the ECO part of the release run, ``make signoff`` on a clean clone (runs/runs.csv, row full-7, gives how the clone was built). Its layout is eco-mbs-4 made again from the clone, byte for byte the same DEF. The sign-off passed whole, 30 checks, in 101 minutes, and the project's checks of ``make fix-signoff`` passed after it.

::

    PASS  frozen       7 of 7 items passed, 1206 s
            note: placement: frozen.except allows 70 changes
    PASS  rtl          7 of 7 items passed, 5956 s
            note: not a full proof: 66 of 26220 compare points rest on 20000 random cycles (u_bin_seq.pic_size_q[10], ...)
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS cabac_dec_slice_mbs: 30 passed; not applicable: rebuilt, levels, faults, record

Its [frozen] figures are ``cells_added`` 95 (bound 130), ``cells_removed`` 70, ``cells_resized`` 0, ``cells_moved``
0 (bound 0) and ``nets_rerouted`` 219 (bound 420). The patch file's 109 cells became 95 because repair at placement
removed 11 buffers and added 5 and rebuilt 7 small cones. The rtl check leaves the same 66 of 26,220 compare points
on random cycles as the release's (``u_bin_seq.pic_size_q`` and others). Mutants: 27 of 30 and 16 of 20, with the
survivors 1, 13, 20, 90, 91, 95 and 105.

Before and after
----------------

Sign-off's figures of eco-mbs-4 (signoff-eco-3, equal to signoff-eco-2 wherever both report) against those of
final-7 (full-6), and the project's checks:

==========================================  ======================  ======================
Figure                                      release 1.0 (final-7)   release 1.1 (eco-mbs-4)
==========================================  ======================  ======================
Setup at slow, func and bist                +0.065 ns               +0.069 ns
Setup at typical and fast                   +2.15, +2.74 ns         +2.15, +2.74 ns
Setup, shift and capture                    +19.06 ns               +19.05 ns
Hold, worst (shift and capture at fast)     +0.062 ns               +0.062 ns
Hold, func and bist at fast                 +0.108 ns               +0.108 ns
Logic, clock and repair cells in final.v    107,148                 107,173
Total wire length (router)                  7,880,976 um            7,888,642 um
clk insertion and skew at slow              1.872 to 2.323, 0.451   1.872 to 2.323, 0.451
Workload and BIST power (power-9, -10)      51.423, 106.330 mW      51.427, 106.340 mW
Idle ratio                                  9.1%                    9.1%
Static drop VDD and VSS at 124 mW           0.47%, 0.34%            0.47%, 0.34%
SRAM read-data load, worst                  29.67 fF                29.67 fF
BIST, start to acknowledge                  5,137 cycles            5,137 cycles
==========================================  ======================  ======================

The ECO's patch paths have +0.82 ns at slow by the layout tool's timing, so the worst paths of the design are the
release's own decode loop paths, which read about 4 ps better at sign-off than in full-6.

With the routed delays of eco-mbs-4 (gates-11), the scan shift through all 16 chains and the full BIST run pass at
slow and at fast, with 5,138 and 5,137 cycles from start to acknowledge, as on release 1.0 (gates-9, gates-10).

Not run on the ECO layout: the four-state check with delays, and a flat timing of the hand-off models at chip level.
