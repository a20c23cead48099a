Sign-off of the frozen RTL's layout
===================================

The fourth layout (final-3) is the frozen RTL of 0551b20 through the flow of e2720c7 (ports and scan ports buffered,
three ECO rounds with buffers, the marker step), 34 minutes from synthesis to GDS. The whole sign-off ran on a copy
of it (run full-3, commit c0d1763) with ``--record``. After it the flow changed twice: scan stitching keeps its port
buffers from the repairs (2188bb3), and the marker step also reroutes the nets around a marker (aa16e7f). The sixth
layout (final-4) is what the committed flow builds; slack, electrical and DRC were run on it (run part-6). The
static IR drop was judged again on the fourth layout with the power window on the March C- run (run ir-4).

::

    full-3  FAIL  slack        setup/func/slow_1p08V_125C: -0.081933 ns, u_bin_seq.u_elem.e_q[79] to state_q[5];
                               43 of 17032 endpoints miss, by 1.464 ns in all (bist the same)
                               hold/shift/fast_1p32V_m40C: -0.012016 ns, scan_in[15] to
                               u_ring_node.u_write_fifo.entries[10][18]/SCD; 3 endpoints (capture the same)
            FAIL  electrical   port_buffers: 6 ports meet logic with no buffer: scan_in[0], [13], [15], [3], [4] ...
            FAIL  drc          rule/M2.b: 3 at (152.64, 636.94), (152.64, 826.34), (152.64, 1062.38)
            PASS  gatesim, coverage, mutants, crossings, equiv, lvs, ir, power, clocks, sdc, constrained, exceptions
    part-6  FAIL  slack        setup/func/slow_1p08V_125C: -0.16411 ns, u_bin_seq.u_elem.state_q[1] to below_q[46];
                               186 of 17032 endpoints miss, by 13.05 ns in all (bist the same); hold met everywhere
            FAIL  electrical   slew: 31 SRAM mask pins over, worst u_ctx_store.u_ctx_ram1.u_macro/A_BM[63]
                               0.6036 ns (at most 0.5952); port_buffers passes
            FAIL  drc          rule/M2.b: 1 at (152.64, 826.34); hold slack +0.065 ns
    ir-4    PASS  ir           0.43% (5.1 mV) at 124.2 mW, the March C- window of test=bist

==========================================  ==============  ==============  ==============
Figure                                      full-1          full-3          part-6
==========================================  ==============  ==============  ==============
Layout                                      first           fourth          sixth
Setup at slow, func and bist                -1.27 ns        -0.082 ns       -0.164 ns
Endpoints missing setup                     649             43              186
Hold, worst mode and corner                 +0.029 ns       -0.012 ns       met
Ports without a buffer                      58              6               0
Metal2 markers (M2.b)                       3               3               1
==========================================  ==============  ==============  ==============

The setup misses are all on the two-bin loop's element side, from the element, lookahead and context-state
registers of ``seq_elem`` into its context-state and level registers. The ECO's rounds of hold repair, sizing and
buffering on the extraction scaled to the corners' RC take each layout to within a few tenths of a nanosecond, but
where they end moves with the placement: -0.13 ns and -0.24 ns in the flow's own reading of the fourth and sixth
layouts. The hold misses of full-3 came from scan ports whose buffers setup repair had removed; with the buffers kept
(2188bb3) hold is met in every mode at both corners. The SRAM mask pins (``A_BM``, ``A_BIST_BM``), tied high
through tie cells, come in 9 ps over the macro's slew limit on the sixth layout, as on the first; the ECO's design
repair cleared them on the fourth but not here.

With the March C- window the power check reads 124.2 mW against 31.8 mW over the whole run, and the drop is 0.43%,
well under the 1.6% that the specification allows at this load.

Run full-3 ended with SIGNOFF FAIL after 124 minutes: 25 checks passed, and routing, drc, slack and electrical
failed. Its figures are recorded in runs/signoff.csv (utilization 53.3%, clock skew 0.31 ns, port skew 0.18 ns).

Not run on the sixth layout: the routing, LVS, IR, gate-level and function checks of the whole sign-off. The
routing check of full-3 took 36 minutes and found the same three Metal2 markers as the deck.
