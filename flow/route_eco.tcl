# ECO ON THE ROUTED DATABASE
# Sourced by the route stage after the detailed route, in the same session, so that the router
# takes up only the nets and cells that the repair changed. Run R11 showed the two other ways
# to fail: a new session that removes the wires of the touched nets and routes them beside the
# old ones left the router's first pass with over three million markers, and one that removes
# every wire and routes again converged but moved slack by up to 19 ps on the new wires.

proc eco_timing {label odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads 1 \
    [file join $::env(PROJECT_DIR) flow extract_db.tcl] > $::env(LOGS)/5_2_extract_$label.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_clocked_sdc
  puts "ECO: $label"
  report_corners
  report_check_types -max_slew -max_capacitance -violators
}

proc eco_misses {} {
  set setup [expr {[sta::worst_slack -max -scene SS] < 0}]
  set hold [expr {[sta::worst_slack -min -scene FF] < 0 || [sta::worst_slack -min -scene SS] < 0}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
  return [list $setup $hold $electrical]
}

proc route_eco {route_args marker_limit} {
  set block [ord::get_db_block]
  eco_timing before $::env(RESULTS)/5_2_route.odb $::env(RESULTS)/5_2_route.spef
  lassign [eco_misses] setup hold electrical
  set markers [route_violations $::env(REPORTS)/5_2_route_drc.rpt]
  if {$markers > $marker_limit} {
    puts "ECO: $markers router markers left, more than $marker_limit, so the route passes on unchanged"
    return 0
  }
  if {!$setup && !$hold && !$electrical} {
    puts "ECO: no setup, hold, slew or capacitance miss on the extracted route, nothing changed"
    return 0
  }

  # REPAIR
  # Cells that stand keep their place; new and resized cells are legalized. A locked cell that
  # the repair resizes grows in place and overlapped its neighbours in run R11.
  set locked {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  # No gate is cloned here. A clone is a new cell, and the legalization below puts it wherever
  # there is room among the locked cells, which the repair's estimate does not see: in run R14
  # the base's worst path ran through two clones in the directory lookup, one of them 134 um
  # from its driver, and read -114.5 ps after the reroute against +5.2 ps at the repair.
  if {$setup} {
    repair_timing -setup -setup_margin 5 -max_utilization 70 -skip_gate_cloning
  }
  repair_hold
  set resized 0
  foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  puts "ECO: $resized standing cells resized"
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_2_eco_congestion.rpt

  # REROUTE
  detailed_route -output_drc $::env(REPORTS)/5_2_eco_drc.rpt {*}$route_args
  puts "ECO: [route_violations $::env(REPORTS)/5_2_eco_drc.rpt] router violations after the reroute"
  return 1
}
