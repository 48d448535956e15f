set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/dir_slice.lef

# PINS OF THE DATABASE
# The same pins written straight from the block terminals, for the comparison with the abstract.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
proc microns {value} {
  return [format %.6f [expr {$value / double($::dbu)}]]
}

set pins [open $out/logs/database_pins.lef w]
puts $pins "VERSION 5.8 ;"
puts $pins "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS"
puts $pins "MACRO [$block getName]"
puts $pins "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $pins "  PIN $name"
  puts $pins "    DIRECTION [$bterm getIoType] ;"
  puts $pins "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $pins "    PORT"
    foreach box [$bpin getBoxes] {
      puts $pins "      LAYER [[$box getTechLayer] getName] ;"
      puts $pins "        RECT [microns [expr {[$box xMin] - $x0}]] [microns [expr {[$box yMin] - $y0}]]\
        [microns [expr {[$box xMax] - $x0}]] [microns [expr {[$box yMax] - $y0}]] ;"
    }
    puts $pins "    END"
  }
  puts $pins "  END $name"
}
puts $pins "END [$block getName]\nEND LIBRARY"
close $pins

# NETLIST
# Taps, fill and decaps carry no signal pin and stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/dir_slice.v
puts "Handoff: abstract and netlist written"
