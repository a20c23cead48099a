// Context working set in flops in front of the two context banks.
module ctx_store
  import cabac_pkg::*;
#(
  parameter int CTX_WS_WORDS = 16
) (
  input  logic              clk,            // decode core region
  input  logic              clk_bank,       // context bank region
  input  logic              srst,

  // COMMAND OF THE ENGINE
  input  pair_cmd_t         cmd,
  input  logic              cmd_valid,
  input  logic              state_ready,    // the sequencer holds the command's states
  output logic              ctx_ready,

  // WORD READS FOR THE SEQUENCER
  input  logic [5:0][5:0]      word_tag,
  output logic [5:0]           word_hit,
  output logic [5:0][7:0][6:0] word_state,

  // UPDATES FROM THE ENGINE
  input  logic              res_valid,
  input  logic              res_bin0,
  input  logic              update0,
  input  logic [6:0]        update0_state,
  input  logic              update1,
  input  logic [6:0]        update1_state,
  input  logic              engine_active,

  // HINTS FROM THE BIN SEQUENCER
  input  logic              pf_valid,
  input  logic [8:0]        pf_ctx,
  input  logic              ps_fetch,
  input  logic [2:0][8:0]   ps_ctx,         // mb_type, mb_field_decoding_flag, mb_skip_flag

  // SLICE-START INITIALIZATION
  input  logic              init_busy,
  input  logic              init_write,
  input  logic [5:0]        init_word,
  input  logic [63:0]       init_data,

  // BIST
  input  logic              ctx_ram0_bist_en,
  input  logic              ctx_ram0_bist_men,
  input  logic              ctx_ram0_bist_wen,
  input  logic              ctx_ram0_bist_ren,
  input  logic [5:0]        ctx_ram0_bist_addr,
  input  logic [63:0]       ctx_ram0_bist_din,
  output logic [63:0]       ctx_ram0_rdata,
  input  logic              ctx_ram1_bist_en,
  input  logic              ctx_ram1_bist_men,
  input  logic              ctx_ram1_bist_wen,
  input  logic              ctx_ram1_bist_ren,
  input  logic [5:0]        ctx_ram1_bist_addr,
  input  logic [63:0]       ctx_ram1_bist_din,
  output logic [63:0]       ctx_ram1_rdata,

  output logic              active,
  output logic              bank_active
);

  localparam int N = CTX_WS_WORDS;
  localparam int IW = $clog2(N);

  // ENTRIES
  logic [N-1:0]  entry_valid;       // tag in use, data present or in flight
  logic [N-1:0]  entry_pending;     // bank read in flight
  logic [N-1:0]  entry_dirty;
  logic [5:0]    entry_tag [N];
  logic [6:0]    entry_state [N][8];

  logic [N-1:0]  present;

  assign present = entry_valid & ~entry_pending;

  // HITS OF THE COMMAND
  // The engine runs only while the words of its command are present, so that its
  // updates land and the words are not replaced under it.
  logic [N-1:0] tag_bin0;
  logic [N-1:0] tag_zero;
  logic [N-1:0] tag_one;
  logic [N-1:0] hit_bin0;
  logic [N-1:0] hit_zero;
  logic [N-1:0] hit_one;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      tag_bin0[e] = (entry_tag[e] == cmd.bin0.ctx[8:3]);
      tag_zero[e] = (entry_tag[e] == cmd.bin1_zero.ctx[8:3]);
      tag_one[e]  = (entry_tag[e] == cmd.bin1_one.ctx[8:3]);
    end
  end

  assign hit_bin0 = tag_bin0 & present;
  assign hit_zero = tag_zero & present;
  assign hit_one  = tag_one & present;

  logic need_bin0;
  logic need_zero;
  logic need_one;
  logic [N-1:0] in_use;

  assign need_bin0 = cmd_valid && (cmd.op == CMD_PAIR) && cmd.bin0.valid && (cmd.bin0.kind == BIN_REGULAR);
  assign need_zero = cmd_valid && (cmd.op == CMD_PAIR) && cmd.bin1_zero.valid && (cmd.bin1_zero.kind == BIN_REGULAR);
  assign need_one  = cmd_valid && (cmd.op == CMD_PAIR) && cmd.bin1_one.valid && (cmd.bin1_one.kind == BIN_REGULAR);
  assign ctx_ready = state_ready && (!need_bin0 || |hit_bin0) && (!need_zero || |hit_zero) && (!need_one || |hit_one);
  assign in_use    = (hit_bin0 & {N{need_bin0}}) | (hit_zero & {N{need_zero}}) | (hit_one & {N{need_one}});

  // REQUEST SELECTION
  // A demand miss of the current command comes first, then the pair-start words
  // in order, then the prefetch hint. A hint word already held is dropped.
  logic       miss_bin0;
  logic       miss_zero;
  logic       miss_one;
  logic [2:0] ps_pending;
  logic [5:0] ps_pending_word [3];
  logic       pf_pending;
  logic [5:0] pf_pending_word;

  assign miss_bin0 = need_bin0 && !(|(tag_bin0 & entry_valid));
  assign miss_zero = need_zero && !(|(tag_zero & entry_valid));
  assign miss_one  = need_one && !(|(tag_one & entry_valid));

  logic       request;
  logic       request_hint;
  logic [5:0] request_word;
  logic [1:0] ps_head;
  logic       from_ps;
  logic       from_pf;

  // A pair-start request is served from the cycle of ps_fetch on, so the first
  // word is present in the fifth cycle of the pair.
  logic [2:0] ps_valid;
  logic [5:0] ps_word [3];

  assign ps_valid   = ps_fetch ? 3'b111 : ps_pending;
  assign ps_word[0] = ps_fetch ? ps_ctx[2][8:3] : ps_pending_word[0];
  assign ps_word[1] = ps_fetch ? ps_ctx[1][8:3] : ps_pending_word[1];
  assign ps_word[2] = ps_fetch ? ps_ctx[0][8:3] : ps_pending_word[2];

  // Every pair-start word already held is dropped at once and the first live one
  // is requested, so a held word costs no cycle.
  logic [2:0] ps_held;
  logic [2:0] ps_live;

  always_comb begin
    ps_held = '0;
    for (int k = 0; k < 3; k++)
      for (int e = 0; e < N; e++)
        if (entry_valid[e] && entry_tag[e] == ps_word[k])
          ps_held[k] = 1'b1;
  end

  assign ps_live = ps_valid & ~ps_held;

  // Pair-start words already held move to the front of the LRU order at ps_fetch and
  // are not replaced in that cycle, so they survive until the pair's first jobs.
  logic [N-1:0] ps_guard;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      ps_guard[e] = 1'b0;
      for (int k = 0; k < 3; k++)
        if (ps_fetch && entry_valid[e] && entry_tag[e] == ps_word[k])
          ps_guard[e] = 1'b1;
    end
  end

  always_comb begin
    ps_head = 2'd0;
    if (!ps_live[0] && ps_live[1])
      ps_head = 2'd1;
    else if (!ps_live[0] && !ps_live[1])
      ps_head = 2'd2;
  end

  always_comb begin
    request      = 1'b1;
    request_hint = 1'b0;
    from_ps      = 1'b0;
    from_pf      = 1'b0;
    request_word = cmd.bin0.ctx[8:3];
    if (miss_bin0) begin
      request_word = cmd.bin0.ctx[8:3];
    end else if (miss_zero) begin
      request_word = cmd.bin1_zero.ctx[8:3];
    end else if (miss_one) begin
      request_word = cmd.bin1_one.ctx[8:3];
    end else if (|ps_live) begin
      request_hint = 1'b1;
      from_ps      = 1'b1;
      request_word = ps_word[ps_head];
    end else if (pf_pending) begin
      request_hint = 1'b1;
      from_pf      = 1'b1;
      request_word = pf_pending_word;
    end else begin
      request = 1'b0;
    end
  end

  // Hint words are checked against the tags from their registers, not behind the
  // request mux.
  logic pf_held;
  logic hint_held;

  always_comb begin
    pf_held = 1'b0;
    for (int e = 0; e < N; e++)
      if (entry_valid[e] && entry_tag[e] == pf_pending_word)
        pf_held = 1'b1;
  end

  assign hint_held = from_pf && pf_held;

  // VICTIM SELECTION
  // The victim is chosen a cycle ahead from registers: a free entry first, else the
  // least recently used entry that is neither in flight nor used by the command,
  // nor allocated in this cycle. It is checked again when it is used, and a victim
  // that has since come into use costs one cycle. newer[i][j] is kept for i < j only.
  logic [N-1:0]  newer [N];
  logic [N-1:0]  candidate;
  logic [N-1:0]  free_entry;
  logic [N-1:0]  oldest;
  logic [N-1:0]  next_onehot;
  logic          next_found;
  logic [N-1:0]  victim_onehot;
  logic [IW-1:0] victim;
  logic          victim_found_q;
  logic          victim_found;
  logic          allocate;

  function automatic logic is_newer(input int i, input int j, input logic [N-1:0] rows [N]);
    if (i < j)
      return rows[i][j];
    else
      return !rows[j][i];
  endfunction

  assign candidate  = ~entry_pending & ~in_use & ~ps_guard & ~(victim_onehot & {N{allocate}});
  assign free_entry = candidate & ~entry_valid;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      oldest[e] = candidate[e];
      for (int j = 0; j < N; j++)
        if (j != e && candidate[j] && !is_newer(j, e, newer))
          oldest[e] = 1'b0;
    end
  end

  always_comb begin
    next_onehot = '0;
    next_found  = 1'b0;
    for (int e = N - 1; e >= 0; e--) begin
      if (free_entry[e]) begin
        next_onehot = '0;
        next_onehot[e] = 1'b1;
        next_found = 1'b1;
      end
    end
    if (!next_found) begin
      next_onehot = oldest;
      next_found  = |oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (srst || init_busy) begin
      victim_onehot  <= '0;
      victim_found_q <= 1'b0;
    end else begin
      victim_onehot  <= next_onehot;
      victim_found_q <= next_found;
    end
  end

  always_comb begin
    victim = '0;
    for (int e = 0; e < N; e++)
      if (victim_onehot[e])
        victim = IW'(e);
  end

  assign victim_found = victim_found_q && !(|(victim_onehot & (entry_pending | in_use | ps_guard)));

  // ACTIONS
  // One action a cycle: allocate the request into the victim, reading the word and
  // writing back a dirty victim on the other bank, or, when both fall on one bank,
  // write the victim back alone and allocate in a later cycle.
  logic        victim_dirty;
  logic        victim_bank;
  logic [5:0]  victim_tag;
  logic [63:0] victim_data;
  logic        go;
  logic        write_back;
  logic        drop_hint;

  assign victim_dirty = |(victim_onehot & entry_valid & entry_dirty);
  assign victim_tag   = entry_tag[victim];
  assign victim_bank  = victim_tag[0];
  assign drop_hint    = !init_busy && request && request_hint && hint_held;
  assign go           = !init_busy && request && !(request_hint && hint_held) && victim_found;
  assign write_back   = go && victim_dirty;
  assign allocate     = go && !(victim_dirty && (victim_bank == request_word[0]));

  always_comb begin
    victim_data = '0;
    for (int e = 0; e < N; e++)
      for (int s = 0; s < 8; s++)
        victim_data[8*s +: 8] = victim_data[8*s +: 8] | ({8{victim_onehot[e]}} & {1'b0, entry_state[e][s]});
  end

  // FILL TRACKING
  logic [3:1]    fill_valid;
  logic [IW-1:0] fill_entry [3:1];
  logic [5:0]    fill_word [3:1];
  logic [3:1]    fill_bank;
  logic [63:0]   fill_data;

  assign fill_data = fill_bank[3] ? ctx_ram1_rdata : ctx_ram0_rdata;

  always_ff @(posedge clk) begin
    if (srst || init_busy) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= {fill_valid[2:1], allocate};
    end
    fill_entry[1] <= victim;
    fill_entry[2] <= fill_entry[1];
    fill_entry[3] <= fill_entry[2];
    fill_word[1]  <= request_word;
    fill_word[2]  <= fill_word[1];
    fill_word[3]  <= fill_word[2];
    fill_bank     <= {fill_bank[2:1], request_word[0]};
  end

  // WORD READS
  // Tags compare against registered words, and one AND-OR per port gives the whole word.
  // A word landing from the bank in this cycle is read from the bank register, a cycle
  // before its entry holds it.
  logic [N-1:0] word_match [6];
  logic [5:0]   word_landing;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      word_landing[w] = fill_valid[3] && (fill_word[3] == word_tag[w]);
      word_state[w] = '0;
      for (int s = 0; s < 8; s++)
        word_state[w][s] = {7{word_landing[w]}} & fill_data[8*s +: 7];
      for (int e = 0; e < N; e++) begin
        word_match[w][e] = present[e] && (entry_tag[e] == word_tag[w]);
        for (int s = 0; s < 8; s++)
          word_state[w][s] = word_state[w][s] | ({7{word_match[w][e]}} & entry_state[e][s]);
      end
      word_hit[w] = (|word_match[w]) || word_landing[w];
    end
  end

  // ENTRY CONTROL
  logic [N-1:0] touched;
  logic [N-1:0] filled;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      filled[e]  = fill_valid[3] && (fill_entry[3] == IW'(e));
      touched[e] = (res_valid && in_use[e]) || (allocate && victim_onehot[e]) || ps_guard[e];
    end
  end

  always_ff @(posedge clk) begin
    if (srst || init_busy) begin
      entry_valid   <= '0;
      entry_pending <= '0;
      entry_dirty   <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (allocate && victim_onehot[e]) begin
          entry_valid[e]   <= 1'b1;
          entry_pending[e] <= 1'b1;
          entry_dirty[e]   <= 1'b0;
        end else begin
          if (filled[e])
            entry_pending[e] <= 1'b0;
          if (write_back && victim_onehot[e])
            entry_dirty[e] <= 1'b0;
          if (res_valid && ((update0 && hit_bin0[e]) || (update1 && (res_bin0 ? hit_one[e] : hit_zero[e]))))
            entry_dirty[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++)
      if (allocate && victim_onehot[e])
        entry_tag[e] <= request_word;
  end

  // LRU ORDER
  always_ff @(posedge clk) begin
    if (srst) begin
      for (int i = 0; i < N; i++)
        newer[i] <= '0;
    end else begin
      for (int i = 0; i < N; i++)
        for (int j = i + 1; j < N; j++)
          if (touched[i] && !touched[j])
            newer[i][j] <= 1'b1;
          else if (touched[j] && !touched[i])
            newer[i][j] <= 1'b0;
    end
  end

  // CONTEXT STATES
  // A fill lands only in a pending entry, which no lookup hits, so fills and
  // engine updates never meet. Bin 1's update wins when both bins use one context.
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      for (int s = 0; s < 8; s++) begin
        if (filled[e])
          entry_state[e][s] <= fill_data[8*s +: 7];
        else if (update1 && (res_bin0 ? (hit_one[e] && cmd.bin1_one.ctx[2:0] == 3'(s))
                                      : (hit_zero[e] && cmd.bin1_zero.ctx[2:0] == 3'(s))))
          entry_state[e][s] <= update1_state;
        else if (update0 && hit_bin0[e] && cmd.bin0.ctx[2:0] == 3'(s))
          entry_state[e][s] <= update0_state;
      end
    end
  end

  // HINT QUEUES
  always_ff @(posedge clk) begin
    if (srst || init_busy) begin
      ps_pending <= '0;
      pf_pending <= 1'b0;
    end else begin
      ps_pending <= ps_live;
      if (from_ps && allocate)
        ps_pending[ps_head] <= 1'b0;
      if (pf_valid) begin
        pf_pending <= 1'b1;
      end else if (from_pf && (drop_hint || allocate)) begin
        pf_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    // Fetched in decode order: mb_skip_flag, mb_field_decoding_flag, mb_type
    if (ps_fetch) begin
      ps_pending_word[0] <= ps_word[0];
      ps_pending_word[1] <= ps_word[1];
      ps_pending_word[2] <= ps_word[2];
    end
    if (pf_valid)
      pf_pending_word <= pf_ctx[8:3];
  end

  // BANK PORTS
  // Words are split by parity, word w at address w/2 of bank w mod 2. Reads,
  // write-backs and init writes issue in decision order on each bank, so a
  // write-back always reaches the bank before a later read of the same word.
  logic [1:0]       bank_men_q;
  logic [1:0]       bank_wen_q;
  logic [1:0]       bank_ren_q;
  logic [1:0][4:0]  bank_addr_q;
  logic [1:0][63:0] bank_din_q;
  logic [1:0]       issue_read;
  logic [1:0]       issue_write;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      issue_read[b]  = allocate && (request_word[0] == 1'(b));
      issue_write[b] = (write_back && (victim_bank == 1'(b))) || (init_write && (init_word[0] == 1'(b)));
    end
  end

  always_ff @(posedge clk_bank) begin
    for (int b = 0; b < 2; b++) begin
      if (srst) begin
        bank_men_q[b]  <= 1'b0;
        bank_wen_q[b]  <= 1'b0;
        bank_ren_q[b]  <= 1'b0;
        bank_addr_q[b] <= '0;
        bank_din_q[b]  <= '0;
      end else begin
        bank_men_q[b] <= issue_read[b] || issue_write[b];
        bank_wen_q[b] <= issue_write[b];
        bank_ren_q[b] <= issue_read[b];
        // The data input follows the victim whether or not it is written, which
        // keeps the action decision off the 64-bit data path.
        bank_din_q[b] <= init_write ? init_data : victim_data;
        if (init_write && init_word[0] == 1'(b))
          bank_addr_q[b] <= init_word[5:1];
        else if (issue_write[b])
          bank_addr_q[b] <= victim_tag[5:1];
        else if (issue_read[b])
          bank_addr_q[b] <= request_word[5:1];
      end
    end
  end

  sram_64x64 u_ctx_ram0 (
    .clk       (clk_bank),
    .rst_n     (!srst),
    .men       (bank_men_q[0]),
    .wen       (bank_wen_q[0]),
    .ren       (bank_ren_q[0]),
    .addr      ({1'b0, bank_addr_q[0]}),
    .din       (bank_din_q[0]),
    .rdata     (ctx_ram0_rdata),
    .bist_en   (ctx_ram0_bist_en),
    .bist_men  (ctx_ram0_bist_men),
    .bist_wen  (ctx_ram0_bist_wen),
    .bist_ren  (ctx_ram0_bist_ren),
    .bist_addr (ctx_ram0_bist_addr),
    .bist_din  (ctx_ram0_bist_din)
  );

  sram_64x64 u_ctx_ram1 (
    .clk       (clk_bank),
    .rst_n     (!srst),
    .men       (bank_men_q[1]),
    .wen       (bank_wen_q[1]),
    .ren       (bank_ren_q[1]),
    .addr      ({1'b0, bank_addr_q[1]}),
    .din       (bank_din_q[1]),
    .rdata     (ctx_ram1_rdata),
    .bist_en   (ctx_ram1_bist_en),
    .bist_men  (ctx_ram1_bist_men),
    .bist_wen  (ctx_ram1_bist_wen),
    .bist_ren  (ctx_ram1_bist_ren),
    .bist_addr (ctx_ram1_bist_addr),
    .bist_din  (ctx_ram1_bist_din)
  );

  // CLOCK REQUESTS
  assign active = srst || engine_active || init_busy || pf_valid || ps_fetch || (|ps_pending) || pf_pending
                  || (|fill_valid) || go || drop_hint;
  assign bank_active = srst || allocate || write_back || init_write || (|bank_men_q) || fill_valid[2];

endmodule
