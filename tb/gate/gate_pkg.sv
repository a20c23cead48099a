package gate_pkg;
  int unsigned macro_count;
  int unsigned unknown_errors;
  int unsigned rule_errors;
  int unsigned bist_cycles_max;
  event sample;
endpackage
