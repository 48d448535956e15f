read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The westmost way turns its pins away from its channel.
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend ways [list [lindex [$inst getLocation] 0] $inst]
  }
}
set way [lindex [lsort -integer -index 0 $ways] 0 1]
$way setPlacementStatus PLACED
$way setOrient R0
$way setPlacementStatus FIRM

# clk moves to the south edge.
set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M7] [expr {[[$block getDieArea] xMax] / 2}] 0 \
  [expr {[[$block getDieArea] xMax] / 2 + 32}] $height

# The routing strip above the line buffer loses its blockage.
set line_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set line_top [expr {max($line_top, [[$inst getBBox] yMax])}]
  }
}
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] == $line_top} {
    odb::dbBlockage_destroy $blockage
  }
}

# Chain 3 loses its link to scan_out.
set port [$block findBTerm {scan_out[3]}]
$port disconnect
$port connect [odb::dbNet_create $block scan_out_3_open]

# A spare gate's input leaves its tie cell.
set spare [$block findInst spare_00_nand2]
$spare setDoNotTouch 0
[$block findNet spare_00_low] setDoNotTouch 0
[$spare findITerm B] disconnect
[$spare findITerm B] connect [odb::dbNet_create $block spare_00_open]

write_db $::env(BAD_ODB)
