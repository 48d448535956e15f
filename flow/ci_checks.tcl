set stage_input 3_2_scan_stitch
source [file join [file dirname [info script]] open.tcl]
estimate_parasitics -placement
set failures 0

# CONSTRAINTS
# Every endpoint is timed and no clock, loop or generated clock is left in doubt.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $::env(REPORTS)/ci_check_setup.txt
set problems [string trim [exec cat $::env(REPORTS)/ci_check_setup.txt]]
if {$problems ne ""} {
  puts "CI: check_setup is not clean\n$problems"
  incr failures
} else {
  puts "CI: check_setup clean"
}

# MACROS
# Each macro is placed and fixed, inside the core, on the manufacturing grid and clear of the others.
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "CI: macro $name is not fixed ([$inst getPlacementStatus])"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CI: macro $name lies outside the core"
    incr bad_macros
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    puts "CI: macro $name is off the manufacturing grid"
    incr bad_macros
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CI: macro $name overlaps [$other getName]"
      incr bad_macros
    }
  }
}
puts "CI: [llength $macros] macros, $bad_macros problems"
if {[llength $macros] != 13 || $bad_macros} {
  incr failures
}

# SUPPLIES
# Every supply pin is on its net, and each net's grid reaches every instance and the block pins.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "CI: $unconnected supply pins unconnected"
if {$unconnected} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS)/ci_power_grid_$net.rpt} message]} {
    puts "CI: power grid of $net fails: $message"
    incr failures
  } else {
    puts "CI: power grid of $net connected"
  }
}

if {$failures} {
  error "CI: $failures checks failed"
}
puts "CI: all checks passed"
