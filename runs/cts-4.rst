Hold in the test modes
======================

The clock tree stage repairs against the functional SDC, which holds ``scan_en`` low and ``scan_mode`` at
0. The shift paths into the scan inputs and the test-mode reset paths are then not timed, so they get no
hold repair. Timing the database of run grt-3's netlist after the tree in every mode showed it::

    u_trst_sync.held$_DFF_PN0_/RESET_B                          1.93    1.80   -0.13 (VIOLATED)
    u_ring_node.u_write_fifo.entries[15][24]$_DFFE_PP_/SCD     0.83    0.74   -0.09 (VIOLATED)
    u_ring_node.u_write_fifo.entries[10][8]$_DFFE_PP_/SCD      0.82    0.76   -0.06 (VIOLATED)
    u_tap_ctrl.u_ack_sync.meta$_DFF_PN0_/SCD                   0.82    0.79   -0.03 (VIOLATED)

The first is the removal check of ``trst_n``, which the tester drives on ``tck`` in shift and capture.
The others are chain links between neighbouring flops.

Fix
---

The clock tree stage now ends with a second session (``flow/test_hold.tcl``) that reads the database with
the shift SDC, repairs hold with the same 0.1 ns margin and saves it again. It found 153 ends under the
margin and added 80 buffers. The functional slack did not move.

=========  ==========================  ==========================
Mode       Before (WNS, worst hold)    After (WNS, worst hold)
=========  ==========================  ==========================
func       -2.13 ns, 0.10 ns           -2.13 ns, 0.10 ns
shift      met, -0.13 ns               met, 0.10 ns
capture    met, -0.13 ns               met, 0.10 ns
bist       -2.13 ns, 0.10 ns           -2.13 ns, 0.10 ns
=========  ==========================  ==========================

Timing is at the slow corner for setup and at both corners for hold, on placement estimates. The
functional figures are those of grt-3's tree stage, which this run repeated exactly before the new step.

Not checked: test-mode hold after global routing (run grt-4).
