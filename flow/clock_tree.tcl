set stage_input 3_4_dpl
source [file join [file dirname [info script]] open.tcl]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart from the registers.
# Their clock pins are taken off clk for the build and joined to the register tree after it.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins taken off clk"

# CLOCK GATES AND LEAF BUFFERS
# Synthesis gives one gate to each enable, and the largest drive over 250 registers across the
# core. The registers behind each gate are split by place into groups of at most 16 within
# 40 um, and every group gets a gate of its own at its centre, with the same enable and test
# enable. The original instance keeps the first group, and the others take its name with a
# suffix. Ungated registers are grouped the same way, each group behind a buffer at its centre.
# Gates and leaf buffers then stand at one level of the tree, and their registers are clocked
# one cell after it, gated or not.
set group_size 16
set group_span [expr {40 * [$block getDbUnitsPerMicron]}]

proc sink_groups {sinks size span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count <= $size && $width + $height <= $span || $count < 2} {
    return [list $sinks]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {round(double($count) * ($parts / 2) / $parts)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  return [concat [sink_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [sink_groups [lrange $sorted $first end] $size $span]]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $sinks
}

# A driver of a group goes to the group's centre, and takes its registers off the old net.
proc drive_group {inst net group} {
  set x 0
  set y 0
  foreach sink $group {
    lassign $sink iterm sink_x sink_y
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

# DRIVER SIZING
# Gates and leaf buffers are sized for one delay, not for a load, so that every group of registers
# is clocked alike one cell after the tree. The models are the library's SS delay and output slew
# for a 40 ps input slew, fitted over 2 to 20 fF: {intrinsic delay, ps/fF, intrinsic slew, ps/fF}.
# ICGx1 and BUFx2 also come in LVT and RVT, as the slower drivers that groups of one to four
# registers need to reach the delay. The x4 buffer is slower than the x3 below 12 fF.
set driver_delay 37.0   ;# ps at SS, ICGx5 at a full group of 16
set driver_slew_limit 75.0   ;# ps at SS, about 54 ps at TT
set driver_models {
  gate {
    ICGx1_ASAP7_75t_R {23.7 6.41 5.7 14.02}
    ICGx2_ASAP7_75t_R {27.3 3.25 6.0 6.98}
    ICGx1_ASAP7_75t_L {16.6 5.09 4.9 11.41}
    ICGx2_ASAP7_75t_L {19.5 2.59 5.4 5.68}
    ICGx1_ASAP7_75t_SL {12.6 4.31 4.6 9.84}
    ICGx2_ASAP7_75t_SL {14.9 2.19 5.2 4.89}
    ICGx3_ASAP7_75t_SL {17.6 1.49 6.8 3.21}
    ICGx4_ASAP7_75t_SL {19.7 1.15 7.8 2.36}
    ICGx5_ASAP7_75t_SL {21.9 0.95 9.3 1.88}
  }
  buffer {
    BUFx2_ASAP7_75t_R {32.8 3.24 6.5 6.99}
    BUFx2_ASAP7_75t_L {24.8 2.58 6.0 5.66}
    BUFx2_ASAP7_75t_SL {19.6 2.17 5.9 4.86}
    BUFx3_ASAP7_75t_SL {18.8 1.47 6.6 3.21}
    BUFx4_ASAP7_75t_SL {27.4 1.13 10.7 2.31}
    BUFx5_ASAP7_75t_SL {24.3 0.91 9.9 1.85}
    BUFx6f_ASAP7_75t_SL {17.7 0.76 7.4 1.55}
  }
}

# The master whose delay at load (fF) comes nearest to the delay wanted, among those whose slew
# stays within the limit. Offsets carry a measured driver's difference from its model.
proc pick_master {kind load wanted {delay_offset 0} {slew_offset 0}} {
  set best ""
  set best_error 0
  set fastest ""
  set fastest_slew 0
  dict for {master model} [dict get $::driver_models $kind] {
    lassign $model delay_base delay_slope slew_base slew_slope
    set delay [expr {$delay_base + $delay_slope * $load + $delay_offset}]
    set slew [expr {$slew_base + $slew_slope * $load + $slew_offset}]
    if {$fastest eq "" || $slew < $fastest_slew} {
      set fastest $master
      set fastest_slew $slew
    }
    if {$slew > $::driver_slew_limit} continue
    set error [expr {abs($delay - $wanted)}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  return [expr {$best eq "" ? $fastest : $best}]
}

proc model_delay {kind master load} {
  lassign [dict get $::driver_models $kind $master] delay_base delay_slope
  return [expr {$delay_base + $delay_slope * $load}]
}

proc model_slew {kind master load} {
  lassign [dict get $::driver_models $kind $master] delay_base delay_slope slew_base slew_slope
  return [expr {$slew_base + $slew_slope * $load}]
}

# Before the tree the load is estimated: 0.45 fF for each register clock pin and 0.3 fF for each
# um of the group's half-perimeter, since its clock wire on M5 runs about 1.7 times that.
proc driver_master {kind group} {
  set xs {}
  set ys {}
  foreach sink $group {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {0.45 * [llength $group] + 0.3 * $span / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [[ord::get_db] findMaster [pick_master $kind $load $::driver_delay]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [sink_groups [clock_sinks $output] $group_size $group_span] {
    if {$index == 0} {
      set inst $gate
      set net $output
      $inst swapMaster [driver_master gate $group]
    } else {
      set inst [odb::dbInst_create $block [driver_master gate $group] "[$gate getName]_split$index"]
      set net [odb::dbNet_create $block "[$output getName]_split$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$inst findITerm GCLK] connect $net
      incr clones
    }
    drive_group $inst $net $group
    incr index
  }
}
puts "Clock tree: [llength $gates] clock gates, $clones more split off them"

set buffers 0
foreach clock {clk ring_clk} {
  set root [[$block findBTerm $clock] getNet]
  foreach group [sink_groups [clock_sinks $root] $group_size $group_span] {
    set inst [odb::dbInst_create $block [driver_master buffer $group] clkbuf_group_${clock}_$buffers]
    set net [odb::dbNet_create $block clknet_group_${clock}_$buffers]
    $net setSigType CLOCK
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
    drive_group $inst $net $group
    incr buffers
  }
}
puts "Clock tree: $buffers leaf buffers for ungated registers"

# ROOM FOR THE GATE COPIES
# Global placement did not see the gate copies and leaf buffers, which stand among the densest
# registers. An incremental global placement at the flow's target density makes room for them:
# it places the cells that are not placed, here the new ones, and then spreads the whole. It is
# not timing-driven, since that mode would rebuffer every net and take out the scan enable tree
# and the repair buffers of the placement stages (run P3).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {_split[0-9]+$} $name] || [string match clkbuf_group_* $name]} {
    $inst setPlacementStatus NONE
  }
}
global_placement -incremental -density 0.52

# GROUPS AGAIN
# The registers have moved, and a group of 16 may now spread over more than 40 um (run P3b: a
# clock pin slew of 204.6 ps at SS; sizing the old groups again still left 62.5 ps, run P3c).
# The registers behind each gate and its copies, and the ungated registers of each clock, are
# therefore grouped again where they now stand, by the same rule. The drivers are reused in order,
# new copies take the next free suffix, drivers left without a group are removed, and each driver
# is sized for its new group and set at its centre.
proc regroup {members sinks make remove} {
  global group_size group_span
  set made 0
  set removed 0
  set index 0
  foreach group [sink_groups $sinks $group_size $group_span] {
    if {$index < [llength $members]} {
      lassign [lindex $members $index] inst net kind
    } else {
      lassign [{*}$make] inst net kind
      incr made
    }
    $inst swapMaster [driver_master $kind $group]
    drive_group $inst $net $group
    incr index
  }
  foreach member [lrange $members $index end] {
    {*}$remove {*}$member
    incr removed
  }
  return [list $made $removed]
}

proc remove_driver {inst net kind} {
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc make_gate_copy {gate suffix} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$suffix"]
  set net [odb::dbNet_create $block "[$output getName]_split$suffix"]
  $net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$inst findITerm GCLK] connect $net
  return [list $inst $net gate]
}

proc make_leaf_buffer {clock suffix} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] clkbuf_group_${clock}_$suffix]
  set net [odb::dbNet_create $block clknet_group_${clock}_$suffix]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$block findBTerm $clock] getNet]
  [$inst findITerm Y] connect $net
  return [list $inst $net buffer]
}

set families [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set suffix 0
    regexp {^(.*)_split([0-9]+)$} $name -> name suffix
    dict lappend families $name [list $suffix $inst]
  }
}
set made 0
set removed 0
dict for {name family} $families {
  set members {}
  set sinks {}
  foreach member [lsort -integer -index 0 $family] {
    set inst [lindex $member 1]
    set net [[$inst findITerm GCLK] getNet]
    lappend members [list $inst $net gate]
    lappend sinks {*}[clock_sinks $net]
  }
  if {![llength $sinks]} continue
  set gate [lindex $members 0 0]
  set next [expr {[lindex [lsort -integer -index 0 $family] end 0] + 1}]
  set ::copy_suffix $next
  lassign [regroup $members $sinks [list apply {{gate} {
    set suffix $::copy_suffix
    incr ::copy_suffix
    return [make_gate_copy $gate $suffix]
  }} $gate] remove_driver] more fewer
  incr made $more
  incr removed $fewer
}
puts "Clock tree: gates grouped again, $made copies added, $removed removed"

set made 0
set removed 0
set ::buffer_suffix $buffers
foreach clock {clk ring_clk} {
  set members {}
  set sinks {}
  foreach inst [$block getInsts] {
    if {[regexp "^clkbuf_group_${clock}_(\\d+)\$" [$inst getName] -> suffix]} {
      set net [[$inst findITerm Y] getNet]
      lappend members [list $suffix $inst $net buffer]
      lappend sinks {*}[clock_sinks $net]
    }
  }
  set members [lmap member [lsort -integer -index 0 $members] {lrange $member 1 end}]
  if {![llength $sinks]} continue
  lassign [regroup $members $sinks [list apply {{clock} {
    set suffix $::buffer_suffix
    incr ::buffer_suffix
    return [make_leaf_buffer $clock $suffix]
  }} $clock] remove_driver] more fewer
  incr made $more
  incr removed $fewer
}
puts "Clock tree: leaf buffers grouped again, $made added, $removed removed"

# SCAN ENABLE TREE AGAIN
# Each gate copy took its test enable from the original gate's net, a leaf of the scan enable
# tree, which can now hold dozens of pins spread across the groups. The tree is built again for
# the gates and registers where they now stand, by the repair stage's rule.
source [file join [file dirname [info script]] scan_enable.tcl]
build_scan_enable_tree
detailed_placement -max_displacement {200 100}

# TREE
# The tree takes the gates and leaf buffers as its sinks and builds nothing below them. A gate's
# clock pin loads like five register clock pins, so the clusters above them are small.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 35 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -clk_nets {clk ring_clk} -no_insertion_delay -repair_clock_nets

# LEAVES OF THE REGISTER TREE
# A leaf is a net of the ungated clk tree that drives register clock pins. The search stops at
# clock gates, so that no macro is hung behind an enable.
proc tree_leaves {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[regexp {^(BUF|INV)} $name]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$output getNet]]
      }
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}
set leaves [tree_leaves $clock_net]
puts "Clock tree: [llength $leaves] leaf nets drive ungated registers"

# MACROS ON THE REGISTER TREE
# A macro clock pin loads like some forty register clock pins, so each macro gets a BUFx12 of its
# own on the input net of the nearest leaf buffer. The macro is then clocked at the depth of the
# registers beside it. The buffer starts on the macro's clock pin, and legalization takes it to
# the nearest row, at the mouth of the pin channel.
set macros {}
foreach iterm $macro_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name pins} $macros {
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s, beside leaf %s, %.1f um away" $name [$net getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr count
}

# LEGALIZATION
# The tree's buffers and the macro buffers may start over a macro or a keep-out.
detailed_placement -max_displacement {200 100}
check_placement -verbose

# PARASITICS
# The estimate leaves out nets of ideal clocks, so it is made again once the clocks are
# propagated, and the port budgets are then read against the clock wires too.
estimate_parasitics -placement
read_clocked_sdc
estimate_parasitics -placement
read_clocked_sdc

# LAST LEVEL BALANCE
# The tree balances the inputs of the gates and leaf buffers, not their registers. Each round
# measures the mean arrival at every driver's registers, takes the median of each clock as its
# target, and resizes each driver for the delay that brings its registers to it. A driver's
# measured delay and slew, less its model's at the net's load, offset the model. A resize must
# gain at least 1 ps, and three rounds settle it.
proc group_arrival {pins} {
  set sum 0.0
  set slew 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list [expr {$sum / [llength $pins]}] $slew]
}

set drivers {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign {gate CLK GCLK} kind input output
  } elseif {[string match clkbuf_group_* [$inst getName]]} {
    lassign {buffer A Y} kind input output
  } else {
    continue
  }
  set pins {}
  foreach sink [clock_sinks [[$inst findITerm $output] getNet]] {
    set iterm [lindex $sink 0]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {![llength $pins]} continue
  set clock [get_property [lindex [get_property [lindex $pins 0] clocks] 0] name]
  lappend drivers [list $inst $kind $input $output $clock $pins]
}

set scene [sta::cmd_scene]
foreach round {1 2 3} {
  set timings {}
  set means [dict create]
  foreach driver $drivers {
    lassign $driver inst kind input output clock pins
    set name [$inst getName]
    lassign [group_arrival $pins] mean slew
    set start [get_property [get_pins $name/$input] arrival_max_rise]
    set load [expr {[[get_nets -of_objects [get_pins $name/$output]] capacitance $scene max] * 1e15}]
    lappend timings [list $inst $kind $clock $start $mean $slew $load]
    dict lappend means $clock $mean
  }
  set targets [dict map {clock values} $means {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
  }]
  set resized 0
  foreach timing $timings {
    lassign $timing inst kind clock start mean slew load
    set master [[$inst getMaster] getName]
    set delay [expr {$mean - $start}]
    set wanted [expr {[dict get $targets $clock] - $start}]
    set delay_offset [expr {$delay - [model_delay $kind $master $load]}]
    set slew_offset [expr {$slew - [model_slew $kind $master $load]}]
    set choice [pick_master $kind $load $wanted $delay_offset $slew_offset]
    set gain [expr {abs($delay - $wanted) - abs([model_delay $kind $choice $load] + $delay_offset - $wanted)}]
    if {$choice ne $master && ($gain >= 1.0 || $slew > $::driver_slew_limit)} {
      $inst swapMaster [[ord::get_db] findMaster $choice]
      incr resized
    }
  }
  set spread [lsort -real [dict get $means clk]]
  puts [format "Clock tree: balance round %d, clk target %.1f ps, group means %.1f to %.1f ps, %d drivers resized" \
    $round [dict get $targets clk] [lindex $spread 0] [lindex $spread end] $resized]
}

# The resized drivers may overlap their neighbours.
detailed_placement -max_displacement {200 100}
check_placement -verbose
estimate_parasitics -placement
read_clocked_sdc

# REPORTS
report_clock_latency -clocks {clk ring_clk} -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

global_connect
write_db $::env(RESULTS)/4_1_cts.odb
