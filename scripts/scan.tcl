# Port that clocks an instance: the clock pin's net is followed back through clock gates and
# buffers to the top-level port that drives it.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFFH|DFFL|SDFL|DFFASR)} [[$inst getMaster] getName]]
}

# A flop that takes data from the other clock domain or from an asynchronous reset port within a
# few gates, such as the first stage of a synchronizer or a register of held crossing data.
proc is_crossing_receiver {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n ring_rst_n}} {
          return 1
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[is_flop $source]} {
        if {[clock_port $source] ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}
