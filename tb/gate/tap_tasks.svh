// TAP sequences of the tap_ctrl section, driven on the falling edge of tck and read on the rising edge.

task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_idle(input int cycles);
  logic unused;
  repeat (cycles) tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_reset();
  logic unused;
  repeat (5) tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_instruction(input logic [3:0] code);
  logic unused;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// Shifts the low n bits of value in and returns the n captured bits.
task automatic tap_data(input int n, input logic [255:0] value, output logic [255:0] captured);
  logic unused;
  captured = '0;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < n; i++) tap_step(i == n - 1, value[i], captured[i]);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask
