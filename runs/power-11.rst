Where the decode workload's power goes, and the plan for release 1.2
====================================================================

Release 1.1 draws 51.43 mW in the intra residual window (power-10: ``make power`` on the eco-mbs-4 netlist with its
own extraction, typical corner). Release 1.2 must come to 43.7 mW or less by the same measurement. This record
splits the 51.43 mW by part with ``make power-breakdown`` on the same netlist, extraction and activity, and sets out
the levers with their estimates before any of them was tried.

Method
------

``make power-breakdown POWER_BUILD=build/slice_mbs/power NETLIST=build/slice_mbs/results/final.v
SPEF=build/slice_mbs/results/final.spef`` reports every instance in the workload and both idle windows with the
activity that ``make power`` left, and tables it by unit, clock tree, register group, added cell kind and macro. The
instances add up to each window's power report (51.427 mW workload, 4.680 mW idle). Synthesis flattened the
combinational cells to top-level names, so "top logic" gives each such cell to the nearest named cell that it feeds,
which is an estimate. The flops' clock-pin share is the median internal energy per clock pulse of flops whose output
never moved in the window (21.7 fJ), times each flop's pulses.

Where it goes
-------------

Seventy percent of the workload's power is clock: 18.02 mW in the tree cells and 18.05 mW in the flops' clock pins.
The five region gates of the decode side are open in 99.98% to 100% of the window's cycles, because the decode
core works in nearly every cycle, and behind them most registers hold their value.

=======================  ======  =======  ============  ========  ========
unit                     seq mW  comb mW  top logic mW  clock mW  total mW
=======================  ======  =======  ============  ========  ========
clock trees (top level)   0.000    0.000         0.000    17.966    17.966
u_bin_seq                 5.649    0.000         6.717     0.000    12.367
u_ctx_store               4.536    0.000         2.351     0.000     6.933
u_nbr_store               3.509    0.000         0.005     0.000     3.722
u_arith_engine            0.118    0.000         3.452     0.000     3.570
u_bs_buffer               1.817    0.000         1.096     0.000     2.947
u_se_fifo                 1.857    0.000         0.091     0.000     1.949
u_ring_node               1.029    0.000         0.003     0.000     1.032
u_mbist                   0.600    0.000         0.001     0.000     0.601
other units               0.146    0.131         0.012     0.051     0.340
all                      19.261    0.131        13.728    18.017    51.427
=======================  ======  =======  ============  ========  ========

The macros draw 0.289 mW of the total (their column is left out above). By tree, in the workload:

====================  =====  =======  ======  =====  ==========  =======  ===========
tree                  gates  buffers  levels  flops  pulse rate  tree mW  flop CLK mW
====================  =====  =======  ======  =====  ==========  =======  ===========
u_cg_core                 1      473       9   3082       1.000    8.376        8.881
u_cg_nbr                  1      215       8   1214       1.000    3.626        3.498
u_cg_fifo                 1      102       6    615       1.000    1.599        1.772
u_cg_bsbuf                1       63       7    349       1.000    1.124        1.006
u_cg_ctx                  1       50       5    272       1.000    0.841        0.784
always-on branch          0      112      10    509       1.000    1.811        1.467
ring_clk                  1      174       5   1035       0.188    0.451        0.561
tck                       0       50      18    168       0.150    0.139        0.073
u_cg_init                 1       90       6    346       0.003    0.006        0.003
leaf gates               31      127       2    142       0.000    0.015        0.000
====================  =====  =======  ======  =====  ==========  =======  ===========

Registers by unit: bits, bits with a load enable (DFFE), the share of cycles in which their clock pulses, and the
share of clocked cycles in which an output bit changes.

=================  ====  =========  ============  ===========  ========  ==========
unit               bits  DFFE bits  clock enable  data change  power mW  CLK pin mW
=================  ====  =========  ============  ===========  ========  ==========
u_bin_seq          1820       1762         1.000       0.0220     5.649       5.244
u_ctx_store        1513       1177         1.000       0.0071     4.536       4.360
u_nbr_store        1214        955         1.000       0.0000     3.509       3.498
u_se_fifo           615        528         1.000       0.0136     1.857       1.772
u_bs_buffer         482        240         1.000       0.0923     1.817       1.389
u_ring_node        1193       1065         0.297       0.0000     1.029       1.021
u_mbist             241        216         0.863       0.0000     0.600       0.600
u_arith_engine       21         18         1.000       0.2992     0.118       0.061
u_tap_ctrl          166        158         0.150       0.0000     0.073       0.072
=================  ====  =========  ============  ===========  ========  ==========

The largest groups, each with a load enable and a clock that pulses in every cycle:

==========================================  ====  ===========  ==========
register                                    bits  data change  CLK pin mW
==========================================  ====  ===========  ==========
u_ctx_store.entry_state                      896       0.0027       2.582
u_bin_seq.mvd_x_q and mvd_y_q                384       0.0000       1.106
u_bin_seq.queue_q                            260       0.0158       0.749
u_se_fifo.ram_last                           256       0.0000       0.738
u_nbr_store.din_top_q and din_bottom_q       254       0.0000       0.732
u_nbr_store.left_top_q and left_bottom_q     250       0.0000       0.720
u_nbr_store.above_top_q and above_bottom_q   250       0.0000       0.720
u_bin_seq.u_elem.look_q                      162       0.0488       0.467
u_bs_buffer.skid_data                        128       0.0056       0.369
u_nbr_store.right_top_q                      124       0.0000       0.357
u_ring_node.u_slice_report.held              124       0.0000       0.357
u_ctx_store.newer                            120       0.0129       0.346
u_mbist.first_fail_addr                      104       0.0000       0.300
u_ctx_store.entry_tag                         96       0.0006       0.277
==========================================  ====  ===========  ==========

Cells that the layout added, in the workload: the tree's 1,433 leaf buffers 12.06 mW and 362 upper buffers
5.85 mW, 21,123 ``rebuffer`` and 14,245 ``remap`` cells of timing repair 5.47 and 2.52 mW against 5.63 mW for the
56,372 synthesized cells, 1,895 hold buffers 0.03 mW, 39 lockup latches 0.02 mW. The idle windows draw 4.68 mW of
standard-cell power, 9.1% of the workload's, of which the trees outside the region gates (``ring_clk``, the
always-on branch, ``tck``) hold 2.44 mW, ``u_ring_node`` 1.03 mW and ``u_mbist`` 0.60 mW.

Synthesis inferred leaf gates for 142 bits only (SEQ-011 of the release 1.1 synthesis: 31 gates, 142 bits, 989
bits with a late enable). Naming the neighbor store's and the FIFO's registers for gating gave "no enable can be
taken" for the whole design, and neither a longer period, gates held shut in reset, nor the decode reset without
its BIST term changed the count. The same neighbor store synthesized alone got 194 gates for 956 bits. The decode
side's gates are therefore written in the RTL.

Plan
----

Each lever with its estimate, written before it was tried, largest first:

1. Leaf clock gates in the RTL on the register groups above whose clock pulses with nothing to load: the neighbor
   store's records, the syntax sequencer's motion vector, reference and record queue registers, the FIFO's and the
   bitstream buffer's data registers, the working set's tags and age matrix, the BIST controller's run state and
   the slice report. Their clock pins draw about 9.1 mW. Gated, we expect about 8.6 mW of that to go, and about
   as many leaf buffers below the gates to stop (1.56 uW a flop, about 5.5 mW), less some 0.5 mW for the gates
   themselves: 10 to 14 mW in all. Risks: the gate enables must settle half a nanosecond before the flops' clock,
   so no enable reads the engine's result; each gate is a tree of its own for the scan chains, so lockup latches
   and hold buffers on the shift paths grow; insertion in ``shift``, ``capture`` and ``bist`` grows by one gate.
   The idle ratio should fall a little, since the BIST controller and the slice report are gated too.
2. Gates per working-set entry on ``u_ctx_store.entry_state`` (2.58 mW of clock pins, about 3.5 mW with its
   leaf buffers), only if an enable can be made from the registered descriptor without the engine's result. It is
   on the decode loop's cluster, the first risk of the specification.
3. Repair that does not over-buffer: the 21,123 ``rebuffer`` cells draw about as much as the whole synthesized
   logic. Not tried unless levers 1 and 2 fall short, because it changes the decode loop's closure.
4. Sizing down where slack allows, on the same grounds.

The clock tree itself is not changed by a setting: once the gates are in, the region trees lose most of their sinks
below the new gates and their upper levels shrink with them.
