Scan shift with routed delays
=============================

The scan shift ran on the routed netlist of final-6 (``build/flow/results/final.v``) with the SDF of each corner,
written from ``final.def`` with ``final_slow.spef`` or ``final_fast.spef``. The SPEF annotation left no driver
without parasitics (``Found 0 unannotated drivers`` at both corners). The slow run passes and the fast run fails.

The simulator's own SDF annotation did not finish. After 6 minutes it had read 6% of the slow SDF (1.35 MB of 22 MB,
with conditional paths, timing checks and wire delays already taken out), because it searches the flat scope once
per SDF cell. The wire delays alone went at about 45 ms each, 257,651 of them. Two runs stopped on the SDF itself:
an empty delay block for the top cell ended the parse, and a copy with the conditional paths and timing checks
crashed. The runs below therefore carry the SDF in the netlist, with one delayed assignment per cell output.

All 106,144 cell outputs of the SDF were found in the netlist at both corners:

::

    sdf final_slow.sdf (slow): 105517 cells with 232080 paths to 106144 outputs, 106144 outputs delayed in the
    netlist, dropped 174195 conditional paths, 143368 timing checks and 257651 wire delays

The first run of the bench stopped at ``scan_mode is 0 after SCAN_MODE update``. With delays ``scan_mode`` rises at
1,427 ns, 2 ns after the ``tck`` edge at 1,425 ns, and the bench looks 1 ns after that edge. The delay runs look
after 10 ns.

==========================  =================  ===============================
Figure                      slow               fast
==========================  =================  ===============================
Chains, flops               16, 482 and 483    16, 482 and 483
Measured lengths            as traced          as traced
Mismatches per chain        0                  310 to 341
Unknown bits                0                  0
``scan_mode`` drops         0 of 1,932         0 of 1,932
Wall time                   227 s in all       96 s in all
Result                      pass               fail
==========================  =================  ===============================

The fast run reads the zeros and the first 381 ones of every chain correctly, then loses ones from about shift 1,344
on every chain:

::

    MISMATCH chain 14 cycle 1344: 0 for bit 863 of ones, expected 1
    MISMATCH chain 5 cycle 1354: 0 for bit 872 of ones, expected 1

The cause is not found. A probe showed no change on the six reset bypass muxes after scan entry, no change on
``RESET_B`` or ``SCE`` of three flops of chain 14 (first, middle and last), and as many clock edges on those three
flops as on ``tck``. The fast run's delays are the smallest arc of each output and leave out the wires, so this may
be an artifact of the simulation as well as a hold fault. The next step is to follow one chain flop by flop at the
first wrong shift and compare with sign-off's hold report of the shift mode at fast.

Not run with delays: the BIST run (its bench binds monitors into the macro models and counts in package variables,
which this simulator takes neither of) and the four-state check. Not checked at either corner: wire delays and
timing checks. ``make gate-delays`` was not run as a whole. Its two steps were run by hand in a folder outside the
checkout.

Cause of the fast failure
-------------------------

A probe of chain 14 printed its 482 flops at every ``tck`` edge from shift 1,250 on. Two links broke the shift: at
``wr_gray[4]`` to ``wr_bin[1]`` and ``entries[13][1]`` to ``entries[15][1]`` of the ring write FIFO, a falling bit
passed two flops in one edge, and the zeros so gained ate the ones behind them. The delayed netlist gave every
flip-flop's Q a fall delay of 0.0000 ns::

    (IOPATH CLK Q (0.1605::0.1605) (0.1606::0.1606))
    (IOPATH RESET_B Q () (0.0000::0.0000))
    assign #(0.1605, 0.0000) \u_ring_node.u_write_fifo.wr_gray[4] = sdf_delay_105289;

The SDF writer gives the reset arc no delay, and the fast run took the smallest arc of each output, so every falling
Q left at once. Sign-off gives both links +0.19 ns of hold in ``shift`` at fast (full-5 and full-6). The reset arcs
are now left out of the delays, since the resets stand still while the chains shift; with that the fast run of
final-6 passes on all 16 chains with no mismatch (153.6 s of simulation). The runs on the release layout are in
gates-9.

``make gate-delays`` on the release layout (final-7) with that change passes at both corners, with no mismatch and no
unknown bit on any chain and ``scan_mode`` held in all 1,932 shift cycles: 165.5 s of simulation at slow and 118.9 s
at fast (gates-9). The BIST run and the four-state check still have no delay run, and wire delays are not simulated.
