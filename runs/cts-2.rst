Balanced reset trees
====================

Run cts-1 missed recovery on the decode-side reset by 0.31 ns. The net from the synchronizer's bypass mux
``u_decode_rst_sync.u_bypass`` reaches 1,464 registers. The synthesized netlist has no buffer on it, and
the timing-driven placement built its buffers as chains, 11 to 27 deep, of mostly single-strength
buffers with 7 or 8 loads each. A design repair of the net alone, after taking the chains out, gave 8 to
23 levels again.

Fix
---

The clock tree stage now starts by taking the buffers off the output net of every reset synchronizer
(``*rst_sync.u_bypass``) and building each net as a balanced tree with the tree builder, fanout 8, the
clock buffers and no wide wires. The clock trees follow as before. This run used the same placed
database as cts-1.

=======================================  ==================  ================
Reset net driver                         Loads               Levels
=======================================  ==================  ================
``u_decode_rst_sync.u_bypass``           1,464               7
``u_ring_rst_sync.u_bypass``             296                 4
``u_trst_sync.u_bypass``                 165                 5
``u_core_rst_sync.u_bypass``             30                  4
=======================================  ==================  ================

Setup repair later rebuffers part of the decode-side tree, which ends with 4 to 23 levels, but the
recovery check keeps its slack.

Results
-------

==================  ==============  ==============
Figure              cts-1           cts-2
==================  ==============  ==============
WNS, slow           -1.92 ns        -1.73 ns
TNS, slow           -1,440.84 ns    -1,607.30 ns
Worst hold          0.10 ns         0.10 ns
Worst recovery      -0.31 ns        0.76 ns
Instances           86,760          86,554
Hold buffers        566             588
==================  ==============  ==============

The worst recovery end is now ``u_bin_seq.u_elem.sig_map_q[7]/RESET_B``. The clock trees came out close
to those of cts-1 (from the project's clock report, slow corner):

==========  =========  =========  =========
Tree        Insertion  Skew       Gate
==========  =========  =========  =========
clk_root    1.877      0.101      \-
core        1.879      0.091      0.484
nbr         1.867      0.092      0.484
ctx         1.873      0.127      0.758
init        1.880      0.118      0.758
bsbuf       1.884      0.070      0.484
fifo        1.862      0.114      0.339
clk, all    1.874      0.147      \-
ring_clk    1.100      0.035      \-
tck         2.185      0.049      \-
==========  =========  =========  =========

The worst setup path is the decode loop, ``u_bin_seq.u_elem.cmd_q[34]`` to ``u_bs_buffer.window[32]``,
which needs a period of about 9.25 ns. ``scan_en`` has the same kind of chains (up to 44 levels), but it is
held constant in every mode and the tester changes it at 20 MHz, so it was left as it is.

Not checked: the other three modes, and recovery on routed wires.
