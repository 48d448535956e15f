# LIBRARIES
# Stages up to the clock tree time the slow corner alone. Later stages set corners to {SS FF}
# before sourcing this file, so that hold is repaired at the fast corner. The macros have one
# typical view, which serves both.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
if {![info exists corners]} {
  set corners SS
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# DESIGN
read_db $::env(RESULTS)/$stage_input.odb
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, which is M1. The tree is routed on M4 to M7.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# The spare gates are dont_touch, and every stage's global_connect would name each one.
suppress_message ODB 383
set tech [[ord::get_db] getTech]

# PIN ACCESS PADDING
# The complex gates below drew the router's M2 markers of run R7 at 3 to 28 times their share of
# the cell area. One free site on either side leaves room for the M2 access to their closely
# packed M1 pins. Padding is not kept in the database, so every stage sets it.
set_placement_padding -masters {AO221x* AO222x* AO32x* AO33x* OR5x* OA211x*} -left 1 -right 1

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7; M8 and M9 carry only the top power grid.
# The synthesized database has no tracks yet, so the floorplan sets these after making them.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
if {[llength [$block getTrackGrids]]} {
  set_layers
}

# PROPAGATED CLOCKS
# Once the tree is built the SDC is read a second time with the clocks propagated, so that the
# port budgets count from the registers' mean clock arrival. Parasitics must be estimated first.
proc read_clocked_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
}

# CORNER SUMMARY
proc report_corners {} {
  foreach corner $::corners {
    puts [format "Timing %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# ROUTER VIOLATIONS
# The router's report holds one block for each violation, opened by its type.
proc route_violations {report_file} {
  set violations 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  return $violations
}

# HOLD REPAIR
# Hold is signed off at both corners and binds at FF. The margin covers the step from estimated
# to extracted wires. Most misses are scan inputs next to a register on another branch of the
# tree. The HB delay cells, which the flow bars with the other weak cells, serve here, since
# they give the most delay for their area on paths that have setup to spare.
proc repair_hold {} {
  set delay_cells [get_lib_cells */HB*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 10 -max_utilization 70
  set_dont_use $delay_cells
}
