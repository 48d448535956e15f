read_db $::env(GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Every standard cell that has an SLVT twin is swapped to it. The spare gates are dont_touch, and
# odb refuses to change their master (ODB-0368, run R16), so they keep theirs.
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Planted: $swapped cells swapped to SLVT"

# Thirty more way macros fill the core far beyond its target.
set way [$db findMaster fakeram_256x64]
for {set index 0} {$index < 30} {incr index} {
  odb::dbInst_create $block $way extra_way_$index
}
puts "Planted: 30 extra way macros"

# The cells of the pending table are drawn to half their spread about its centre. Its bins then
# hold about four times their cells, over 100%, which no legal placement reaches.
set table {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {![string match table_unit/* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  lappend table $inst
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $table]}]
set centre_y [expr {$sum_y / [llength $table]}]
foreach inst $table {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$centre_x + ($x - $centre_x) / 2}] [expr {$centre_y + ($y - $centre_y) / 2}]
}
puts "Planted: [llength $table] table cells packed"

write_db $::env(BAD_ODB)
