Release 1.2 layout runs: the element loop after the leaf gates
===============================================================

The first layout of release 1.2 (rel12-1) was the flow's scripts and settings unchanged on the patched netlist.
It met the power target by far (power-12) and missed setup at slow in the syntax sequencer's element loop, which
release 1.0 had closed with nothing to spare. Layout effort from placement on (rel12-3) closed it, but its pins had
moved. With release 1.1's pins (rel12-4) setup missed by 0.050 ns on three endpoints at sign-off, and a last ECO
step on long nets and clock pins (rel12-5, rel12-6) closed it by 0.020 ns. rel12-6 is release 1.2.

rel12-1: the flow as it stood
-----------------------------

Synthesis gave 79,940 cells (release 1.1: 83,034) and met the clock by 0.004 ns by its own estimate. Setup was
met after placement (+0.21 ns) and after the tree (+0.02 ns), then fell on global routes and stayed down:

===========================  ===================================  ======================
step                         release 1.0's flow, rebuilt here     rel12-1
===========================  ===================================  ======================
global route, before repair  -0.59 ns                             -0.66 ns
global route, after repair   -0.22 ns, 17 endpoints               -0.54 ns, 495 endpoints
ECO round starts             -0.42, -0.03, -0.00 ns               -0.65, -0.39, -0.36 ns
final, layout tool           0.00 ns                              -0.36 ns
sign-off slack               +0.065 ns (full-7)                   -0.267 ns, 60 endpoints
===========================  ===================================  ======================

Every failing path lies in ``u_bin_seq.u_elem``. The worst two form a loop through the element state:

::

    -0.359  look_q[1][76]  ->  state_q[17]   logic 4.39  buffers 1.34  wire 1.07 ns  1,976 um for 754 um apart
    -0.296  state_q[0]     ->  look_q[0][60]  logic 3.11  buffers 1.45  wire 1.87 ns  2,455 um for 1,059 um apart

(the layout tool's ``report_failing_paths`` on final.odb at slow). Since both legs miss, the ECO's useful skew could
not help, and after its first round it found no register with room on its outputs. Against release 1.0 the loop is
0.74 ns longer in data over its two legs, while the clock's share (skew and derates less reconvergence) is the same,
0.37 ns against 0.41 ns. Of the 0.74 ns, synthesis accounts for 0.06 to 0.14 ns a leg (the netlists timed with ideal
wires), and the rest is placement and wire. Repair stopped at -0.364 ns with the note that at this slack 1% of
period was worth 2.3% of area (RSZ-9933), after 9 resizes.

The leaf gates also raised the clk trees' insertion at slow from 1.99 ns to 2.37 ns on average after the tree,
because the tree builder balances the branches behind the gates against the rest (cts_clock_tree.rpt of both
builds). The loop's clock share did not grow with it, so this is not what failed.

rel12-2: layout effort in the ECO alone
---------------------------------------

The ECO stage was run on a copy of rel12-1's route.odb with the place and route tool's effort at high and 1% of
period priced at 20% of area. Its rounds started at -0.65, -0.70 and -0.69 ns and it put 1,634 skew buffers in.
Stopped, not taken.

rel12-3: layout effort from placement on
----------------------------------------

The same settings from placement on, through the hook ``tools/layout_effort.tcl`` that the placement, clock tree
and global route steps of release 1.2 source (commits 27e9ca7 and 4bdbd1e). The area price is stored in the
database, so routing and the ECO keep it, while the ECO runs at the normal effort. Each step was first run on a
copy in a scratch folder, and ``make gds-1.2`` then gave the same global route byte for byte.

===========================  ======================  ======================
step                         rel12-1                 rel12-3
===========================  ======================  ======================
placement                    +0.21 ns                +0.23 ns
clock tree, after repair     +0.02 ns                +0.36 ns
global route, after repair   -0.54 ns                +0.04 ns
ECO round starts             -0.65, -0.39, -0.36 ns  -0.01, -0.01, -0.02 ns
useful skew buffers          384                     0
final, layout tool           -0.36 ns                +0.06 ns
workload power, routed       34.427 mW               34.213 mW
===========================  ======================  ======================

The higher effort rebuilt more logic after placement (29,655 ``remap`` cells against 11,616) and placed again around
it. The design area at global route is the same within 0.03%.

rel12-3's pins were not release 1.1's. The floorplan's ``place_pins`` orders the pins of each edge region by the
netlist, and on the new netlist it reordered the south edge (the TAP pins, ``clk`` and ``rst_n``, the scan and ring
groups) and moved the west and east groups by 21 um. rel12-3 is therefore not the release.

rel12-4: release 1.1's pins
---------------------------

scripts/pin_list.py writes the 245 signal pins of eco-mbs-4's final.def, each with its layer, centre and size, to
release_1_2/pins.txt, and the floorplan places the pins from that list when ``PIN_LIST`` names one (commit 8a2ec8e).
The floorplan's pins then equal eco-mbs-4's, read back with the same script. A list without ``tdo`` stopped the
floorplan with "pin list: port tdo is not listed", and the script stopped on a DEF without a PINS section.

===========================  ======================  ======================
step                         rel12-3                 rel12-4
===========================  ======================  ======================
placement                    +0.23 ns                +0.31 ns
clock tree, after repair     +0.36 ns                +0.20 ns
global route, after repair   +0.04 ns                -0.28 ns
ECO round starts             -0.01, -0.01, -0.02 ns  -0.39, -0.12, -0.14 ns
useful skew buffers          0                       191
final, layout tool           +0.06 ns                -0.13 ns
sign-off slack, setup        +0.131 ns (r12-slack3)  -0.050 ns, 3 endpoints (r12-slack4)
sign-off slack, hold         +0.100 ns               +0.054 ns
===========================  ======================  ======================

The three endpoints are ``u_bin_seq.u_elem.state_q`` bits reached from ``p_q[24]``, 1,023 um away. The last gate
of the worst path, a ``sg13g2_nor2_2``, drives 65 fF to the flop, with 0.43 ns of slew and 0.45 ns of setup time.
The ECO's last round took back each of its steps, since with 22 endpoints at about the same slack none raised the
worst ("1 % of the period is worth 17.8 % of area", RSZ-9933). The two layouts differ only in the pins, so the loop
moves by about 0.2 ns between placements that are equally good by every other measure.

rel12-5 and rel12-6: a last ECO step
------------------------------------

Two ECO runs on copies of rel12-4's route.odb first tried the place and route tool's high effort in the ECO alone,
one with ``-skip_placing_again`` and one with ``-skip_cell_moves`` given to the repair. Both repeated rel12-4's
rounds to the last figure (-0.39, -0.12, -0.14 ns) and were stopped.

The ECO stage then gained a step after its repair rounds, which release 1.2 turns on with ``ECO_LATE_NETS``
(commit 4938722). On a fresh extraction it takes the flops that still miss setup, and

- puts a ``sg13g2_buf_8`` at the driver of the flop's data net where that net has over 20 fF of wire and the
  edge at the flop is slower than 0.2 ns (rel12-5: 5 nets, among them ``state_q[1]``'s),
- and, in rel12-6, gives a flop whose outputs have at least 0.08 ns of room one ``sg13g2_buf_1`` ahead of its clock
  pin, a smaller step than the 0.12 ns of the round's skew buffers (12 flops, all ``state_q`` bits).

========================  ===============================  ===============================  ===============================
figure                    rel12-4                          rel12-5                          rel12-6
========================  ===============================  ===============================  ===============================
final, layout tool        -0.13 ns                         -0.08 ns                         -0.06 ns
sign-off setup at slow    -0.050 ns, 3 endpoints           -0.013 ns, ``state_q[15]``       +0.020 ns
sign-off hold at fast     +0.054 ns                        +0.054 ns                        +0.054 ns
========================  ===============================  ===============================  ===============================

``state_q[15]`` had 0.09 ns of room on its outputs, under the 0.12 ns step of the round's skew buffers, so the
rounds had left it. The layout tool still reads -0.06 ns at ``state_q[2]`` in rel12-6, whose outputs have 0.06 ns of
room; sign-off's own extraction reads every path of the loop 0.07 to 0.09 ns better than the layout tool's scaled
one, as it did on every layout of this series. Sign-off's slack and electrical checks on each layout ran with
``--only slack,electrical`` into their own folders (r12-slack1 to r12-slack6).

Sign-off slack of release 1.1 (eco-mbs-4, rebuilt byte for byte and checked again with ``--only slack``, run
r11-slack) against release 1.2 (rel12-6, r12-slack6), in ns:

========  =========  ===================  ===================  ===================  ===================
check     corner     ``func``             ``shift``            ``capture``          ``bist``
========  =========  ===================  ===================  ===================  ===================
setup     slow       +0.069 / +0.020      +19.318 / +14.841    +19.318 / +14.841    +0.069 / +0.020
setup     fast       +2.738 / +2.459      +22.624 / +20.894    +22.624 / +20.894    +2.738 / +2.459
hold      slow       +0.325 / +0.331      +0.289 / +0.331      +0.289 / +0.331      +0.325 / +0.331
hold      fast       +0.108 / +0.054      +0.062 / +0.054      +0.062 / +0.054      +0.108 / +0.054
========  =========  ===================  ===================  ===================  ===================

On another machine, with the same final.def (sha256 bae7ff789161), ``--only slack`` (r12-slack7) and the two
release runs (signoff-12, signoff-13) read ``shift`` and ``capture`` setup at slow as +13.486 ns, not +14.841 ns, on
the recovery check from ``rst_n``, an input timed against ``tck``, to ``u_arith_engine.range_q[6]``; every other
figure of the table reads the same. The cause of the difference was not found.

Clock trees after routing at slow, release 1.1 (eco-mbs-4) against release 1.2 (rel12-6), from each layout's
final_clock_tree.rpt: insertion min, mean and max, and skew within the tree, in ns.

===============  ===========================  ===========================
tree             release 1.1                  release 1.2
===============  ===========================  ===========================
``clk_root``     1.909 1.976 2.083, 0.174     2.109 2.234 2.310, 0.201
``core``         1.915 2.017 2.323, 0.408     2.167 2.297 2.639, 0.473
``nbr``          1.914 1.973 2.063, 0.149     2.206 2.287 2.429, 0.223
``ctx``          1.960 2.040 2.120, 0.160     2.216 2.271 2.331, 0.115
``init``         1.958 2.018 2.093, 0.135     2.170 2.256 2.342, 0.172
``bsbuf``        2.049 2.101 2.173, 0.124     2.170 2.242 2.293, 0.123
``fifo``         1.872 1.926 1.975, 0.103     2.086 2.182 2.216, 0.130
``ring_root``    1.215 1.233 1.265, 0.050     1.196 1.212 1.229, 0.033
``tck``          2.385 2.410 2.433, 0.049     2.308 2.316 2.324, 0.016
===============  ===========================  ===========================

The core tree's maximum and skew include the ECO's useful skew on the element loop in both releases.

With the step off, release 1.0 and release 1.1 rebuild byte for byte: after each change of a shared script
(the layout hook, the pin list and the ECO step) ``make fix-gds`` gave final-7's final.def (sha256 5bfbe88e92fe) and
eco-mbs-4's (ce599b941a37) again (run rebuild-12).
