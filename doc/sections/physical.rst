Physical implementation
=======================

The block is placed and routed flat from the synthesized netlist. The flow has eight stages after
synthesis, and each one starts from the database that the stage before it saved, so any stage can be run
again alone.

=========  ==========================  =============  ===========================================
Stage      Script                      Reads          Writes
=========  ==========================  =============  ===========================================
floorplan  ``flow/floorplan.tcl``      synth.v        floorplan.odb, supply_taps.txt
place      ``flow/place.tcl``          floorplan.odb  place.odb, place.v
cts        ``flow/cts.tcl``            place.odb      cts.odb, clock tree report
grt        ``flow/global_route.tcl``   cts.odb        grt.odb, congestion report
route      ``flow/detail_route.tcl``   grt.odb        route.odb, router violations
eco        ``flow/eco.tcl``            route.odb      eco.odb
final      ``flow/final.tcl``          eco.odb        final.odb, final.def, final.v
gds        ``scripts/merge_gds.py``    final.def      final.gds
=========  ==========================  =============  ===========================================

Every stage writes a DEF beside its database. ``make signoff`` runs the whole sign-off on final.def and
final.gds. The settings of all stages are in ``flow/settings.tcl``, grouped by stage.

Placement
---------

Placement runs in this order:

- The decode loop's cells are chosen and given a region, each macro's read register a strip along the
  macro's pin edge, and the ``tdo`` register a box at its pin (below).
- A timing-driven global placement places every cell. The pins are already placed at the floorplan, so it
  runs without ``-skip_io``, which would also leave out the timing weights (run cluster-3).
- The scan chains are stitched by location, and an incremental timing-driven placement places the cells
  that stitching adds.
- The regions are removed. They only steer global placement: the buffers of repair and of the clock tree
  join no group, and while the regions stood the legalizer pushed the tree's buffers out of the loop
  region, which gave 0.99 ns of slew at a register (run region-11).
- Design repair and legalization, then the ``scan_en`` tree (below).
- A setup repair of at most five rounds, and legalization again. Setup repair starts from legal places
  because the legalizer after a repair of unlegalized cells moved them up to 256 um and lost 2.7 ns (run
  cluster-2).

Synthesis is flat, so only registers keep their unit names. The loop's registers are those of the engine,
the context working set (without the bank ports and read registers), the element sequencer, the syntax
sequencer's state (``state_q`` and ``it_part_q``) and the bit window. The flow walks the logic forward and
backward from them, through nets of up to 64 loads, and keeps the cells reached both ways: 54,873 cells of
627,759 um2 on the netlist of run final-6. The region spans the decode core's height (946 um) from the
west edge of the core, and its width follows from the cells' area at 0.5 density, 1,327 um on final-6.

The choice came from a cell-level timing read of final-5. Its worst loop path had 4.5 ns of logic and
2.3 ns of buffers and wire over 1.0 mm, where ideal wires would have taken 0.03 ns, so the miss was
placement. Regions chosen by slack had crowded too few cells into too little room (runs cluster-3 and
cluster-10). The runs region-1 to region-12 tried regions chosen by unit: the registers alone left their
logic outside, the element sequencer without the syntax sequencer's state left the paths from that state
long, and 0.6 density left no room for the channel between the south-west macros. The run record
region-12 has the figures. On the frozen netlist the kept region placed at +0.27 ns with three registers
under 0.4 ns, against -0.58 ns and 149 without it, and routed globally at -0.06 ns against -0.67 ns.

The ``scan_en`` port reaches its loads (every scan flop's SCE pin and the clock gates' test enables)
through a tree that ``flow/scan_enable.tcl`` builds after design repair. It removes the buffers that
repair hung on the net, splits the loads across the longer side of their area into groups of at most
eight, puts one buffer at each group's centre (outside any macro halo) and repeats on the buffers up to a
buffer at the pin. On final-6 that is 969, 122, 16 and 2 buffers and the pin buffer, five from the pin to
every load. The tree is marked do-not-touch.

Clock trees
-----------

The ``clk`` pin enters at the centre of the south edge. The clock mux ``u_clk_mux_core`` (which selects
``tck`` in scan mode) and the six region gates are fixed at the floorplan in one row directly above the
pin, so every region's tree starts at the same point and the placer pulls the enable registers towards
their gates. The mux output ``clk_root`` drives the gates and the always-on registers.

==============  ===========  ==========================================  =========
Gate            Region       Contents                                    Macros
==============  ===========  ==========================================  =========
(none)          clk_root     input skid, gate enables, crossings, mbist  0
``u_cg_core``   core         engine, working set, context select, bins   0
``u_cg_nbr``    nbr          neighbor store                              4
``u_cg_ctx``    ctx          context banks                               2
``u_cg_init``   init         init tables                                 4
``u_cg_bsbuf``  bsbuf        bitstream buffer                            1
``u_cg_fifo``   fifo         output FIFO                                 2
==============  ===========  ==========================================  =========

Synthesis adds nine leaf gates, seven on ``clk_root`` and two in the init region. ``ring_clk`` passes
through ``u_clk_mux_ring`` and gets its own tree, and ``tck`` drives the TAP directly. In the functional
mode the SDC holds ``scan_mode`` low, so the tree builder sees no ``tck`` path through the muxes.

Every clock net drives at most 8 loads, because the library's fanout limit binds clocks too. The trees
use ``sg13g2_buf_4``, ``_8`` and ``_16``, with ``sg13g2_buf_16`` at the roots, and their nets route on
Metal3 to Metal5. The builder holds skew to 0.15 ns, 2% of the period. Without the bound it trades skew
for slack, which moves the port registers away from the mean arrival that the port budgets count from.

Before the clock trees, the output net of every reset synchronizer (``*rst_sync.u_bypass``) loses the
buffers that placement gave it and gets a balanced fanout-8 tree from the same builder, with the clock
buffers and no wide wires. Placement builds these nets as chains, up to 27 buffers deep for the 1,464
decode-side registers, which missed recovery (run cts-1).

After the tree the SDC is read again with ``clock_tree_built`` set, so the input and output delays count
from the mean clock arrival at the registers. Then design rules, setup and hold are repaired (hold with a
0.1 ns margin, because the SRAM data inputs need more than the flops) and the cells are legalized. The
functional SDC holds ``scan_en`` low, so a second session reads the same database with the shift SDC and
repairs hold on the chain links and the test-mode reset paths (``flow/test_hold.tcl``).

We measured the trees of run cts-2 with the project's report (``flow/clock_report.tcl``), which walks
each tree from its root through buffers and gates to the register and macro clock pins and reads their
late arrival. The insertion is the mean arrival from the clock port and the skew is the spread of the
arrivals within the tree. Placement estimates the wires.

==========  =========  ===========  ===========  ==========  ==========
Tree        Registers  Insertion,   Insertion,   Skew,       Skew,
                       slow (ns)    fast (ns)    slow (ns)   fast (ns)
==========  =========  ===========  ===========  ==========  ==========
clk_root    541        1.877        0.790        0.101       0.055
core        2,661      1.879        0.796        0.091       0.049
nbr         1,214      1.867        0.793        0.092       0.067
ctx         272        1.873        0.786        0.127       0.056
init        410        1.880        0.785        0.118       0.054
bsbuf       344        1.884        0.812        0.070       0.025
fifo        616        1.862        0.801        0.114       0.045
clk, all    6,058      1.874        0.795        0.147       0.078
ring_clk    1,030      1.100        0.470        0.035       0.019
tck         169        2.185        0.918        0.049       0.029
==========  =========  ===========  ===========  ==========  ==========

The region gates sit 0.34 to 0.76 ns down the ``clk`` tree at the slow corner, and each region's tree
then spans 1.1 to 1.5 ns across the die to its registers.

Routing
-------

=========================  ===========================  ==============================================
Setting                    Value                        Reason
=========================  ===========================  ==============================================
Tracks, Metal1 to Metal5   0.48 um across, 0.42 along   on the cells' pin grid, set at the floorplan
Global route layers        Metal2 to Metal5             Metal1 carries the rails and the cell pins
Clock layers               Metal3 to Metal5             lower resistance for trunks of over 1 mm
Capacity held back         Metal2 0.35, Metal3 0.35,    Metal2 is the pin access layer and Metal3
                           Metal4 and Metal5 0.05       takes most of the rest; with 0.65 and 0.5 the
                                                        routes overflowed the held-back capacity by
                                                        2,142 tracks with real tracks free (grt-6)
Detailed route layers      Metal1 to Metal5             Metal1 only for pin access
Antenna repair             ``sg13g2_antennanp``,        after global route, so that the detailed
                           30% under the ratio limits   route does not have to add diodes
Global route setup repair  always                       design repair splits wide nets with small
                                                        buffers that only setup repair sizes up
ECO setup repair           sizing and buffers, after    sizing alone stopped at -1.73 ns behind long
                           the useful skew below        nets on the second layout (eco-5)
Hold margin                0.1 ns                       the SRAM data inputs
=========================  ===========================  ==============================================

Decap cells (``sg13g2_decap_8`` and ``_4``) fill every gap of four sites or more before detailed routing,
because decap placed after routing breaks the kit's Metal1 spacing rule. Fill cells (``sg13g2_fill_8``
down to ``_1``) close the remaining gaps only after routing. A global route that overflows stops the flow
and keeps its database and congestion report for diagnosis.

The ECO stage reads the routed database and runs three rounds. Each round extracts the routes, writes the
parasitics once scaled up and once down by the extraction rules' 11% and reads them as the slow and fast
corners, as sign-off does. It then takes the decap cells out and makes its changes, puts the decap back
and lets the detailed router mend the touched nets. The changes of a round, in order:

- In the first round only, every constant input of a macro (the byte masks and ``A_DLY``) gets a tie cell
  of its own, placed in front of its pin outside the halo, and the buffers and inverters that drove these
  pins before are removed. Repair had hung 16 mask pins of a context bank on one inverter, which broke the
  macro's 0.595 ns slew limit by 9 ps (run part-6). The 1,297 pins now meet it (run skew-2).
- Useful skew. A flip-flop that misses setup while the paths that it launches have room takes its clock
  later, through ``sg13g2_buf_2`` cells of its own ahead of its clock pin, at most four. A clock gate or
  latch in that place stops the ECO instead. Each round counts a buffer at the mean delay that its own
  extraction gives the skew buffers already in place, and the first round at 0.11 ns, the mean that
  sign-off read on final-5 (run full-4). A register takes what it needs for +0.05 ns, or what its
  outputs can spare beyond 0.05 ns if that is less, so the registers of a loop share its slack. The first
  register of a chain keeps its clock, because its scan input comes from a port with no delay (run
  skew-2). On final-6 the first round delayed 6 registers through 10 buffers, which the next round's
  extraction timed at 0.123 ns each.
- Design repair, hold repair with the 0.1 ns margin, and setup repair with sizing and buffers. The
  ``shift`` and ``capture`` modes are timed beside ``func``, each at both corners on the round's
  extraction, so hold repair also sees the chain links and the scan enables. On the routed database of
  final-6 the first round found 252 hold misses in the three modes where ``func`` alone showed 126
  (run eco-7).

Release 1.2 sets ``ECO_LATE_NETS``, which adds one step after the rounds. On a fresh extraction it takes
the flip-flops that still miss setup, puts a ``sg13g2_buf_8`` at the driver of a flop's data net where a small
gate drives over 20 fF of wire with an edge slower than 0.2 ns at the flop, and gives a flop whose outputs have
at least 0.08 ns of room one ``sg13g2_buf_1`` ahead of its clock pin, a smaller step than the rounds' skew
buffers. Setup repair had taken such changes back while other ends missed by as much. On rel12-6 it buffered 5
nets and 12 clock pins and took sign-off setup from -0.050 ns to +0.020 ns (run rel12). Release 1.2's placement,
clock tree and global route also source ``tools/layout_effort.tcl``, which raises the place and route tool's
effort and its price of area against period.

After the rounds, up to three rounds of antenna repair put diodes beside the gates of nets over the
ratio and route them again. Last, the router's own marker step (``tools/route_markers.tcl``) routes the
nets of any remaining router marker again, first, with a second seed if needed. The stage runs in every
build, so a routed design always passes through it before the fill.

The GDS is streamed by KLayout from final.def with the technology LEF, the cell LEF and the macro LEFs
given by full path, and the layouts of the standard cells and the three SRAM macros. The merge fails if a
cell has no layout, apart from the SRAM layouts' empty placeholder cells.

What was run
------------

=========  =============  ================================================================
Run        Stage reached  Result
=========  =============  ================================================================
cts-1      clock tree     trees as above, WNS -1.92 ns after repair, hold met with 0.10 ns,
                          recovery of the decode-side reset -0.31 ns
grt-1      global route   7,517 tracks over the held-back capacity at the ends of the north
                          macro band, WNS -3.73 ns on global-route parasitics
cts-2      clock tree     balanced reset trees, recovery +0.76 ns, WNS -1.73 ns
grt-2      global route   setup repair on global routes, WNS -2.34 ns, 6,992 tracks over the
                          held-back capacity at the same places
grt-3      global route   71,609-cell netlist, WNS -2.13 ns after the tree and -3.09 ns on
                          global routes, 1,685 tracks over the held-back capacity
cts-4      clock tree     hold repaired in shift mode as well, worst hold 0.10 ns in all
                          four modes
grt-4      global route   WNS -2.53 ns, hold 0.10 ns (func, bist) and 0.04 ns (shift,
                          capture), 1,851 tracks over the held-back capacity
cluster-1  placement      outline for 53%, setup repair at placement: WNS -1.04 ns,
                          52.8% utilization
cluster-6  placement      timing-driven placement, loop region of 4,203 cells: WNS -0.82 ns,
                          TNS -621 ns, 54.5% utilization, trial global route 4,598 tracks
                          over the held-back capacity
cluster-9  global route   registered-state loop netlist on its own outline: WNS -0.59 ns
                          placed, -0.67 ns after the tree, -1.32 ns on global routes, hold
                          0.09 ns, 2,726 tracks over the held-back capacity
=========  =============  ================================================================

The runs up to grt-4 used the planned outline at 72% utilization. Runs cluster-1 to cluster-8 used the
netlist of commit 49dd15f on an outline derived from its cell area, and cluster-9 the netlist with the
registered-state loop on an outline derived from its own. In cluster-9 the loop from the working set
meets with 1.91 ns to spare after placement, and the worst path runs inside the element sequencer
(``below_q`` to ``state_q``), -0.67 ns after the tree and -1.32 ns on global routes.

Since the first full pass every build runs detailed routing, the ECO, fill and the GDS. Up to full-4 each
routed layout missed setup at the slow corner in ``func`` and ``bist``, always in the element sequencer:

=========  ==============================================================================
Run        Result at sign-off (slow corner)
=========  ==============================================================================
full-1     first routed layout: -1.27 ns, 19 checks pass
full-3     fourth layout, frozen RTL: -0.082 ns on 43 endpoints, 25 checks pass
part-6     sixth layout (the committed flow's placement and routes): -0.164 ns on 186
           endpoints, 31 SRAM mask pins over their slew limit
skew-4     the sixth layout's routes through the ECO with macro ties and useful skew:
           -0.159 ns on 42 endpoints, TNS -2.06 ns, hold and slew met
full-4     whole sign-off of that layout: SIGNOFF OPEN, 26 checks pass; the setup miss
           above and one Metal2 marker open; hold, slew, LVS and IR (0.43%) pass
full-5     the loop region and the unturned bitstream buffer (final-6): setup +0.063 ns
           at slow, hold +0.052 ns, no router marker
full-6     release run, ``make signoff`` on a fresh clone (final-7, the ECO with three
           modes): SIGNOFF PASS, setup +0.065 ns, hold +0.062 ns
=========  ==============================================================================

The tries behind skew-4, and why sizing and skew could not close the loop of state registers, are in the
run record skew-1. The run record region-12 has the runs behind full-5.

Open items of the layout:

- The macro data outputs (``A_DOUT``) show as capacitance violations at every repair (448 drivers), since
  the timing views give them a limit that reads 0.00 pF. Design repair cannot mend them, the sign-off
  configuration lists them as macro pins, and ``make sram-load`` holds their loads to the datasheet's
  64 fF (29.7 fF worst on final-6).
