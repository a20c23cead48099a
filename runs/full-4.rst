Sign-off of the layout that the committed flow builds
=====================================================

The fifth final (final-5) is the frozen RTL of 0551b20 through the flow of 67a80b0: the sixth layout's placement,
trees and routes, and the ECO with a tie cell for each constant macro pin and useful skew (run skew-1). ``make gds``
rebuilt the ECO, the final stage and the GDS in 24 minutes from the stages before it, bit for bit the same as the
copy of run skew-4 on which the whole sign-off ran with ``--record`` (run full-4, 96 minutes). The project's own
checks ran on final-5 beside it (runs gates-5 and power-7).

::

    full-4  OPEN  slack        setup/func/slow_1p08V_125C: -0.15904 ns, u_bin_seq.u_elem.e_q[46] to state_q[17];
                               42 of 17032 endpoints miss, by 2.057 ns in all (bist the same)
            OPEN  drc          rule/M2.b: 1 at (152.64, 826.34)
            OPEN  routing      rules/Metal_Spacing/Metal2: 1, _000114_ and macro_tie_net_12 at 152.640 826.340 um
            PASS  lock, design, size, placement, bench, structure, antenna, grid, coverage, crossings, equiv, macros,
                  parasitics, electrical, corners, gatesim, exceptions, constrained, clocks, sdc, mutants, power, ir,
                  lvs, rtl, goals
    SIGNOFF OPEN cabac_dec (not signed off): 26 passed; open: routing, drc, slack

Every item that fails stands in signoff/pending, so the verdict is OPEN, not PASS.

==========================================  ==============  ==============  ==============
Figure                                      full-3          part-6          full-4
==========================================  ==============  ==============  ==============
Layout                                      fourth          sixth           sixth, new ECO
Setup at slow, func and bist                -0.082 ns       -0.164 ns       -0.159 ns
Endpoints missing setup                     43              186             42
Setup TNS                                   -1.46 ns        -13.05 ns       -2.06 ns
Hold, worst mode and corner                 -0.012 ns       +0.065 ns       +0.068 ns
Slew, capacitance and fanout                6 port buffers  31 mask pins    pass
Metal2 markers (M2.b)                       3               1               1
Utilization after fill                      53.3%           not run         53.5%
Static IR drop                              0.43% (ir-4)    not run         0.43% at 126.7 mW
Clock skew, all ``clk`` registers           0.31 ns         not run         0.62 ns
Port skew                                   0.18 ns         not run         0.46 ns
==========================================  ==============  ==============  ==============

The setup miss is the loop of the element sequencer's state, lookahead and map registers that run skew-1 describes.
On the same placement and routes, the ECO with useful skew left 42 failing endpoints where the ECO before it
left 186, but the loop's own registers launch failing paths as well, so they cannot take a later clock. The clock
skew figure (0.62 ns) and the port skew figure (0.46 ns) are both higher than on the fourth layout (0.31 and
0.18 ns, full-3); part-6 did not measure them on the sixth layout before the new ECO, so how much of the rise the
deliberate skew causes is not known. The checks on them pass. The skew buffers of final-5 (761 of them) add 0.10 to
0.12 ns each at slow, more than the 0.08 ns that the ECO counts.

The power run reads 126.7 mW in the March C- window of ``test=bist`` (61.4 mW of it in the macros), and the static
drop is 0.43% (5.1 mV), under the 1.6% that the specification allows at that load. The project's power script on
final-5 at the typical corner gives 108.7 mW for the BIST window, 53.1 mW for the decode workload and an idle ratio
of 9.0% (power-7). The gate-level runs on final-5 pass: scan shift through the 16 chains, the four-state reset run,
and the BIST of all 13 macros in 5,137 cycles with no enable-rule breach (gates-5).

The mutant check still lists the survivors of the testbench section, and the 23 figures of the run are in
runs/signoff.csv.
