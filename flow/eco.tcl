set stage_input 5_2_drt
set corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_eco.tcl]

# EXTRACTED TIMING OF THE ROUTE
# The route stage repairs and reroutes in the router's session (flow/route_eco.tcl). This stage
# reads the result back from an extraction made in a process of its own, since extraction drops
# the router's patches from the database it runs on.
# Nets that share an instance's name are renamed first, since their SPEF entries would otherwise
# be read as that instance's pins and their parasitics lost. The renamed route is written for the
# extraction, and written again below.
source [file join [file dirname [info script]] net_names.tcl]
puts "ECO: [rename_nets_apart] nets renamed apart from their instances"
write_db $::env(RESULTS)/5_3_eco.odb
eco_timing readback $::env(RESULTS)/5_3_eco.odb $::env(RESULTS)/5_3_eco_routed.spef

# VT SWAP
# A setup miss left after the route's ECO is repaired by moving cells of the worst path to the
# SLVT flavour of the same cell. The kit's three flavours of a cell have the same size, pins and
# obstructions and differ only in their implant layers, so every wire stays where it is and no
# reroute is needed. Each swap takes the cell on the worst path with the largest delay that has a
# faster flavour, and is undone if hold then misses at either corner. In run R12 the route's ECO
# ended at -0.1 ps at SS on one endpoint.
proc faster_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> cell]} {
    return ${cell}_ASAP7_75t_SL
  }
  return ""
}

proc hold_met {} {
  expr {[sta::worst_slack -min -scene FF] >= 0 && [sta::worst_slack -min -scene SS] >= 0}
}

proc vt_swap_setup {target max_swaps} {
  set block [ord::get_db_block]
  set refused [dict create]
  set swaps 0
  while {$swaps < $max_swaps && [sta::worst_slack -max -scene SS] < $target} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0]
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set faster [faster_flavour [[$inst getMaster] getName]]
        if {$faster ne "" && ![dict exists $refused [$inst getName]] && $arrival - $previous > $best_delay} {
          set best $inst
          set best_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      puts "VT swap: no cell left to swap on the worst path"
      break
    }
    set slow [[$best getMaster] getName]
    set fast [faster_flavour $slow]
    set cell [get_cells [$best getName]]
    replace_cell $cell [lindex [get_lib_cells */$fast] 0]
    if {![hold_met]} {
      replace_cell $cell [lindex [get_lib_cells */$slow] 0]
      dict set refused [$best getName] 1
      continue
    }
    incr swaps
    puts [format "VT swap: %s %s to %s, SS setup WNS %.1f ps" [$best getName] $slow $fast \
      [sta::worst_slack -max -scene SS]]
  }
  puts "VT swap: $swaps cells swapped, [dict size $refused] refused for hold"
}

if {[sta::worst_slack -max -scene SS] < 0} {
  vt_swap_setup 3 200
  report_corners
}

# A slew miss left after the route's ECO is repaired the same way, at the driver of the pin that
# misses: the faster flavour drives the same wire harder. The route's repair_design judges a net
# by its global route, so a net whose detailed route came out longer can stay over the limit; in
# run SL2 one such net (72 um from the ingress queue to the line buffer, 33.8 fF of wire) stood
# at 377.8 ps against 320 ps, and 315.1 ps with its OA21x2 driver in SLVT. A swap is undone if
# hold misses or the pin's slew does not fall.

# Slews in ps, as reported: the pins over the limit, and a pin's worst slew at any corner.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc worst_slew {pin} {
  sta::redirect_string_begin
  report_slews [get_pins $pin]
  set text [sta::redirect_string_end]
  set worst 0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    if {$value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc vt_swap_slew {} {
  set block [ord::get_db_block]
  set swaps 0
  set refused 0
  set done [dict create]
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [get_property $driver is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set inst [$block findInst $name]
    set slow [[$inst getMaster] getName]
    set fast [faster_flavour $slow]
    if {$fast eq ""} {
      puts "Slew swap: $pin is driven by $name ($slow), which has no faster flavour"
      continue
    }
    set before [worst_slew $pin]
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */$fast] 0]
    set after [worst_slew $pin]
    if {![hold_met] || $after >= $before} {
      puts [format "Slew swap: %s %s to %s refused, slew at %s %.1f to %.1f ps, hold %s" $name \
        $slow $fast $pin $before $after [expr {[hold_met] ? "met" : "missed"}]]
      replace_cell $cell [lindex [get_lib_cells */$slow] 0]
      incr refused
      continue
    }
    incr swaps
    puts [format "Slew swap: %s %s to %s, slew at %s %.1f to %.1f ps" $name $slow $fast \
      $pin $before $after]
  }
  puts "Slew swap: $swaps drivers swapped, $refused refused"
}

if {[sta::max_slew_violation_count] > 0} {
  vt_swap_slew
  report_check_types -max_slew -violators
  report_corners
}

# The database is written from this session, which ran no extraction.
write_db $::env(RESULTS)/5_3_eco.odb
puts "ECO: after"
report_corners
report_check_types -max_slew -max_capacitance -violators
report_design_area
