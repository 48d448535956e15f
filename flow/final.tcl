set stage_input 6_1_fill
set corners {SS FF}
source [file join [file dirname [info script]] open.tcl]

# NET NAMES
# The ECO stage renames them already; this catches any left.
source [file join [file dirname [info script]] net_names.tcl]
puts "Final: [rename_nets_apart] nets renamed apart from their instances"

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
global_connect
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def

# EXTRACTION
source [file join [file dirname [info script]] extract.tcl]
read_extracted $::env(RESULTS)/6_final.spef
read_clocked_sdc

# TIMING
report_corners
report_clock_skew -digits 1
report_clock_latency -clocks {clk ring_clk} -digits 1
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/6_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/6_hold_paths.txt
report_checks -path_delay min -scenes SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/6_hold_paths_ss.txt

# POWER
# The platform gives M8 and M9 no resistance, which stops the power reports. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
report_power -scene SS

# AREA AND PLACEMENT
report_design_area
report_cell_usage
check_placement -verbose

# ROUTING
# The route stage's ECO writes a report of its own when it routes again.
set route_report $::env(REPORTS)/5_2_route_drc.rpt
if {[file exists $::env(REPORTS)/5_2_eco_drc.rpt]} {
  set route_report $::env(REPORTS)/5_2_eco_drc.rpt
}
puts "Final: [route_violations $route_report] violations left by the router ([file tail $route_report])"
