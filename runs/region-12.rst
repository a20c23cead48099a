Decode loop region and the unturned bitstream buffer
====================================================

The layout of run final-5 missed setup at slow by 0.159 ns on 42 endpoints in ``func`` and ``bist`` (full-4), and
left one M2.b marker at the turned bitstream buffer. Both had resisted sizing, buffering, useful skew, a placement
margin, slack-picked regions and three router settings. These runs looked for the cause in the loop's placement and
fixed both at the floorplan and placement.

Where the time went
-------------------

A timing read of final-5 (its routed database with the flow's own slow extraction, func mode) listed for each
failing register where its worst path spends its time. The worst path, ``look_q[0]`` to ``state_q[10]``::

    slack   logic    buffer   wire    best_wire  distance  length
    -236.0  4510.7   1503.2   770.7   25.7       1033 um   1689 um

The logic needs 4.5 ns of the 6.57 ns that remain after launch, setup and uncertainty. Buffers and wire take 2.3 ns
where the shortest wires would take 0.03 ns, so the miss is placement, not logic. The registers sat far apart:
``state_q`` at x = 936 um, the working set at x = 505 um, the engine at x = 400 um, and ``e_q``, ``look_q``,
``sig_map_q`` and ``below_q`` between x = 2,000 and 2,290 um, pulled east by the syntax sequencer's records. The
placement picture of final-5 (doc/placement_final5.png) shows the element sequencer spread over the whole decode core.

Runs
----

Every run is the place stage on the frozen netlist (83,625 cells) at 4 or 6 threads, judged by the worst slack after
the placement's setup repair and by the count of registers whose worst path has under 0.4 ns. The region holds the
registers of the listed units and the logic reached both forward and backward from them.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 30

   * - Run
     - Region
     - Before repair
     - After repair
     - Registers under 0.4 ns, notes
   * - region-4
     - none (control at 4 threads)
     - -1.81
     - -0.58
     - 149
   * - region-1
     - loop registers alone, 1020 x 790 um
     - -8.73
     - -2.44
     - logic left outside
   * - region-2
     - loop registers and logic, 1020 x 790 um (75%)
     - -4.92
     - -0.71
     - syntax sequencer state outside
   * - region-5
     - and the syntax sequencer's state, 1300 x 790 um
     - -5.33
     - -0.04
     - 26
   * - region-6
     - and all of the syntax sequencer, 1400 x 946 um
     - -11.01
     - -0.42
     - read registers pulled away
   * - region-7
     - region-5 over the core's full height, 1100 x 946 um
     - -7.29
     - +0.08
     - 26
   * - region-9
     - none, floor-8 (control)
     - -3.15
     - -0.69
     - 157
   * - region-8
     - region-7 at 0.6 density on floor-8
     - -2.04
     - +0.08
     - 17; the tree reached 0.72 ns of slew and global routing failed
   * - region-10
     - the same at 0.45 density
     - -5.11
     - -1.58
     - 80
   * - region-11
     - the same at 0.5 density
     - -7.18
     - -0.14
     - 28; the tree reached 0.99 ns of slew
   * - region-12
     - region-11 with the regions removed after global placement and the read registers in strips
     - -0.63
     - +0.27
     - 3

Run floor-8 moved the bitstream buffer out of the west edge (below) and the neighbor banks against the north-east, so
that the region can start at the core's west edge.

Two faults showed on the way. At 0.6 density the region left no room for other cells, and global routing failed with
1,001 nets through the channel between the south-west macros (region-8). With the regions still in place behind
placement, the legalizer pushed the clock tree's buffers out of the loop region, since they join no group, and the
tree reached 0.72 and 0.99 ns of slew at a register (regions 8 and 11). The region now steers global placement only
and is removed before repair and the tree. Run region-12 then built a tree of 0.19 ns skew and 86 ps of slew, and
reached -0.64 ns on global routes before repair and -0.06 ns after, against -1.80 and -0.67 ns on the sixth layout
(grt-11).

The bitstream buffer
--------------------

The marker stood between the access wires of ``A_DOUT[35]`` and ``A_BM[35]``, 0.25 um apart on Metal2. On the turned
macro the pin edge runs in Metal2's own direction, so each pin is reached through a via or a jog. Unturned, each pin
is reached straight down its own Metal2 track, as on the ten upright macros, which have never left a marker. The
buffer now stands in the north-west corner of the north band's outer row with its pins facing south, and the ``bs_``
pins sit on the west edge below it.

The committed flow
------------------

Run final-6 is ``make gds`` of the committed flow (48c74c3 and 9065100) on the new RTL (6f89ab0, fd12984, 314a7de),
83,319 cells at synthesis:

================================  ==========================  ==========================
Figure                            final-5 (full-4)            final-6 (full-5)
================================  ==========================  ==========================
Placed, after repair              +0.13 ns                    +0.21 ns
Global route, after repair        -0.67 ns (grt-11, fourth)   -0.22 ns
Router markers after the ECO      1                           0
ECO round starts (scaled)         -0.36, -0.24, -0.24 ns      -0.42, -0.03, -0.00 ns
Skew buffers                      761 on 276 registers        10 on 6 registers
Sign-off setup at slow            -0.159 ns, 42 endpoints     +0.063 ns
Sign-off hold                     +0.068 ns                   +0.052 ns
Clock skew over ``clk``           0.62 ns                     0.45 ns (flow's report)
================================  ==========================  ==========================

Not judged here: the sign-off checks that follow in the run record of full-5.
