set stage_input 5_1_grt
source [file join [file dirname [info script]] open.tcl]

# DETAILED ROUTE
# The router runs on the flow's thread count (NUM_CORES, 8 by default): at 14 threads its first
# pass peaked at 37 GB of the machine's 48.
# At this size a pass takes 30 to 50 minutes, so the router stops after its second and the markers
# left are reported and listed, not routed away at any cost.
detailed_route -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS)/5_2_maze.log \
  -droute_end_iter 2 -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt

# VIOLATIONS
puts "Route: [route_violations $::env(REPORTS)/5_2_route_drc.rpt] violations"

global_connect
write_db $::env(RESULTS)/5_2_drt.odb
