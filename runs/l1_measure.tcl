# Study: leaf clock drivers (clock gates and leaf buffers) of a tree-stage database.
# Prints one line per driver: name master sinks in_arrival out_arrival mean_sink max_sink min_sink (ps, SS, max rise).
set stage_input $::env(STUDY_INPUT)
source flow/open.tcl
estimate_parasitics -placement
read_clocked_sdc
estimate_parasitics -placement
read_clocked_sdc
proc arr {pin} {
  set v [get_property [get_pins $pin] arrival_max_rise]
  return $v
}
set out [open $::env(STUDY_OUT) w]
set n 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[string match ICG* $m]} {
    set in CLK; set o GCLK
  } elseif {[string match clkbuf_group_* [$inst getName]]} {
    set in A; set o Y
  } else continue
  set net [[$inst findITerm $o] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal] || [$it getIoType] eq "INPUT"} {
      if {[$it getInst] ne $inst} { lappend sinks "[[$it getInst] getName]/[[$it getMTerm] getName]" }
    }
  }
  if {![llength $sinks]} continue
  set name [$inst getName]
  set a_in [arr "$name/$in"]
  set a_out [arr "$name/$o"]
  set vals {}
  foreach s $sinks { lappend vals [arr $s] }
  set sum 0.0; foreach v $vals { set sum [expr {$sum + $v}] }
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %d %.2f %.2f %.2f %.2f %.2f %.1f %.1f" $name $m [llength $sinks] $a_in $a_out \
    [expr {$sum / [llength $vals]}] [tcl::mathfunc::max {*}$vals] [tcl::mathfunc::min {*}$vals] [expr {$x/1000.0}] [expr {$y/1000.0}]]
  incr n
}
close $out
puts "measured $n drivers"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
