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
# ended at -0.1 ps at SS on one endpoint. The register that launches the path counts too, with its
# clock-to-output delay: the path's points begin at its output, whose delay is taken from the
# arrival at its clock pin. Run R14's spec revision stopped at -1.3 ps with only that register left
# on its worst path (clock to QN 67.0 ps in LVT).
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
    # The path's pins and arrivals are copied out before any other timing query, since a query
    # that updates the timing frees the path (a crash in run R14).
    set path_end [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0]
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    set best ""
    set best_delay -1
    set previous ""
    set first [lindex $points 0 0]
    if {![get_property $first is_port]} {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $first]] {
        if {[get_property $clock_pin is_register_clock]} {
          set previous [get_property $clock_pin arrival_max_rise]
        }
      }
    }
    foreach point $points {
      lassign $point pin arrival
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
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

# CAPTURE CLOCK
# A setup miss left once every cell of the worst path is SLVT is taken by clocking the register
# that captures it a little later: the driver of its clock pin, a leaf buffer or a clock gate in
# SLVT, moves to its RVT flavour, which has the same footprint, so no wire changes. The move also
# delays every other register of that group, so it is undone if hold then misses at either
# corner, if the worst setup slack does not improve, or if the group's clock pins go over 55 ps
# of slew at SS (the clock slew limit is 60 ps at every corner). In run R14 the base's ECO stage
# ended at -0.8 ps at SS with no cell left to swap on its worst path.
proc slower_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> cell]} {
    return ${cell}_ASAP7_75t_R
  }
  return ""
}

proc clock_pin_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc skew_capture {max_moves} {
  set moves 0
  set tried [dict create]
  while {$moves < $max_moves && [sta::worst_slack -max -scene SS] < 0} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_property $path_end endpoint]
    set net ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[get_property $pin is_register_clock]} {
        set net [get_nets -of_objects $pin]
      }
    }
    if {$net eq ""} {
      puts "Capture clock: [get_full_name $endpoint] has no register clock pin"
      break
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [get_property $driver is_port]} {
      puts "Capture clock: [get_full_name $endpoint] has no clock driver to move"
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set name [$inst getName]
    set fast [[$inst getMaster] getName]
    set slow [slower_flavour $fast]
    if {$slow eq "" || ![llength [get_lib_cells -quiet */$slow]] || [dict exists $tried $name]} {
      puts "Capture clock: $name ($fast) cannot move again"
      break
    }
    dict set tried $name 1
    set before [sta::worst_slack -max -scene SS]
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */$slow] 0]
    set after [sta::worst_slack -max -scene SS]
    set slew [clock_pin_slew $net]
    if {![hold_met] || $after <= $before || $slew > 55} {
      puts [format "Capture clock: %s %s to %s refused, SS setup WNS %.1f to %.1f ps, clock pin slew %.1f ps, hold %s" \
        $name $fast $slow $before $after $slew [expr {[hold_met] ? "met" : "missed"}]]
      replace_cell $cell [lindex [get_lib_cells */$fast] 0]
      break
    }
    incr moves
    puts [format "Capture clock: %s %s to %s for %s, SS setup WNS %.1f to %.1f ps, clock pin slew %.1f ps" \
      $name $fast $slow [get_full_name $endpoint] $before $after $slew]
  }
  puts "Capture clock: $moves clock drivers moved"
}

# LAUNCH CLOCK
# A setup miss left once every cell of the worst path is SLVT can also be taken by clocking the
# register that launches it a little earlier: the first driver on its clock path, from its own
# pin up towards the root, that has a faster flavour moves to SLVT, with the same footprint. The
# move also advances every register below that driver, so it is undone if hold then misses at
# either corner, if the worst setup slack does not improve, or if the driver's clock pins go over
# 55 ps of slew at SS. A driver that both paths share gains nothing, since the clock reconvergence
# pessimism removal takes it out. In run R18 the base's worst path at 1,176 ps, from
# ingress/req_filled[0] to the request FIFO's head, stood at -19.9 ps after the VT swaps, with its
# launch clocked 45 ps after its capture; the capture moves alone left -13.2 ps, and moving the
# launch's leaf buffer to SLVT gained 9.2 ps (trial E3).
proc clock_drivers {register} {
  set drivers {}
  set pin ""
  foreach candidate [get_pins -of_objects $register] {
    if {[get_property $candidate is_register_clock]} {
      set pin $candidate
    }
  }
  while {$pin ne ""} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || [get_property $driver is_port]} {
      break
    }
    lappend drivers $driver
    set pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]] && [get_full_name [get_nets -of_objects $input]] ne ""} {
        set pin $input
        break
      }
    }
  }
  return $drivers
}

proc skew_launch {max_moves} {
  set moves 0
  set tried [dict create]
  while {$moves < $max_moves && [sta::worst_slack -max -scene SS] < 0} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0]
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
      puts "Launch clock: [get_full_name $start] is a port"
      break
    }
    set chosen ""
    set net ""
    foreach driver [clock_drivers [get_cells -of_objects $start]] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set fast [faster_flavour [[$inst getMaster] getName]]
      if {$fast ne "" && [llength [get_lib_cells -quiet */$fast]] && ![dict exists $tried [$inst getName]]} {
        set chosen $inst
        set net [get_nets -of_objects $driver]
        break
      }
    }
    if {$chosen eq ""} {
      puts "Launch clock: no clock driver of [get_full_name $start] left to move"
      break
    }
    set name [$chosen getName]
    dict set tried $name 1
    set slow [[$chosen getMaster] getName]
    set fast [faster_flavour $slow]
    set before [sta::worst_slack -max -scene SS]
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */$fast] 0]
    set after [sta::worst_slack -max -scene SS]
    set slew [clock_pin_slew $net]
    if {![hold_met] || $after <= $before || $slew > 55} {
      puts [format "Launch clock: %s %s to %s refused, SS setup WNS %.1f to %.1f ps, clock pin slew %.1f ps, hold %s" \
        $name $slow $fast $before $after $slew [expr {[hold_met] ? "met" : "missed"}]]
      replace_cell $cell [lindex [get_lib_cells */$slow] 0]
      continue
    }
    incr moves
    puts [format "Launch clock: %s %s to %s for %s, SS setup WNS %.1f to %.1f ps, clock pin slew %.1f ps" \
      $name $slow $fast [get_full_name $start] $before $after $slew]
  }
  puts "Launch clock: $moves clock drivers moved"
}

# Launch and capture moves alternate, since a capture move can leave a path of another launch
# worst. In R18 ten capture moves after the launch move left -4.5 ps on a few endpoints of the
# request FIFO's head, each in a group of its own.
foreach round {1 2 3} {
  if {[sta::worst_slack -max -scene SS] >= 0} {
    break
  }
  skew_launch 10
  skew_capture 40
  report_corners
}

# The database is written from this session, which ran no extraction.
write_db $::env(RESULTS)/5_3_eco.odb
puts "ECO: after"
report_corners
report_check_types -max_slew -max_capacitance -violators
report_design_area
