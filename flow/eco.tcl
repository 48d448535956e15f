set stage_input 5_2_drt
set corners {SS FF}
source [file join [file dirname [info script]] open.tcl]

# ROUTED DATABASE
# Extraction drops the router's patches, so the database is written before it.
write_db $::env(RESULTS)/5_3_eco.odb

# EXTRACTED TIMING
source [file join [file dirname [info script]] extract.tcl]
read_extracted $::env(RESULTS)/5_3_eco_routed.spef
read_clocked_sdc
puts "ECO: before"
report_corners
report_check_types -max_slew -max_capacitance -violators

# A route that the router left with more than a handful of markers is passed on unchanged, since
# routing it once more would not clear them.
set markers [route_violations $::env(REPORTS)/5_2_route_drc.rpt]
set marker_limit 20
set setup_misses [expr {[sta::worst_slack -max -scene SS] < 0}]
set hold_misses [expr {[sta::worst_slack -min -scene FF] < 0 || [sta::worst_slack -min -scene SS] < 0}]
if {$markers > $marker_limit} {
  puts "ECO: $markers router markers left, so the database passes on unchanged"
  exit 0
}
if {!$setup_misses && !$hold_misses && $markers == 0} {
  puts "ECO: no setup or hold miss on the extracted database, nothing changed"
  exit 0
}

# REPAIR
# Cells that stand keep their place; only new and resized cells are legalized.
set locked {}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# The whole reroute moved slack by up to 19 ps in run R11 (SS setup from a repair to 0 back to
# -14.6 ps, FF hold from +10 to -8.7 ps), so setup is repaired with 15 ps of margin. Hold keeps
# the flow's 10 ps, since 20 ps asked for 9,980 hold buffers.
global_route -start_incremental
repair_design
if {$setup_misses} {
  repair_timing -setup -setup_margin 15 -max_utilization 70
}
repair_hold

# A locked cell that the repair resized grows in place, which overlapped its neighbours in run
# R11, so resized cells are legalized with the new ones.
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every signal wire is removed and the router runs again inside the global route's guides, which
# the incremental global route renews for the nets that the repair touched. Rerouting only the
# touched nets on top of the old wires left the router's first pass with over three million
# markers and 43 GB in use (run R11), while the whole route had converged in 47 minutes.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt \
  -droute_end_iter 10 -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $::env(REPORTS)/5_3_eco_antennas.rpt
puts "ECO: [route_violations $::env(REPORTS)/5_3_eco_drc.rpt] router violations"

global_connect
write_db $::env(RESULTS)/5_3_eco.odb

# RESULT
read_extracted $::env(RESULTS)/5_3_eco.spef
puts "ECO: after"
report_corners
report_design_area
