Second layout and its sign-off
==============================

The second layout (RTL of 98a9fc9 with the idle fix, flow of 933b4d5: ports buffered at placement, slew and load
repair in the ECO, three rounds of sizing) took 21 minutes from synthesis to GDS at 6 and 8 threads. The whole
sign-off ran on a copy of it (run full-2, commit b5a6484) and was stopped in its routing check, the last one, once
the fourth layout was ready; the routing check's figure below is the router's own.

::

    PASS  crossings    14 of 14 items passed
    PASS  coverage     6 of 6 items passed
    FAIL  electrical   36 of 37 items passed
            fail port_buffers: 20 ports meet logic with no buffer or pad between: scan_in[11], scan_in[13], ...
    FAIL  slack        80 of 84 items passed
            fail setup/func/slow_1p08V_125C: -1.6926 ns (at least 0), u_bin_seq.bottom_q$_DFFE_PN0P_/Q to
            u_bin_seq.u_elem.state_q[4]$_DFFE_PN0P_/D; 677 of 17032 endpoints miss, by 319.7 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.000454 ns (at least 0), scan_in[3] to u_bin_seq.u_elem.state_q[15]/SCD
    FAIL  gatesim      23 of 24 items passed
            fail final/test=scan: BENCH FAIL ring_out 1 0 00000000 in scan mode, expected the stray word forwarded
    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (152.64, 826.34), (152.64, 1062.38)
    PASS  ir, lvs, power, clocks, sdc, constrained, exceptions, equiv, macros, grid, antenna

The internal crossings (2ff7f7f), the port buffers of the functional ports (933b4d5) and the SRAM mask slews passed.
What failed, and what followed:

- The 20 ports still without a buffer are the scan ports. The functional constraints hold them by case analysis, so
  placement's port buffering passes them by. Scan stitching now buffers each scan port itself (e2720c7), which also
  takes the 0.5 ps hold miss from ``scan_in[3]`` straight into a flop.
- Setup missed by 1.69 ns. The ECO's sizing stopped at -1.73 ns in the flow's own reading, behind long nets from the
  slice parameters (``u_ctx_init.slice_param`` through a 0.24 pF net with a 1.56 ns slew). With buffers allowed the
  first ECO round on a copy reached -0.60 ns (run eco-5), so the ECO may now add buffers (5c3576e).
- The two Metal2 markers are the router's, at the turned bitstream-buffer macro. Routing their nets again ahead of the
  others cleared them on a copy, and that step now ends the ECO (8e9f8a3).
- ``test=scan`` on the final netlist expects the ring node to forward a stray word right after 64 cycles of scan
  shift, which on the scanned netlist load arbitrary values into the ring node and its reset synchronizers. The
  expectation belongs to the bench, not to the design. The bench now resets the ring node in capture before the
  stray word (7c583e6), and the run passes on both netlists of a copy of this layout.
- The mutant check could not judge the RTL (every run failed with no mutant on); 0551b20 rewrote the MODES nibble
  write, after which it passes both bars (26 of 30, and 15 of 20 in control logic).
