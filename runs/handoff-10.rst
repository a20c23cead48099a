handoff-10: hand-off of release 1.3
===================================

``make handoff-1.3`` in the release clone after the release run (signoff-14), with ``HANDOFF_SIGNOFF`` on that
run's report. It wrote and read back every view of r13-8: the GDS (481 cells, 2,602.56 x 1,735.02 um), the LEF
(245 signal pins, three north and three south TopMetal2 taps a rail), the LVS netlist (218,555 instances), the scan
chain order (7,715 flops in 16 chains of 482 and 483, 112 lockup latches), the SPEF at slow, typical and fast by
OpenROAD's extraction of the final DEF with the capacitance spread by 1.12 and 0.88, the 12 timing models and the
four written SDCs. The read-back of each SDC at each corner, on the hand-off netlist with its SPEF and the kit's
Liberty in OpenROAD, gives sign-off's worst setup and hold within 1.3 ps, and no slack is negative::

   handoff_timing: func slow setup 0.0800 0.0800 +0.0000
   handoff_timing: shift typical setup 19.6363 19.6350 -0.0013
   handoff_timing: bist fast hold 0.1108 0.1108 +0.0000
   handoff_timing: PASS, 12 modes and corners, no negative slack, against sign-off

==========  =============  ==========  ==========  ==============================
mode        corner         setup, ns   hold, ns    largest difference from sign-off
==========  =============  ==========  ==========  ==============================
func, bist  slow           +0.0800     +0.3321     0.0 ps
func, bist  typical        +1.9183     +0.1919     0.0 ps
func, bist  fast           +2.5161     +0.1108     0.0 ps
shift,      slow           +16.3693    +0.3321     0.8 ps (setup)
capture     typical        +19.6350    +0.1919     1.3 ps (setup)
            fast           +21.4782    +0.1108     0.3 ps (setup)
==========  =============  ==========  ==========  ==============================

The setup differences in ``shift`` and ``capture`` come from the reference register of ``tck`` for the port budgets,
which sign-off picks anew at each corner while one written SDC a mode serves all three (runs/handoff-9.rst). The
hand-off of rel12-6 on the same scripts is handoff-9 (within 3.8 ps).
