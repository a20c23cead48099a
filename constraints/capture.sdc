# CLOCKS
# In scan mode the clock muxes put tck on the clk and ring_clk trees, so tck is the only clock.
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Capture: scan_en is left free, because the tester lowers it for the capture pulse and raises it again on tck.
# Its paths to every scan enable pin are then timed against the 25 ns port budget, setup and hold.
# scan_mode is a TAP register, so it is held at its output pin rather than at the clock mux selects. From there the
# value also reaches the reset bypasses and the scan output gates, which a case on the selects alone would leave free.
set_case_analysis 1 [get_pins -of_objects [get_nets u_tap_ctrl.scan_mode] -filter "direction == output"]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# TCK: ALL PORTS
# The tester drives every input and strobes every output on tck, the resets included, which pass their
# synchronizers raw in scan mode. clk and ring_clk lead only to the clock muxes and are left out.
set test [at_mean_arrival tck]
set inputs [get_ports -filter "direction == input" {bs_* se_ready ring_in_* ring_rst_n rst_n trst_n tms tdi scan_en scan_in[*]}]
set outputs [get_ports -filter "direction == output" {bs_ready se_* ring_out_* ring_irq scan_out[*]}]
set_input_delay {*}$test -max 25.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 25.0 $outputs
set_output_delay {*}$test -min 0.0 $outputs
# TDO changes on the falling edge of tck, as IEEE 1149.1 requires, so its budget counts from that edge. Against the
# rising edge the launch at 25 ns would leave no time for the 25 ns budget.
set_output_delay {*}$test -clock_fall -max 25.0 [get_ports tdo]
set_output_delay {*}$test -clock_fall -min 0.0 [get_ports tdo]
