Clock trees on the second full netlist
======================================

The RTL of the morning synthesized to 69,578 cells (7,255 registers), with the clock missed by 3.93 ns at
synthesis. The floorplan now fixes the clock mux ``u_clk_mux_core`` and the six region gates in one row
above the ``clk`` pin, and placement, the trees and their repair followed at the slow and fast corners.
Wires are estimated from the placement.

Trees
-----

The tree builder made one tree below the mux (the always-on registers and the six gates), one below each
region gate, one for ``ring_clk`` and one for ``tck``, with at most 8 loads on a clock net: 1,080 buffers
on ``clk``, 156 on ``ring_clk`` and 46 on ``tck``, 11 levels at most. From the project's clock report
after repair (latency from the port, late arrival, ns):

==========  =========  ======  =======  =======  =======
Tree        Registers  Corner  Gate     Mean     Skew
==========  =========  ======  =======  =======  =======
clk_root    541        slow    \-       1.797    0.120
core        2,661      slow    0.367    1.795    0.088
nbr         1,214      slow    0.367    1.822    0.087
ctx         272        slow    0.675    1.806    0.096
init        410        slow    0.675    1.817    0.127
bsbuf       344        slow    0.529    1.821    0.067
fifo        616        slow    0.367    1.791    0.118
clk, all    6,058      slow    \-       1.804    0.133
clk, all    6,058      fast    \-       0.771    0.080
ring_clk    1,030      slow    \-       1.328    0.066
tck         169        slow    \-       1.865    0.071
==========  =========  ======  =======  =======  =======

The gates sit 0.37 to 0.68 ns down the ``clk`` tree, so every region's tree spans about 1.1 to 1.4 ns
from its gate to the registers across the die.

Timing
------

==================  ============  ================  ==============
Figure              Placement     Tree, unrepaired  Tree, repaired
==================  ============  ================  ==============
WNS, slow           -3.54 ns      -3.66 ns          -1.92 ns
TNS, slow           -3,665.82 ns  -3,864.45 ns      -1,440.84 ns
Worst hold          -0.61 ns      -0.60 ns          0.10 ns
Instances           83,607        \-                86,760
Utilization         70.8%         \-                72.0%
==================  ============  ================  ==============

Setup repair resized 41,159 cells and exchanged buffers (6,763 out, 7,484 in), and stopped because the
rest was out of reach. The worst path is still the decode loop,
``u_bin_seq.u_elem.cmd_q[30]`` to ``u_bin_seq.queue_q[211]``, which needs a period of about 9.4 ns.
Hold repair added 566 buffers. The worst hold ends before repair were the SRAM data inputs, such as
``u_nbr_store.u_nbr_ram_top_hi.u_macro/A_DIN[12]`` at -0.60 ns, which the 0.1 ns margin covers.

The recovery check of the decode-side reset fails::

    u_decode_rst_sync.held$_DFF_PN0_/CLK -> u_arith_engine.range_q[7]$_DFFE_PN1P_/RESET_B
    8.99 arrival, 8.68 required, -0.31 slack (VIOLATED)

The reset leaves the synchronizer's bypass mux for 1,464 registers through 7 to 21 buffers in series,
most of them single drive strength with 7 or 8 loads each, where a fanout-8 tree needs four levels. The
synthesized netlist has no buffer on this net. The placement stage's design repair built it as chains 11
to 27 deep, and setup repair here shortened them. It is a fault of the flow, not the RTL, and is open:
the reset net needs a balanced buffer tree before the clock trees are built.

Not checked: the shift, capture and bist modes after the tree, and slack on routed wires.
