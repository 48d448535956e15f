set stage_input 5_1_grt
set corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_eco.tcl]
file delete -force $::env(REPORTS)/5_2_eco_drc.rpt

# DETAILED ROUTE
# The router runs on ROUTE_CORES threads (NUM_CORES unless set): at 14 threads its first pass
# peaked at 37 GB of the machine's 48, and at 12 threads in run R11 at 33.0 GB.
# In run R9 the passes left 35,041, 6,024, 4,854, 288, 4, 3 and 3 markers, the last three on clock
# root nets, and the eighth pass, on stubborn tiles, cleared them: 4 hours on 8 threads, 39.7 GB at
# the peak. The router stops after its eleventh pass at the latest.
set route_args {-droute_end_iter 10 -drc_report_iter_step 1 -verbose 1}
detailed_route -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS)/5_2_maze.log {*}$route_args
check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt

# VIOLATIONS
puts "Route: [route_violations $::env(REPORTS)/5_2_route_drc.rpt] violations"

# The route as the router left it, kept for inspection; the ECO starts from its extraction.
global_connect
write_db $::env(RESULTS)/5_2_route.odb

# ECO
# The stage's database holds the route after the ECO. The next stage reads back its extraction.
if {[route_eco $route_args 20]} {
  check_antennas -report_file $::env(REPORTS)/5_2_eco_antennas.rpt
}
global_connect
write_db $::env(RESULTS)/5_2_drt.odb
