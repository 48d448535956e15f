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
# one cell after it, gated or not. Gates and leaf buffers are SLVT, so that their delays match.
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

# Sizes by load, where 3 um of wire across the group counts as one register clock pin, so that
# every gate and buffer is loaded alike. The smallest buffer is BUFx2.
proc driver_master {kind group} {
  set xs {}
  set ys {}
  foreach sink $group {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {[llength $group] + $span / (3.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach {limit size} {4 1 9 2 15 3 20 4 1000 5} {
    if {$load <= $limit} {
      break
    }
  }
  if {$kind eq "gate"} {
    return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_SL]
  }

  # A BUFx4 near its load limit was 4.5 ps slower than the mean BUFx5 (study L1).
  if {$size == 4} {
    set size 5
  }
  return [[ord::get_db] findMaster BUFx[expr {max(2, $size)}]_ASAP7_75t_SL]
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
puts "Clock tree: [llength $gates] clock gates in SLVT, $clones more split off them"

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

# REPORTS
report_clock_latency -clocks {clk ring_clk} -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

global_connect
write_db $::env(RESULTS)/4_1_cts.odb
