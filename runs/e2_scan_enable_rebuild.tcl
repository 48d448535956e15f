# Trial E2 (runs/e2_scan_enable_rebuild.rst): the scan enable tree built again on a database after the clock tree stage.
# TRIAL_PROCS names a file with the procs split_by_place and build_scan_enable_tree of flow/repair.tcl.
set stage_input 4_1_cts
source $::env(PROJECT_DIR)/flow/open.tcl
source $::env(TRIAL_PROCS)
estimate_parasitics -placement

proc se_report {label} {
  set biggest 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match scan_enable_tree_0_* [$net getName]]} {
      set loads 0
      foreach it [$net getITerms] { if {[$it isInputSignal]} { incr loads } }
      if {$loads > $biggest} { set biggest $loads }
    }
  }
  puts "SE $label: largest leaf $biggest loads, [sta::max_slew_violation_count] pins over the slew limit"
  report_check_types -max_slew -violators
}
se_report before
build_scan_enable_tree
global_connect
detailed_placement -max_displacement {200 100}
estimate_parasitics -placement
se_report after
