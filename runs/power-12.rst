Leaf clock gates of release 1.2, measured at global route and after routing
=============================================================================

Levers 1 and 2 of power-11 went in as one RTL change, release_1_2/clock_gates.patch: 51 ``clk_gate`` wrappers on
about 3,790 register bits, the working set's 16 per-entry gates on ``entry_state`` among them. The locked bench
passes on the patched copy with its figures unchanged (1.671 bins a cycle, 88 cycles of initialization, pair start
6, BIST 5,354 cycles). Levers 3 and 4 (repair that buffers less, sizing down) were not tried, because the first two
reached the target with room.

Method
------

The levers were judged at global route with ``make power`` on a netlist written from grt.odb, with the wires
estimated from the same stage's DEF, typical corner, and the same windows and scripts as power-10. To compare like
with like, release 1.0's frozen flow was run to global route on the same machine (its final.def later came out byte
for byte that of final-7), and measured the same way. The routed figures are ``make power`` on final.v with its own
extraction, as power-10 measured release 1.1. ``make power-breakdown`` splits each window by part.

At global route
---------------

======================  ====================  =====================  ======
figure                  release 1.1 flow, mW  release 1.2 (rel12-1)  change
======================  ====================  =====================  ======
workload, all           46.077                29.233                 -36.6%
register power          19.234                9.014
of which flop CLK pins  18.045                7.731
clock tree cells        13.518                7.478
combinational           13.035                12.452
macros                  0.289                 0.289
idle, standard cells    4.001 (8.7%)          2.389 (8.3%)
BIST window             101.370               84.735
======================  ====================  =====================  ======

=====================================  ===================  ===============
lever                                  estimate (power-11)  measured at GRT
=====================================  ===================  ===============
1. leaf gates on the register groups   10 to 14 mW          13.0 mW
2. per-entry gates on ``entry_state``  about 3.5 mW         3.8 mW
both                                   13.5 to 17.5 mW      16.8 mW
=====================================  ===================  ===============

Lever 2 is the working set's states with their share of the core tree in release 1.1 (2.649 mW of registers and
1.80 mW of the tree, by their 896 of 3,082 flops) against the same registers and their 16 gate trees in release
1.2 (0.324 and 0.348 mW). Lever 1 is the rest of the saving. The gates open in at most 27% of the cycles: the FIFO's
write word in 27%, the working-set entries in 8% to 17% each, the record queue entries in 7%, and the neighbor
records, motion vector lists and BIST sequencer almost never.

After routing
-------------

==========================  ========================  ======================  ======================
part                        release 1.1 (power-10)    rel12-1, mW             rel12-6, mW (power-13)
==========================  ========================  ======================  ======================
workload, all               51.427                    34.427                  35.514
clock tree cells            18.017                    11.730                  11.263
flop CLK pins               18.045                    7.731                   7.731
registers, other            1.216                     1.291                   1.339
logic and repair            13.859                    13.386                  14.892
macros                      0.289                     0.289                   0.289
idle, standard cells        4.680 (9.1%)              2.935 (8.6%)            3.005 (8.5%)
BIST window                 106.340                   89.327                  88.639
==========================  ========================  ======================  ======================

Release 1.2 is the layout rel12-6, at 35.51 mW, 30.9% below release 1.1 and 8.2 mW inside the target of 43.7 mW.
rel12-1 is the first layout, which missed setup, and the runs between them are in runs/rel12.rst. The higher layout
effort that closed timing costs about 1.5 mW in logic and repair against rel12-1. The trees by region, routed:

==============  ===============================  ===============================
tree            release 1.1: buffers, flops, mW  rel12-6: buffers, flops, mW
==============  ===============================  ===============================
``u_cg_core``   473, 3082, 17.26                 491, 1123, 8.22
``u_cg_nbr``    215, 1214, 7.12                  94, 277, 2.09
``u_cg_fifo``   102, 615, 3.37                   40, 165, 1.03
``u_cg_bsbuf``  63, 349, 2.13                    67, 253, 1.79
``u_cg_ctx``    50, 272, 1.63                    66, 272, 1.72
always-on       112, 509, 3.28                   58, 207, 1.55
51 RTL gates    none                             804, 3678, 1.27
``ring_clk``    174, 1035, 1.01                  218, 1035, 1.07
==============  ===============================  ===============================

The mW columns add the tree cells and the flops' clock pins; the core tree's buffers include the ECO's 191 skew
buffers (0.65 mW). Cells that the layout added, routed, release 1.1 against rel12-6: leaf buffers 1,433 (12.06 mW)
and 1,780 (6.43 mW), upper tree buffers 362 (5.85 mW) and 518 (3.97 mW), repair ``rebuffer`` 21,123 (5.47 mW) and
19,336 (5.88 mW), ``remap`` 14,245 (2.52 mW) and 20,568 (3.81 mW), hold buffers 1,895 and 2,349 (0.03 and 0.02 mW),
lockup latches 39 and 112.

What it costs
-------------

- Each gate is a tree of its own for the scan chains, so the chains cross trees at 112 points instead of 39, each
  with a lockup latch.
- The tree builder balances the branches behind the gates against the rest, so insertion on ``clk`` at slow went
  from 1.99 ns to 2.37 ns on average after the tree (release 1.0's flow against rel12-1 on the same machine). This
  and a slower synthesis of the element loop cost setup (run rel12).
- The idle ratio is 8.5% against 9.1%, since the slice report and the BIST controller, which run when the decode
  side idles, are gated too. It stays inside 15%.
- The new layout's high effort rebuilt more logic (20,568 ``remap`` cells against 11,616 in rel12-1), about 1.5 mW
  more in logic and repair.
