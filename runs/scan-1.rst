Clock gate test enables and dead tie buffers
============================================

The scan shift of the placed netlist read unknown over all of chain 0. The 33 clock gates that synthesis infers
(``clockgate$_1`` to ``clockgate$_33``, in ``u_mbist`` and ``u_ctx_init``) take a tie-low net on ``SCE``. The
timing-driven first placement buffers that net, so the stitching, which looked for a ``sg13g2_tielo`` as the direct
driver, left ``SCE`` at 0. Their branches then run only while the functional enable is 1, and those enables are
flops of the chains (``u_mbist.bist_ren`` and others, without reset, so unknown at scan entry). The tree order puts
every gated branch at the start of the flop order, so all of them landed on chain 0.

scan-0 traces the constant back through buffers and inverters and connects the gates to ``scan_en``. scan-1 also
removes the buffers under each tie cell that reach no load after the stitching: the first placement had grown the
scan tie-low net, which holds ``SCD`` and ``SCE`` of every swapped flop until the stitching, into 2,717 buffers.

=========================  ==============  ==============
Figure                     scan-0          scan-1
=========================  ==============  ==============
Instances                  108,064         105,332
Design area                2,255,509 um2   2,234,981 um2
Placed WNS                 -0.53 ns        -0.49 ns
Placed TNS                 -10.70 ns       -21.91 ns
Hold WNS                   -0.58 ns        -0.57 ns
Scan shift                 pass            pass
=========================  ==============  ==============

Both runs give 16 chains of 480 and 481 flops with 41 lockup latches, no mismatch and no unknown bit. The four-state
reset and memory BIST checks also pass on scan-1.
