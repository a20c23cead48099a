#!/usr/bin/env python3
# Writes a four-cell netlist, its instance power list and an activity file that has the clock nets but not the net
# on the flop's Q. The power breakdown must fail on it.

import argparse
import pathlib

NETLIST = """module cabac_dec (clk, ring_clk, tck, scan_mode);
 input clk;
 input ring_clk;
 input tck;
 input scan_mode;
 wire clknet_0_clk;
 wire _000656_;
 wire _000100_;
 wire \\u_arith_engine.range_q[1] ;
 sg13g2_buf_16 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_mux2_2 \\u_clk_mux_core.u_cell  (.A0(clknet_0_clk),
    .A1(tck),
    .S(scan_mode),
    .X(_000656_));
 sg13g2_sdfrbpq_1 \\u_arith_engine.range_q[1]$_DFFE_PN1P_  (.Q(\\u_arith_engine.range_q[1] ),
    .CLK(_000656_),
    .D(_000100_));
 sg13g2_inv_1 _000101_ (.A(\\u_arith_engine.range_q[1] ),
    .Y(_000100_));
endmodule
"""

BREAKDOWN = """instance,master,internal,switching,leakage,total,clock_net
clkbuf_0_clk,sg13g2_buf_16,1e-05,2e-05,1e-08,3.001e-05,
u_clk_mux_core.u_cell,sg13g2_mux2_2,2e-06,1e-06,1e-09,3.001e-06,
u_arith_engine.range_q[1]$_DFFE_PN1P_,sg13g2_sdfrbpq_1,3e-06,0.0,1e-09,3.001e-06,_000656_
_000101_,sg13g2_inv_1,0.0,0.0,1e-10,1e-10,
"""

SAIF = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "power_activity")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 7518000)
(INSTANCE cabac_dec_tb
(INSTANCE dut
(NET
(clk (T0 3759000) (T1 3759000) (TX 0) (TC 2000))
(clknet_0_clk (T0 3759000) (T1 3759000) (TX 0) (TC 2000))
(_000656_ (T0 3759000) (T1 3759000) (TX 0) (TC 2000))
(tck (T0 7518000) (T1 0) (TX 0) (TC 0))
(_000100_ (T0 3759000) (T1 3759000) (TX 0) (TC 10))
)
)
)
)
"""

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder to write the netlist, breakdown_workload.csv and workload.saif")
arguments = parser.parse_args()
folder = pathlib.Path(arguments.out)
folder.mkdir(parents=True, exist_ok=True)
(folder / "netlist.v").write_text(NETLIST)
(folder / "breakdown_workload.csv").write_text(BREAKDOWN)
(folder / "workload.saif").write_text(SAIF)
