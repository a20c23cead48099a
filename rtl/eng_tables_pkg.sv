// Range and state transition tables of the arithmetic decoder (H.264, clause 9.3.3.2.1.1).
package eng_tables_pkg;

  typedef logic [31:0] row_table_t [64];
  typedef logic [5:0]  index_table_t [64];
  typedef logic [11:0] shift_table_t [64];

  // rangeTabLPS, H.264 Table 9-44, one row per pStateIdx, qCodIRangeIdx 3 down to 0
  localparam row_table_t RANGE_LPS = '{
    {8'd240, 8'd208, 8'd176, 8'd128},
    {8'd227, 8'd197, 8'd167, 8'd128},
    {8'd216, 8'd187, 8'd158, 8'd128},
    {8'd205, 8'd178, 8'd150, 8'd123},
    {8'd195, 8'd169, 8'd142, 8'd116},
    {8'd185, 8'd160, 8'd135, 8'd111},
    {8'd175, 8'd152, 8'd128, 8'd105},
    {8'd166, 8'd144, 8'd122, 8'd100},
    {8'd158, 8'd137, 8'd116, 8'd95},
    {8'd150, 8'd130, 8'd110, 8'd90},
    {8'd142, 8'd123, 8'd104, 8'd85},
    {8'd135, 8'd117, 8'd99,  8'd81},
    {8'd128, 8'd111, 8'd94,  8'd77},
    {8'd122, 8'd105, 8'd89,  8'd73},
    {8'd116, 8'd100, 8'd85,  8'd69},
    {8'd110, 8'd95,  8'd80,  8'd66},
    {8'd104, 8'd90,  8'd76,  8'd62},
    {8'd99,  8'd86,  8'd72,  8'd59},
    {8'd94,  8'd81,  8'd69,  8'd56},
    {8'd89,  8'd77,  8'd65,  8'd53},
    {8'd85,  8'd73,  8'd62,  8'd51},
    {8'd80,  8'd69,  8'd59,  8'd48},
    {8'd76,  8'd66,  8'd56,  8'd46},
    {8'd72,  8'd63,  8'd53,  8'd43},
    {8'd69,  8'd59,  8'd50,  8'd41},
    {8'd65,  8'd56,  8'd48,  8'd39},
    {8'd62,  8'd54,  8'd45,  8'd37},
    {8'd59,  8'd51,  8'd43,  8'd35},
    {8'd56,  8'd48,  8'd41,  8'd33},
    {8'd53,  8'd46,  8'd39,  8'd32},
    {8'd50,  8'd43,  8'd37,  8'd30},
    {8'd48,  8'd41,  8'd35,  8'd29},
    {8'd45,  8'd39,  8'd33,  8'd27},
    {8'd43,  8'd37,  8'd31,  8'd26},
    {8'd41,  8'd35,  8'd30,  8'd24},
    {8'd39,  8'd33,  8'd28,  8'd23},
    {8'd37,  8'd32,  8'd27,  8'd22},
    {8'd35,  8'd30,  8'd26,  8'd21},
    {8'd33,  8'd29,  8'd24,  8'd20},
    {8'd31,  8'd27,  8'd23,  8'd19},
    {8'd30,  8'd26,  8'd22,  8'd18},
    {8'd28,  8'd25,  8'd21,  8'd17},
    {8'd27,  8'd23,  8'd20,  8'd16},
    {8'd25,  8'd22,  8'd19,  8'd15},
    {8'd24,  8'd21,  8'd18,  8'd14},
    {8'd23,  8'd20,  8'd17,  8'd14},
    {8'd22,  8'd19,  8'd16,  8'd13},
    {8'd21,  8'd18,  8'd15,  8'd12},
    {8'd20,  8'd17,  8'd14,  8'd12},
    {8'd19,  8'd16,  8'd14,  8'd11},
    {8'd18,  8'd15,  8'd13,  8'd11},
    {8'd17,  8'd15,  8'd12,  8'd10},
    {8'd16,  8'd14,  8'd12,  8'd10},
    {8'd15,  8'd13,  8'd11,  8'd9},
    {8'd14,  8'd12,  8'd11,  8'd9},
    {8'd14,  8'd12,  8'd10,  8'd8},
    {8'd13,  8'd11,  8'd9,   8'd8},
    {8'd12,  8'd11,  8'd9,   8'd7},
    {8'd12,  8'd10,  8'd9,   8'd7},
    {8'd11,  8'd10,  8'd8,   8'd7},
    {8'd11,  8'd9,   8'd8,   8'd6},
    {8'd10,  8'd9,   8'd7,   8'd6},
    {8'd9,   8'd8,   8'd7,   8'd6},
    {8'd2,   8'd2,   8'd2,   8'd2}
  };

  // transIdxLPS, H.264 Table 9-45
  localparam index_table_t TRANS_LPS = '{
    6'd0, 6'd0, 6'd1, 6'd2, 6'd2, 6'd4, 6'd4, 6'd5,
    6'd6, 6'd7, 6'd8, 6'd9, 6'd9, 6'd11, 6'd11, 6'd12,
    6'd13, 6'd13, 6'd15, 6'd15, 6'd16, 6'd16, 6'd18, 6'd18,
    6'd19, 6'd19, 6'd21, 6'd21, 6'd22, 6'd22, 6'd23, 6'd24,
    6'd24, 6'd25, 6'd26, 6'd26, 6'd27, 6'd27, 6'd28, 6'd29,
    6'd29, 6'd30, 6'd30, 6'd30, 6'd31, 6'd32, 6'd32, 6'd33,
    6'd33, 6'd33, 6'd34, 6'd34, 6'd35, 6'd35, 6'd35, 6'd36,
    6'd36, 6'd36, 6'd37, 6'd37, 6'd37, 6'd38, 6'd38, 6'd63
  };

  function automatic logic [5:0] mps_index(input logic [5:0] p);
    return (p < 6'd62) ? p + 6'd1 : p;
  endfunction

  // Renormalization shift of an LPS range, which is below 256
  function automatic logic [2:0] lps_shift(input logic [7:0] r);
    logic [2:0] sh;
    sh = 3'd7;
    for (int b = 2; b < 8; b++)
      if (r[b])
        sh = 3'(8 - b);
    return sh;
  endfunction

  // Rows of the state reached after an MPS or an LPS, so that forwarding costs no second lookup
  function automatic row_table_t rows_after(input logic after_lps);
    row_table_t rows;
    for (int p = 0; p < 64; p++) begin
      if (after_lps)
        rows[p] = RANGE_LPS[TRANS_LPS[p]];
      else
        rows[p] = RANGE_LPS[mps_index(6'(p))];
    end
    return rows;
  endfunction

  // Renormalized LPS ranges without their leading one, and their shifts
  function automatic row_table_t norm_rows();
    row_table_t rows;
    for (int p = 0; p < 64; p++) begin
      logic [31:0] row;
      row = '0;
      for (int q = 0; q < 4; q++) begin
        logic [7:0] rlps;
        rlps = RANGE_LPS[p][8*q +: 8];
        row = row | (32'(8'(rlps << lps_shift(rlps))) << (8 * q));
      end
      rows[p] = row;
    end
    return rows;
  endfunction

  function automatic shift_table_t shift_rows();
    shift_table_t rows;
    for (int p = 0; p < 64; p++) begin
      logic [11:0] row;
      row = '0;
      for (int q = 0; q < 4; q++)
        row = row | (12'(lps_shift(RANGE_LPS[p][8*q +: 8])) << (3 * q));
      rows[p] = row;
    end
    return rows;
  endfunction

  localparam row_table_t RANGE_LPS_AFTER_MPS = rows_after(1'b0);
  localparam row_table_t RANGE_LPS_AFTER_LPS = rows_after(1'b1);
  localparam row_table_t RANGE_NORM          = norm_rows();
  localparam shift_table_t RANGE_SHIFT       = shift_rows();

  function automatic logic [6:0] next_mps(input logic [6:0] s);
    return {s[6], mps_index(s[5:0])};
  endfunction

  // The LPS at pStateIdx 0 swaps valMPS (clause 9.3.3.2.1.1)
  function automatic logic [6:0] next_lps(input logic [6:0] s);
    return {s[6] ^ (s[5:0] == 6'd0), TRANS_LPS[s[5:0]]};
  endfunction

endpackage
