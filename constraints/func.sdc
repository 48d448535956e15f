# CLOCKS
# The 850 MHz grade and the base revision's flow set CLK_PERIOD_PS to 1176. Crossings and
# asynchronous inputs are bounded by the same time.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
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
# The flow leaves scan_en free so that shift paths are repaired too.
if {![info exists ::flow_scan_en_free] || !$::flow_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]   ;# functional mode runs with scan_en low
}

# WEST MESH PORTS ON CLK
source /opt/signoff/sdc.tcl
set west_inputs [get_ports -filter "direction == input" mesh_*]
set west_outputs [get_ports -filter "direction == output" mesh_*]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 500 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST MEMORY PORTS ON CLK
set east_inputs [get_ports -filter "direction == input" mem_*]
set east_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max 625 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 625 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# RING PORTS ON RING_CLK
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN DATA PORTS
# With scan_en low no flop takes its scan input and the tester does not sample scan_out. The
# ports keep the west edge's 500 ps budget against their chain's clock, so that no endpoint goes
# untimed.
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 500 $core_scan_ports
set_input_delay {*}$outside -min 0 $core_scan_ports
set_output_delay {*}$outside -max 500 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a two-flop synchronizer or data held stable
# while a toggle crosses, so the path is only bounded in length and has no hold relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]   ;# asynchronous crossing
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]   ;# asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]   ;# no hold relation across the crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]   ;# no hold relation across the crossing

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n assert asynchronously and are released through their own reset synchronizers,
# so they are bounded like a crossing and carry no hold relation.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]   ;# asynchronous assertion
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]   ;# release is synchronized inside
