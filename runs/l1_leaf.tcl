# Study L1 and trial L2 (runs/l1_leaf_delays.rst), on a tree-stage database, SS, placement parasitics.
# STUDY_MODE=measure: one line per clock gate or leaf buffer in STUDY_OUT: name master sinks in_arrival
#   out_arrival mean_sink max_sink min_sink x y (ps, max rise; um).
# STUDY_MODE=trial: every BUFx4 leaf buffer of clk set to BUFx5, timing before and after (no
#   legalization, no repair).
set stage_input $::env(STUDY_INPUT)
source flow/open.tcl
estimate_parasitics -placement
read_clocked_sdc
estimate_parasitics -placement
read_clocked_sdc
if {$::env(STUDY_MODE) eq "measure"} {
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
} else {
  proc summary {label} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
      [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    report_clock_skew -digits 1
    report_checks -path_delay max -group_path_count 1 -format end -digits 1
  }
  summary before
  set from [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set to [[ord::get_db] findMaster BUFx5_ASAP7_75t_SL]
  set n 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_group_clk_* [$inst getName]] && [$inst getMaster] eq $from} {
      $inst swapMaster $to
      incr n
    }
  }
  puts "swapped $n leaf buffers BUFx4 to BUFx5"
  estimate_parasitics -placement
  summary after
  report_checks -path_delay max -digits 1 -fields {cap slew} -format full_clock_expanded
}
