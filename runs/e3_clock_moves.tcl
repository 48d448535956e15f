set stage_input 5_3_eco
set corners {SS FF}
source $::env(PROJECT_DIR)/flow/open.tcl
foreach corner $corners { read_spef -corner $corner $::env(RESULTS)/5_3_eco_routed.spef }
read_clocked_sdc
proc hold_met {} { expr {[sta::worst_slack -min -scene FF] >= 0 && [sta::worst_slack -min -scene SS] >= 0} }
proc clock_pin_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
puts "start SS WNS [sta::worst_slack -max -scene SS]"
set tried {}
for {set i 0} {$i < 40} {incr i} {
  if {[sta::worst_slack -max -scene SS] >= 0} break
  set pe [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0]
  set ep [get_property $pe endpoint]
  set net ""
  foreach pin [get_pins -of_objects [get_cells -of_objects $ep]] { if {[get_property $pin is_register_clock]} { set net [get_nets -of_objects $pin] } }
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set name [$inst getName]
  if {[dict exists $tried $name]} { puts "$name tried already: stop"; break }
  dict set tried $name 1
  set m [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(SL|R|L)$} $m -> base vt
  set before [sta::worst_slack -max -scene SS]
  set best $m
  set bestw $before
  foreach f {R L} {
    if {$f eq $vt} continue
    if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$f]]} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_$f] 0]
    set w [sta::worst_slack -max -scene SS]
    set s [clock_pin_slew $net]
    set h [hold_met]
    puts [format "  try %s %s -> %s: WNS %.1f slew %.1f hold %s" $name $m ${base}_ASAP7_75t_$f $w $s $h]
    if {$h && $s <= 55 && $w > $bestw} { set best ${base}_ASAP7_75t_$f; set bestw $w }
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
  puts [format "move %s for %s: %s -> %s, WNS %.1f -> %.1f" $name [get_full_name $ep] $m $best $before [sta::worst_slack -max -scene SS]]
  if {$best eq $m} { puts "no gain: stop"; break }
}
proc launch_try {name} {
  set inst [[ord::get_db_block] findInst $name]
  set m [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(SL|R|L)$} $m -> base vt
  set before [sta::worst_slack -max -scene SS]
  replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  puts [format "launch %s %s -> SL: WNS %.1f -> %.1f hold SS %.1f FF %.1f" $name $m $before [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
  set pe [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0]
  puts "  worst now [get_full_name [get_property $pe endpoint]] <- [get_full_name [get_property $pe startpoint]]"
}
launch_try clkbuf_leaf_31_clk
puts "end SS WNS [sta::worst_slack -max -scene SS] hold SS [sta::worst_slack -min -scene SS] FF [sta::worst_slack -min -scene FF]"
report_tns -digits 1
