set stage_input 2_1_floorplan
source [file join [file dirname [info script]] open.tcl]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# Macro pins are on M4 every 0.288 um, so each row of macros starts on the 0.048 um M4 grid in y
# and on a site in x.
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $grid}]]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

# DIRECTORY WAYS
# Four mirrored pairs flush with the north edge. In each pair the R180 way has its pins on its
# east side and the MX way on its west side, so both face a 10 um channel between them. Both are
# flipped north to south, which puts the address, enable and clock pins at the south mouth of the
# channel, beside the way port logic, and the read data 24 to 42 um up the channel. In R0 and MY the
# address pins sat 40 um up a channel that takes no cells, and their repeaters were placed far
# away.
set ways [macros_of fakeram_256x64]
set way_width 16.72
set way_height 42.0
set way_channel 10.0
set row_width [expr {4 * (2 * $way_width + $way_channel)}]
set way_left [snap [expr {$core_left + ($core_width - $row_width) / 2}] 0.054 down]
set way_y [snap [expr {$core_top - $way_height}] 0.048 down]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$way_left + $pair * (2 * $way_width + $way_channel)}]
  set east_x [expr {$pair_x + $way_width + $way_channel}]
  place_macro -macro_name [lindex $ways [expr {2 * $pair}]] -location [list $pair_x $way_y] -orientation R180
  place_macro -macro_name [lindex $ways [expr {2 * $pair + 1}]] -location [list $east_x $way_y] -orientation MX
}

# place_macro puts a flipped way's pins on the tracks, which lifted the ways 24 nm, 12 nm past the
# core's top edge. Such a way steps down by one M4 track pitch (48 nm), which keeps its pins on the
# tracks, until it is inside.
set core_top_dbu [[$block getCoreArea] yMax]
set track_step [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
foreach way $ways {
  set inst [$block findInst $way]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  while {[[$inst getBBox] yMax] > $core_top_dbu} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - $track_step}]
  }
  $inst setPlacementStatus $status
}

# LINE BUFFER
# Two mirrored pairs flush with the south edge at the centre, pins again facing a channel.
set lines [macros_of fakeregfile_128x64]
set line_width 8.36
set line_height 33.6
set line_channel 10.0
set group_width [expr {2 * (2 * $line_width + $line_channel)}]
set line_left [snap [expr {$core_left + ($core_width - $group_width) / 2}] 0.054 down]
set line_y [snap $core_bottom 0.048 up]
for {set pair 0} {$pair < 2} {incr pair} {
  set pair_x [expr {$line_left + $pair * (2 * $line_width + $line_channel)}]
  set east_x [expr {$pair_x + $line_width + $line_channel}]
  place_macro -macro_name [lindex $lines [expr {2 * $pair}]] -location [list $pair_x $line_y] -orientation MY
  place_macro -macro_name [lindex $lines [expr {2 * $pair + 1}]] -location [list $east_x $line_y] -orientation R0
}

# PENDING TABLE PAYLOAD
# Middle band, west, pins facing east towards the table logic. It stands 16 um from the west edge
# and 16 um below the ways, so that neither gap falls under the 14 um that a tapped row needs.
set table [macros_of fakeregfile_32x46]
set table_x [snap [expr {$core_left + 16.0}] 0.054 down]
set table_y [snap [expr {$way_y - 16.0 - 16.8}] 0.048 down]
place_macro -macro_name [lindex $table 0] -location [list $table_x $table_y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# A hard blockage fills every gap under 14 um between a macro and its neighbour or the core edge,
# since rows there get no taps. The strip above the line buffer stays free of cells as a routing
# channel for the west-east data.
set min_gap 14.0
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

set gaps {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set west $core_left
  set east $core_right
  set south $core_bottom
  set north $core_top
  foreach other $boxes {
    if {$other eq $box} continue
    lassign $other ox1 oy1 ox2 oy2
    if {$oy1 < $y2 && $oy2 > $y1} {
      if {$ox2 <= $x1} { set west [expr {max($west, $ox2)}] }
      if {$ox1 >= $x2} { set east [expr {min($east, $ox1)}] }
    }
    if {$ox1 < $x2 && $ox2 > $x1} {
      if {$oy2 <= $y1} { set south [expr {max($south, $oy2)}] }
      if {$oy1 >= $y2} { set north [expr {min($north, $oy1)}] }
    }
  }
  if {$x1 - $west > 1e-3 && $x1 - $west < $min_gap} { lappend gaps [list $west $y1 $x1 $y2] }
  if {$east - $x2 > 1e-3 && $east - $x2 < $min_gap} { lappend gaps [list $x2 $y1 $east $y2] }
  if {$y1 - $south > 1e-3 && $y1 - $south < $min_gap} { lappend gaps [list $x1 $south $x2 $y1] }
  if {$north - $y2 > 1e-3 && $north - $y2 < $min_gap} { lappend gaps [list $x1 $y2 $x2 $north] }
}

set strip_height 6.0
lappend gaps [list $line_left [expr {$line_y + $line_height}] [expr {$line_left + $group_width}] [expr {$line_y + $line_height + $strip_height}]]

# LINE BUFFER EAST CORNER
# The first global route (run A) overflowed on M2, M4 and M6 above the east end of the line
# buffer, where the memory data meets the buffer's pins and the strip. Placement there is held to
# half density, so that the routes have room.
set corner_x1 [expr {$line_left + $group_width - 16.0}]
set corner_x2 [expr {$line_left + $group_width + 8.0}]
set corner_y1 [expr {$line_y + $line_height + $strip_height}]
set corner_y2 [expr {$corner_y1 + 16.0}]
set corner [odb::dbBlockage_create $block [expr {round($corner_x1 * $dbu)}] [expr {round($corner_y1 * $dbu)}] \
  [expr {round($corner_x2 * $dbu)}] [expr {round($corner_y2 * $dbu)}]]
$corner setMaxDensity 50
puts [format "Partial blockage 50%% %.3f %.3f %.3f %.3f" $corner_x1 $corner_y1 $corner_x2 $corner_y2]

foreach gap [lsort -unique $gaps] {
  lassign $gap x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts [format "Blockage %.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
}

write_db $::env(RESULTS)/2_2_macros.odb
