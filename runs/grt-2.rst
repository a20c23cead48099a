Global route with setup repair
==============================

The database of run cts-2 was routed globally with the settings of grt-1. In grt-1 and in a first try of
this run, the worst slack fell from -2.6 to -2.8 ns right after global routing to -3.8 and -4.3 ns after the
design repair, because the repair splits wide nets with single-strength buffers (``fanout43133``, a
``sg13g2_buf_1`` with 7 loads, starts the worst path) and the setup repair that would size them up was
skipped for the far miss. Setup repair on global routes took 32 s here, so it now runs whatever the miss.

==================  ==============  ==============  ==============
Figure              grt-1           grt-2, no       grt-2
                                    setup repair
==================  ==============  ==============  ==============
WNS, slow           -3.73 ns        -4.27 ns        -2.34 ns
TNS, slow           -4,813.80 ns    -5,501.69 ns    -2,544.85 ns
Worst hold          0.09 ns         0.00 ns         0.09 ns
Worst recovery      -0.29 ns        \-              0.65 ns
Antenna diodes      24              11              10
Instances           87,620          \-              88,127
==================  ==============  ==============  ==============

The worst path runs from ``u_bin_seq.u_elem.cmd_q[30]`` to ``u_bs_buffer.window[87]``.

The route still spends the router's reserve where grt-1 did: 3,681 gcell edges carry 6,992 tracks more
than the adjusted capacity, 2,184 of the 2,770 crowded edges vertical, with the most at the east
(x 1,800 to 2,000 um) and west (x 0 to 400 um) ends of the north macro band at y 1,000 to 1,200 um.

Detailed routing was not run, for the reasons of grt-1, which still hold.

Not checked: detailed routing, extracted timing, the other three modes.
