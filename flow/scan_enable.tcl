# SCAN ENABLE TREE
# Sourced by the repair stage, which builds the tree first, and by the clock tree stage, which
# builds it again after the clock gates have been copied: each copy takes its test enable from
# the original gate's net, so that a leaf of 9 pins grew to 47 pins over 75 x 42 um and drove
# them at 418 ps of slew at SS on the routed spec layout (run R17, limit 320 ps); built again,
# no pin was over the limit at the placement estimate (trial E2).
# Left to repair_design, the 16,000 scan enable pins hang on one chain of about twenty buffers,
# which takes over a nanosecond. They get a tree instead: leaves of at most 16 pins, then levels
# of at most 12 buffers, each buffer at the centre of what it drives. Clusters come from halving
# the group across its longer side until they are small enough. A leaf of 18 pins over 64 um
# ended at 331 ps of slew at SS on the routed spec layout (limit 320 ps), so leaves stay smaller.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm scan_en] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set root [[$port_buffer findITerm Y] getNet]
  # Buffers left from synthesis are taken out first.
  set items {}
  set nets [list $root]
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        lappend nets $net
        break
      }
    }
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set place [$iterm getAvgXY]
      lappend items [list [lindex $place 1] [lindex $place 2] $iterm]
    }
  }
  puts "Scan enable tree: $removed buffers of synthesis removed"
  set pins [llength $items]
  set level 0
  set limit 16
  set master [$db findMaster BUFx12f_ASAP7_75t_R]
  while {[llength $items] > 12} {
    set next {}
    set index 0
    foreach cluster [split_by_place $items $limit] {
      set name "scan_enable_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $item 0]
        incr y [lindex $item 1]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      lappend next [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}] [$buffer findITerm A]]
      incr index
    }
    puts "Scan enable tree: level $level has $index buffers"
    set items $next
    set limit 12
    set master [$db findMaster BUFx16f_ASAP7_75t_R]
    incr level
  }
  puts "Scan enable tree: $pins pins under $level levels"
}
