First full placement
====================

The first RTL of the whole block was synthesized flat at the slow corner and taken through the
floorplan, grid, scan insertion and global placement at the planned outline. Timing is at the slow
corner with estimated wires and ideal clocks, after ``repair_design``.

Synthesis
---------

=============================  ===============
Figure                         Value
=============================  ===============
Cells                          73,742
Registers                      7,230
Area, macros included          1,832,348 um2
Worst slack at synthesis       -3.09 ns
Estimated miss with layout     1.82 ns
=============================  ===============

The cell count is 2.4 times the 31,000 of the plan and above the 62,000 ceiling of the specification.
The latest path at synthesis runs from ``u_bin_seq.u_elem.e_q`` to ``u_bin_seq.u_elem.cmd_q``.

Placement
---------

=====================  ================  ================
Figure                 func, slow        bist, slow
=====================  ================  ================
WNS                    -4.63 ns          -4.63 ns
TNS                    -4,458.68 ns      -4,458.68 ns
Worst hold (ideal)     -0.63 ns          -0.63 ns
Utilization            71.5%             71.5%
=====================  ================  ================

The core is 2,069.76 by 1,379.70 um in a die of 2,136.96 by 1,425.06 um. Placement used 87,981 cells
(1,178,945 um2) after scan and repair. The 16 chains hold 450 or 451 flops each with two lockup latches,
and 17 flops of the TAP and the ``trst_n`` synchronizer stay off them. The grid passed
``check_power_grid`` on both rails, and the CI checks found no unmatched constraint, no unconstrained
endpoint, no illegal macro and no unconnected supply in any of the four modes.

The worst path is the decode loop, from the command register of the element sequencer into the
engine's range register, over about 60 cells::

    u_bin_seq.u_elem.cmd_q[29]$_DFFE_PN0P_/CLK  ->  u_arith_engine.range_q[2]$_DFFE_PN1P_/D

The mode cases change nothing on the ``clk`` paths, so ``func`` and ``bist`` read the same.

Decision
--------

The outline stays at the plan's size for now. At this cell area, 53% would need a core of about
3.6 mm2 (about 2,330 by 1,550 um), so either the RTL comes down towards the planned size or the outline
grows before the RTL freeze. The floorplan check reports the miss (71.5% against 53 +- 3).
The loop path needs restructuring in the RTL: placement repair cannot recover 4.6 ns.

Not checked: clock tree, routing, hold with propagated clocks, the fast corner, the shift and capture
modes' slack.
