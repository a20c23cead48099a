Floorplan
=========

The block is one flat level in a 1.5:1 outline. The 13 macros line the edges of the core with their pins
facing the logic, and the decode core fills the middle. The flow places them by query from their wrapper
instance names, so the scripts hold no coordinates that depend on the netlist.

Outline
-------

The macro area is fixed by the plan. The cell area is the one measured after placement, and
``flow/settings.tcl`` derives the outline from it, so a new cell area is the only figure to change when
the netlist grows.

=================================  ===========  =====  ==============
Macro                              Size (um)    Count  Area (um2)
=================================  ===========  =====  ==============
RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x     5      465,903
                                   118.78
RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x     2      100,977
                                   64.36
RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x     6      296,929
                                   118.78
Total                                           13     863,810
=================================  ===========  =====  ==============

The first outline was sized for 0.60 to 0.65 mm2 of cells. The full netlists came out at twice that and
more, and the netlist with the registered-state decode loop measured 1.407 mm2 of cells after placement
(run place-loop3-3, scan flops and repair included). The outline is derived as follows:

- Cells and macros need 2.271 mm2, so the core needs 4.285 mm2 at 53%.
- The die adds 33.6 um at the sides and 22.68 um at the top and bottom for the pins. Holding the die at
  1.5:1 with that margin gives a quadratic in the core height, whose root is 1,689.9 um.
- The height is rounded to 447 rows of 3.78 um and the width to 5,282 sites of 0.48 um, which gives a
  core of 2,535.36 by 1,689.66 um (4.284 mm2) and a die of 2,602.56 by 1,735.02 um, a ratio of 1.50002.

Run cluster-9 measured 52.5% on this outline. The earlier netlist (1.129 mm2 of cells) had a core of
2,376.48 by 1,583.82 um by the same derivation (run cluster-1).

Utilization counts cells and macros over the core. The CI check holds it to 53% within 3 points.

Bands
-----

Stacked macro rows stand 121 um apart (120 um and the snapping to the site grid), so 40 um of rows
remain between the two 40 um halos. That channel takes the read registers of the outer row.

===========  =====================================  ===========  ====================
Band         Macros                                 Orientation  Depth (um)
===========  =====================================  ===========  ====================
North outer  ``u_bsbuf_ram`` (west),                R0           118.78
             ``u_nbr_ram_top_lo``, ``_hi`` (east)
North inner  ``u_nbr_ram_bot_lo``, ``_hi`` (east)   R0           118.78 + 121 channel
South outer  ``u_init_ram0`` to ``u_init_ram3``     MX           118.78
South inner  ``u_ctx_ram0``, ``u_ctx_ram1``         MX           64.36 + 121 channel
East         ``u_fifo_ram_lo``, ``u_fifo_ram_hi``   R270         118.78 wide
===========  =====================================  ===========  ====================

With the 40 um halo on the core side the north band is 398.6 um deep and the south band 344.1 um, which
leaves 947 um of height for the decode core. The neighbor banks stand against the east edge with 20 um
between the two banks of a row. The bitstream buffer stands unturned in the north-west corner of the outer
row, with its pins facing south into the open rows west of the neighbor banks, and the ``bs_`` pins sit on
the west edge just below it. The south rows are flush with the core's sides and leave a centre gap of 829
um in the outer row and 966 um in the inner row. The gap carries the south pins, the clock root and region
gates, ``ring_node``, ``tap_ctrl`` and ``mbist``. The two FIFO banks stand on the east edge from the top of
the south band and clear the north band by more than 40 um.

Until run final-5 the bitstream buffer stood on the west edge turned to R90. Its data and mask pins stand
0.25 um apart on Metal2. Turned, the pin edge runs along Metal2's own direction, each pin is reached
through a via or a jog, and two of these access wires left one M2.b marker between ``A_DOUT[35]`` and
``A_BM[35]`` that neither the router's marker step nor a blockage removed (runs markers-1, markers-2 and
full-4). Unturned, every pin is reached straight down its own Metal2 track, as on the ten other upright
macros, and the west end of the decode core is free for the loop.

The kit needs no well taps, so the tap step only cuts the rows under the macros and their halos.

Decode loop region
------------------

The decode loop is placed in one inclusive region at the west end of the decode core, over its full height
from the south band to the halo of the north inner row, beside the first context bank below and the
bitstream buffer above. Its cells are the registers of the engine, the context working set, the element
sequencer, the syntax sequencer's state and the bit window, and the logic on paths from these registers
back to them. The region's width follows from their cell area at 0.5 density. On the frozen netlist that
is 55,191 cells of 631,174 um2 in 1,334 by 946 um. The region steers global placement only and is removed
before repair, the tree and legalization, together with the read-register strips and the tdo box. The
selection and the runs behind it are described with the placement.

Each macro's read register is placed in a strip 36 um deep along the macro's pin edge outside its halo,
and the ``tdo`` register in a 30 um box on the rows nearest its pin.

Pins
----

==========================================  ======  ======================================
Ports                                       Edge    Stretch
==========================================  ======  ======================================
``bs_*``                                    west    below the bitstream buffer
``se_*``                                    east    beside the FIFO banks
``ring_*``, TAP, ``scan_*``                 south   the centre gap of the init tables
``clk``, ``rst_n``                          south   20 um at the centre
==========================================  ======  ======================================

Horizontal pins are on Metal3 and vertical ones on Metal2. Signals route on Metal2 to Metal5.

Within each stretch the placer orders the pins by the netlist. A later release of the same ports keeps the
released pins instead: release 1.2's floorplan places every signal pin from release_1_2/pins.txt, which
``scripts/pin_list.py`` wrote from release 1.1's final.def with each pin's layer, centre and size, and stops on a
port that the list does not name. Placed by the netlist, release 1.2's south pins had come out in another order
(run rel12).

Power grid
----------

The grid uses Metal1 rails, Metal5 over the macros, TopMetal1 and TopMetal2. Metal5 is horizontal in
this kit, and the SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are vertical Metal4 stripes, so
the macros in R0 and MX get Metal5 straps across them. The turned macros have horizontal Metal4
pins, so their macro grid has vertical TopMetal1 straps stacked down to Metal4.

==========  ================  ==========  ==========  ==================================
Layer       Use               Width (um)  Pitch (um)  Connects to
==========  ================  ==========  ==========  ==================================
Metal1      rails             0.44        row         TopMetal1
TopMetal1   core straps       6.0         75.6        Metal1, TopMetal2
TopMetal2   core straps       8.0         60.0        TopMetal1
Metal5      upright macros    2.0         12.0        Metal4 pins, TopMetal1
TopMetal1   turned macros     2.0         12.0        Metal4 pins, TopMetal2
==========  ================  ==========  ==========  ==================================

Each rail enters at six TopMetal2 taps, three on its lowest strap and three on its highest, at one
sixth, one half and five sixths of the die width. The taps are block pins of the supply nets, and the
sign-off power sources name the same points.

=====  ======================  =====================
Rail   South taps (y, um)      North taps (y, um)
=====  ======================  =====================
VDD    60.18                   1680.18
VSS    30.18                   1710.18
=====  ======================  =====================

The x positions are 433.76, 1301.28 and 2168.80 um. The grid writes them to supply_taps.txt, and the
sign-off power sources must name the same points. ``check_power_grid`` runs on both nets after the
grid step.

Scan
----

Flops are swapped for their scan twins after the floorplan, and the chains are stitched after the
first global placement, by location. The flops of each clock tree (the ``clk`` mux, the ``ring_clk``
mux and ``tck``) are taken in a serpentine of horizontal stripes and cut into 16 chains of equal length.
Where a chain passes from one tree to the next, a lockup latch (``sg13g2_dllrq_1``) on the launching
tree's clock is inserted. A chain that would end on a synchronizer's first stage trades its last two
flops. Each chain output reaches its ``scan_out`` port through an AND gate with ``scan_mode``, so the
port is constant outside scan mode. The clock gates that synthesis adds get ``scan_en`` on their test
enable, like the region gates.

The TAP state machine, its instruction register, the ``scan_mode`` and ``bist_mode`` registers, the
falling-edge ``tdo`` register and the ``trst_n`` synchronizer stay off the chains.
