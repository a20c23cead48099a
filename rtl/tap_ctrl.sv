// IEEE 1149.1 test access port with the scan and memory BIST test registers.
module tap_ctrl (
  input  logic         tck,
  input  logic         trst_n,        // from the trst_n synchronizer
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         core_rst_n,    // clk domain reset, for the handshake
  output logic         scan_mode,
  output logic         bist_mode,
  output logic         bist_request,  // toggle, one per accepted start
  output logic [12:0]  bist_select,
  output logic         bist_solid,
  output logic         bist_checker,
  input  logic         bist_ack,      // toggle from mbist
  input  logic [130:0] bist_status    // held by mbist while bist_ack is settled
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // INSTRUCTIONS
  // Every other code, all ones included, selects the bypass register.
  localparam logic [3:0] INSTR_IDCODE       = 4'h1;
  localparam logic [3:0] INSTR_SCAN_MODE    = 4'h2;
  localparam logic [3:0] INSTR_MBIST_CTRL   = 4'h3;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h4;

  // Version 1, part number 0xCABA. The manufacturer field is zero, which has
  // even parity and so is never assigned by JEP106.
  localparam logic [31:0] IDCODE_VALUE = 32'h1CAB_A001;

  localparam int DR_WIDTH = 131;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [DR_WIDTH-1:0] dr_shift;
  logic [DR_WIDTH-1:0] dr_shifted;
  logic [DR_WIDTH-1:0] dr_capture;
  logic core_rst_seen_n;
  logic handshake_rst_n;
  logic ack_seen;
  logic busy;
  logic start_accepted;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // The two low bits capture 01 as the standard requires. The instruction
  // takes effect on the rising edge that leaves Update-IR.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= INSTR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // MBIST HANDSHAKE
  // Either reset clears the toggles on both sides, so a reset of one domain
  // alone can never look like a request or a completion.
  rst_sync u_core_rst_sync (
    .clk       (tck),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_seen_n)
  );

  assign handshake_rst_n = trst_n & core_rst_seen_n;

  sync_2ff u_ack_sync (
    .clk   (tck),
    .rst_n (handshake_rst_n),
    .d     (bist_ack),
    .q     (ack_seen)
  );

  assign busy = bist_request ^ ack_seen;

  // A start is taken only when bist_mode was already set before this update,
  // so the hold on the decode side is in place when the request arrives.
  assign start_accepted = (state == UPDATE_DR)
                          && (instruction == INSTR_MBIST_CTRL)
                          && dr_shift[1]
                          && dr_shift[0]
                          && bist_mode
                          && !busy;

  always_ff @(posedge tck or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bist_request <= 1'b0;
    end else if (start_accepted) begin
      bist_request <= !bist_request;
    end
  end

  // DATA REGISTER CAPTURE
  always_comb begin
    dr_capture = '0;
    case (instruction)
      INSTR_IDCODE:       dr_capture[31:0] = IDCODE_VALUE;
      INSTR_SCAN_MODE:    dr_capture[0] = scan_mode;
      INSTR_MBIST_CTRL:   dr_capture[16:0] = {bist_select, bist_checker, bist_solid, busy, bist_mode};
      INSTR_MBIST_STATUS: dr_capture = (busy || !core_rst_seen_n) ? '0 : bist_status;
      default:            dr_capture[0] = 1'b0;
    endcase
  end

  // DATA REGISTER SHIFT
  // One shift register serves every data register. The length is set by
  // where tdi enters, and tdo always takes bit 0.
  always_comb begin
    dr_shifted = {tdi, dr_shift[DR_WIDTH-1:1]};
    case (instruction)
      INSTR_IDCODE:       dr_shifted[31] = tdi;
      INSTR_MBIST_CTRL:   dr_shifted[16] = tdi;
      INSTR_MBIST_STATUS: ;
      default:            dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // TEST MODE REGISTERS
  // Test-Logic-Reset clears both modes, and the two modes exclude each other:
  // setting one while the other is set leaves it clear.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
      bist_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
      bist_mode <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == INSTR_SCAN_MODE) begin
        scan_mode <= dr_shift[0] && !bist_mode;
      end
      if (instruction == INSTR_MBIST_CTRL) begin
        bist_mode <= dr_shift[0] && !scan_mode;
      end
    end
  end

  // The run settings are the request's held data, so they stay put while a
  // request is outstanding.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_select <= '0;
      bist_solid <= 1'b0;
      bist_checker <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == INSTR_MBIST_CTRL) && !busy) begin
      bist_select <= dr_shift[16:4];
      bist_checker <= dr_shift[3];
      bist_solid <= dr_shift[2];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end
  end

endmodule
