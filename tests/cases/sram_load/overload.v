module sram_load_case (q);
 output [31:0] q;

 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire d5;
 wire d6;
 wire d7;
 wire d8;
 wire d9;
 wire d10;
 wire d11;
 wire d12;
 wire d13;
 wire d14;
 wire d15;
 wire d16;
 wire d17;
 wire d18;
 wire d19;
 wire d20;
 wire d21;
 wire d22;
 wire d23;
 wire d24;
 wire d25;
 wire d26;
 wire d27;
 wire d28;
 wire d29;
 wire d30;
 wire d31;
 wire clk;

 RM_IHPSG13_1P_256x32_c2_bm_bist \u_fifo.u_macro  (.A_CLK(clk),
    .A_DOUT({d31,
    d30,
    d29,
    d28,
    d27,
    d26,
    d25,
    d24,
    d23,
    d22,
    d21,
    d20,
    d19,
    d18,
    d17,
    d16,
    d15,
    d14,
    d13,
    d12,
    d11,
    d10,
    d9,
    d8,
    d7,
    d6,
    d5,
    d4,
    d3,
    d2,
    d1,
    d0}));
 sg13g2_dfrbpq_1 \read_q[0]  (.CLK(clk),
    .D(d0),
    .Q(q[0]));
 sg13g2_dfrbpq_1 \read_q[1]  (.CLK(clk),
    .D(d1),
    .Q(q[1]));
 sg13g2_dfrbpq_1 \read_q[2]  (.CLK(clk),
    .D(d2),
    .Q(q[2]));
 sg13g2_dfrbpq_1 \read_q[3]  (.CLK(clk),
    .D(d3),
    .Q(q[3]));
 sg13g2_dfrbpq_1 \read_q[4]  (.CLK(clk),
    .D(d4),
    .Q(q[4]));
 sg13g2_dfrbpq_1 \read_q[5]  (.CLK(clk),
    .D(d5),
    .Q(q[5]));
 sg13g2_dfrbpq_1 \read_q[6]  (.CLK(clk),
    .D(d6),
    .Q(q[6]));
 sg13g2_dfrbpq_1 \read_q[7]  (.CLK(clk),
    .D(d7),
    .Q(q[7]));
 sg13g2_dfrbpq_1 \read_q[8]  (.CLK(clk),
    .D(d8),
    .Q(q[8]));
 sg13g2_dfrbpq_1 \read_q[9]  (.CLK(clk),
    .D(d9),
    .Q(q[9]));
 sg13g2_dfrbpq_1 \read_q[10]  (.CLK(clk),
    .D(d10),
    .Q(q[10]));
 sg13g2_dfrbpq_1 \read_q[11]  (.CLK(clk),
    .D(d11),
    .Q(q[11]));
 sg13g2_dfrbpq_1 \read_q[12]  (.CLK(clk),
    .D(d12),
    .Q(q[12]));
 sg13g2_dfrbpq_1 \read_q[13]  (.CLK(clk),
    .D(d13),
    .Q(q[13]));
 sg13g2_dfrbpq_1 \read_q[14]  (.CLK(clk),
    .D(d14),
    .Q(q[14]));
 sg13g2_dfrbpq_1 \read_q[15]  (.CLK(clk),
    .D(d15),
    .Q(q[15]));
 sg13g2_dfrbpq_1 \read_q[16]  (.CLK(clk),
    .D(d16),
    .Q(q[16]));
 sg13g2_dfrbpq_1 \read_q[17]  (.CLK(clk),
    .D(d17),
    .Q(q[17]));
 sg13g2_dfrbpq_1 \read_q[18]  (.CLK(clk),
    .D(d18),
    .Q(q[18]));
 sg13g2_dfrbpq_1 \read_q[19]  (.CLK(clk),
    .D(d19),
    .Q(q[19]));
 sg13g2_dfrbpq_1 \read_q[20]  (.CLK(clk),
    .D(d20),
    .Q(q[20]));
 sg13g2_dfrbpq_1 \read_q[21]  (.CLK(clk),
    .D(d21),
    .Q(q[21]));
 sg13g2_dfrbpq_1 \read_q[22]  (.CLK(clk),
    .D(d22),
    .Q(q[22]));
 sg13g2_dfrbpq_1 \read_q[23]  (.CLK(clk),
    .D(d23),
    .Q(q[23]));
 sg13g2_dfrbpq_1 \read_q[24]  (.CLK(clk),
    .D(d24),
    .Q(q[24]));
 sg13g2_dfrbpq_1 \read_q[25]  (.CLK(clk),
    .D(d25),
    .Q(q[25]));
 sg13g2_dfrbpq_1 \read_q[26]  (.CLK(clk),
    .D(d26),
    .Q(q[26]));
 sg13g2_dfrbpq_1 \read_q[27]  (.CLK(clk),
    .D(d27),
    .Q(q[27]));
 sg13g2_dfrbpq_1 \read_q[28]  (.CLK(clk),
    .D(d28),
    .Q(q[28]));
 sg13g2_dfrbpq_1 \read_q[29]  (.CLK(clk),
    .D(d29),
    .Q(q[29]));
 sg13g2_dfrbpq_1 \read_q[30]  (.CLK(clk),
    .D(d30),
    .Q(q[30]));
 sg13g2_dfrbpq_1 \read_q[31]  (.CLK(clk),
    .D(d31),
    .Q(q[31]));
 sg13g2_buf_1 extra_load (.A(d5));
endmodule
