Hand-off views of the release 1.1 layout
========================================

``make fix-handoff`` runs the hand-off recipe of release 1.0 on the ECO's layout (eco-mbs-4) and writes the views
into build/slice_mbs/handoff. This run called the recipe directly, with 4 threads, while the ECO's sign-off ran on the
same layout::

   make -o gds handoff RESULTS=build/slice_mbs/results HANDOFF=build/slice_mbs/handoff \
       STAMPS=build/slice_mbs/stamps HANDOFF_LOG=build/slice_mbs/handoff.log THREADS=4

It wrote and read back the GDS, the LVS netlist, the LEF, the SPEF at slow, typical and fast, the 12 timing models
(four modes at three corners) and the four SDCs, and passed in about 6 minutes. All 124 check lines were compared
with those of handoff-6 on the release layout. Five differ, and the rest are equal:

::

    gds: top cells cabac_dec, 2602.56 x 1735.02 um, 479 cells                      (handoff-6)
    gds: top cells cabac_dec, 2602.56 x 1735.02 um, 480 cells                      (handoff-7)
    netlist: 219117 instances, supply ports VDD VSS                                (handoff-6)
    netlist: 219113 instances, supply ports VDD VSS                                (handoff-7)
    liberty shift slow: rst_n from tck, setup 3.39 to 3.64 ns, hold 0.74 to 1.55 ns  (handoff-6)
    liberty shift slow: rst_n from tck, setup 3.39 to 3.65 ns, hold 0.74 to 1.55 ns  (handoff-7)
    sdc func: clocks clk ring_clk tck, setup 0.001 ns, hold 0.109 ns at slow and fast  (handoff-6)
    sdc func: clocks clk ring_clk tck, setup 0.002 ns, hold 0.109 ns at slow and fast  (handoff-7)
    sdc shift: clocks tck, setup 18.983 ns, hold 0.061 ns at slow and fast         (handoff-6)
    sdc shift: clocks tck, setup 18.980 ns, hold 0.062 ns at slow and fast         (handoff-7)

The capture and bist SDC lines change as the shift and func ones do. The instance count falls by 4: the patch adds
cells and the old logic's 70 cells go, and the fill is placed again. The GDS holds one more cell, ``sg13g2_fill_8``,
which the new fill uses and the release's did not. Pins, pin layers and edges, supply taps and obstructions are unchanged, and so
are the scan chains (7,715 flops in 16 chains of 482 to 483, 39 lockup latches).

The SDC figures are the layout tool's timing of the written constraints on the hand-off netlist with its SPEF, not
sign-off's. Not done here: a chip-level timing run that reads the models.
