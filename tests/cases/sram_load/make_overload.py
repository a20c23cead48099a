#!/usr/bin/env python3
# Writes a one-macro netlist and its SPEF in which A_DOUT[5] carries 62 fF of wire and a second load, over the
# datasheet's 64 fF once the pin loads are added. The SRAM load check must fail on it.

import argparse
import pathlib

BITS = 32
HEAVY_BIT = 5


def netlist():
    lines = ["module sram_load_case (q);", " output [31:0] q;", ""]
    lines += [f" wire d{bit};" for bit in range(BITS)]
    lines += [" wire clk;", ""]
    dout = ",\n    ".join(f"d{bit}" for bit in reversed(range(BITS)))
    lines += [" RM_IHPSG13_1P_256x32_c2_bm_bist \\u_fifo.u_macro  (.A_CLK(clk),", f"    .A_DOUT({{{dout}}}));"]
    for bit in range(BITS):
        lines += [f" sg13g2_dfrbpq_1 \\read_q[{bit}]  (.CLK(clk),", f"    .D(d{bit}),", f"    .Q(q[{bit}]));"]
    lines += [f" sg13g2_buf_1 extra_load (.A(d{HEAVY_BIT}));", "endmodule", ""]
    return "\n".join(lines)


def spef():
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "sram_load_case"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    lines += [f"*{bit + 1} d{bit}" for bit in range(BITS)]
    for bit in range(BITS):
        cap = 0.062 if bit == HEAVY_BIT else 0.015
        lines += ["", f"*D_NET *{bit + 1} {cap}", "*CONN", f"*I u_fifo\\.u_macro:A_DOUT\\[{bit}\\] O",
                  f"*I read_q\\[{bit}\\]:D I", "*END"]
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for overload.v and overload.spef")
arguments = parser.parse_args()
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
(out / "overload.v").write_text(netlist())
(out / "overload.spef").write_text(spef())
