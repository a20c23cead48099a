# CLOCKS
create_clock -name clk -period 7.518 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# BIST mode: scan_en is a port and held low.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is a TAP register, so it is held at its output pin rather than at the clock mux selects. From there the
# value also reaches the reset bypasses and the scan output gates, which a case on the selects alone would leave free.
set_case_analysis 0 [get_pins -of_objects [get_nets u_tap_ctrl.scan_mode] -filter "direction == output"]
# bist_mode is held at its TAP register output for the same reason: it feeds the decode hold as well as the macro gates.
set_case_analysis 1 [get_pins -of_objects [get_nets u_tap_ctrl.bist_mode] -filter "direction == output"]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK: BITSTREAM INPUT
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.0 [get_ports {bs_data[*] bs_last bs_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {bs_data[*] bs_last bs_valid}]
set_output_delay {*}$core -max 3.0 [get_ports bs_ready]
set_output_delay {*}$core -min 0.0 [get_ports bs_ready]

# CLK: SYNTAX OUTPUT
set_output_delay {*}$core -max 3.4 [get_ports {se_data[*] se_last se_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {se_data[*] se_last se_valid}]
set_input_delay {*}$core -max 3.4 [get_ports se_ready]
set_input_delay {*}$core -min 0.0 [get_ports se_ready]

# RING_CLK: RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_valid ring_out_sop ring_out_data[*] ring_irq}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_sop ring_out_data[*] ring_irq}]

# TCK: TAP AND SCAN
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 25.0 [get_ports {tms tdi scan_en scan_in[*]}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi scan_en scan_in[*]}]
set_output_delay {*}$test -max 25.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0.0 [get_ports {scan_out[*]}]
# With scan_en held low the scan inputs reach only the scan data pins at the heads of the chains, which the flops
# then ignore, so they are held too. The tester drives them on tck in shift mode, where they are timed.
set_case_analysis 0 [get_ports {scan_in[*]}]
# TDO changes on the falling edge of tck, as IEEE 1149.1 requires, so its budget counts from that edge. Against the
# rising edge the launch at 25 ns would leave no time for the 25 ns budget.
set_output_delay {*}$test -clock_fall -max 25.0 [get_ports tdo]
set_output_delay {*}$test -clock_fall -min 0.0 [get_ports tdo]

# RESETS
# The three reset ports are asynchronous and each enters through its own two-flop synchronizer. They keep a bound of
# one core period for wire and skew, and have no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# CROSSINGS
# clk, ring_clk and tck are mutually asynchronous. Every crossing passes a synchronizer, a held-data toggle handshake
# or the Gray-pointer FIFO, so each path is bounded to one core period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {ring_clk tck}] -to [get_clocks clk]
# Crossings into clk have no hold relation with their launch clock.
set_false_path -hold -from [get_clocks {ring_clk tck}] -to [get_clocks clk]
# Crossings into ring_clk, bounded as above.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {clk tck}] -to [get_clocks ring_clk]
# Crossings into ring_clk have no hold relation with their launch clock.
set_false_path -hold -from [get_clocks {clk tck}] -to [get_clocks ring_clk]
# Crossings into tck, bounded as above.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {clk ring_clk}] -to [get_clocks tck]
# Crossings into tck have no hold relation with their launch clock.
set_false_path -hold -from [get_clocks {clk ring_clk}] -to [get_clocks tck]
