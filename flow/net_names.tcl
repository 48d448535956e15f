# NET NAMES
# A net named like an instance stops Verilator, which the netlist simulations use, and its SPEF
# entries are read as the instance's pins (STA-1652), so its parasitics are lost. The scan enable
# tree's nets were named after their buffers, so such nets take a suffix.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set instance_names [dict create]
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}
