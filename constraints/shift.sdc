# CLOCKS
# The tester shifts both domains at 100 MHz, each chain on its own functional clock. Crossings and
# asynchronous inputs keep the functional clock's bound, which the 850 MHz grade sets through
# CLK_PERIOD_PS.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set crossing_bound $::env(CLK_PERIOD_PS)
} else {
  set crossing_bound 1250
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" mesh_*]
set_load 10 [get_ports -filter "direction == output" {mem_* ring_out_* scan_out*}]

# MODE
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]   ;# every scan flop takes its scan input

# SCAN PORTS
# Chains 0 to 14 shift on clk and chain 15 on ring_clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 4500 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 4500 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# The functional budgets stay in force, so that no port is left unconstrained while shifting.
set west_inputs [get_ports -filter "direction == input" mesh_*]
set west_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 500 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

set east_inputs [get_ports -filter "direction == input" mem_*]
set east_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max 625 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 625 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# CLOCK CROSSINGS
# Chains never mix domains, so the only paths between clk and ring_clk are the functional
# synchronizers and held data, bounded as in functional mode and without a hold relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]   ;# asynchronous crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]   ;# asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]   ;# no hold relation across the crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]   ;# no hold relation across the crossing

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n assert asynchronously and are released through their own reset synchronizers.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]   ;# asynchronous assertion
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]   ;# release is synchronized inside
