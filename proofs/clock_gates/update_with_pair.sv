// Holds where a context update comes only with a valid pair command.
module update_with_pair
  import cabac_pkg::*;
(
  input  pair_cmd_t cmd,
  input  logic      cmd_valid,
  input  logic      update0,
  input  logic      update1,
  output logic      holds
);

  assign holds = !(update0 || update1) || (cmd_valid && (cmd.op == CMD_PAIR));

endmodule
