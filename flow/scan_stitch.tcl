set stage_input 3_1_gpl
source [file join [file dirname [info script]] open.tcl]
source $::env(PROJECT_DIR)/scripts/scan.tcl

# CLOCK GATES
# The clock gate that drives a flop, or free for a flop on the ungated tree.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "flop [$inst getName] has no clock from a port or a clock gate"
}

# DOMAINS
# Chains 0 to 14 hold the clk domain and chain 15 the ring_clk domain, never both.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y [clock_gate $inst]]
  switch [clock_port $inst] {
    clk      { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default  { error "scan flop [$inst getName] has no clock from clk or ring_clk" }
  }
}
puts "Scan: [llength $core_flops] flops on clk, [llength $ring_flops] on ring_clk"

# ORDER BY LOCATION AND CLOCK GATE
# The core flops are cut by x into 15 stripes of equal count, chain 0 in the west. Each chain runs
# south through the west half of its stripe and back north through the east half, so that both
# ends lie near its pins on the north edge. The ring chain does the same over its own flops.
# Branches of the tree behind different clock gates arrive up to 50 ps apart at FF, and a shift
# path between two of them has no logic to cover that, so it misses hold. Each stripe is therefore
# taken one clock gate at a time (free flops as one more group), in the order of the group's
# median place along the path, and each group snakes along the path in rows 2 um deep.
proc order_stripe {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set top [lindex [lsort -integer -index 2 $flops] end 2]
  set groups [dict create]
  set index 0
  foreach entry $flops {
    lassign $entry inst x y gate
    if {$index < $half} {
      set position [expr {$top - $y}]
    } else {
      set position [expr {$top + $y}]
    }
    dict lappend groups $gate [list $inst $x $position]
    incr index
  }

  set keyed {}
  dict for {gate members} $groups {
    set members [lsort -integer -index 2 $members]
    lappend keyed [list [lindex $members [expr {[llength $members] / 2}] 2] $members]
  }

  set row_depth [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set order {}
  foreach group [lsort -integer -index 0 $keyed] {
    set rows [dict create]
    foreach member [lindex $group 1] {
      dict lappend rows [expr {[lindex $member 2] / $row_depth}] $member
    }
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set members [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} {
        set members [lreverse $members]
      }
      foreach member $members {
        lappend order [lindex $member 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [order_stripe [lrange $core_flops $first $last]]
}
lappend chains [order_stripe $ring_flops]

# CHAIN ENDS
# A chain never ends on a flop that receives crossing data, such as a synchronizer's first
# stage: the last flop that does not is moved to the end instead.
set domains [concat [lrepeat 15 clk] ring_clk]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set domain [lindex $domains $chain]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_crossing_receiver [lindex $flops $index] $domain]} break
  }
  if {$index < 0} {
    error "chain $chain has no flop that may end it"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  lset chains $chain $flops
}

# STITCHING
# SDFHx1 has QN only, so every flop inverts the shifted data.
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report "chain domain position instance"
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $source
    }
    puts $report "$chain [lindex $domains $chain] $position [$flop getName]"
    incr position
  }

  # scan_out leaves its constant for the last flop's output. Synthesis may have driven the
  # port from a tie cell through a buffer, and a buffer left behind would keep the port's name on
  # its output net, so the netlist would have two drivers on scan_out.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  set net $tied
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    set next "NULL"
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  $port connect $source
  puts "Scan: chain $chain on [lindex $domains $chain], [llength $flops] flops"
}
close $report

write_db $::env(RESULTS)/3_2_scan_stitch.odb
