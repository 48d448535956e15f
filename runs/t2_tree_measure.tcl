# Run T2 (runs/t2_clock_tree.rst): clk insertion delay at every register clock pin and the mean of
# each gate's or leaf buffer's group, for one corner, on a placed database with its tree built.
# MEASURE_CORNER=SS MEASURE_INPUT=4_1_cts.odb MEASURE_OUT=prefix openroad -exit -no_init -threads 1 runs/t2_tree_measure.tcl
set corners $::env(MEASURE_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corners [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corners}_nldm_*] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty -corner $corners $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(MEASURE_INPUT)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# PROPAGATED CLOCKS, PLACEMENT PARASITICS
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
estimate_parasitics -placement
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
estimate_parasitics -placement

# REGISTERS OF CLK
set arrivals {}
set slews {}
array set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set pin [get_pins "[$inst getName]/CLK"]
  if {[lsearch [lmap clock [get_property $pin clocks] {get_property $clock name}] clk] < 0} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  lappend slews [get_property $pin slew_max]
  lappend groups([[[$net getFirstOutput] getInst] getName]) $arrival
}

# GROUP MEANS
set means {}
set out [open $::env(MEASURE_OUT).groups w]
foreach name [lsort [array names groups]] {
  set mean [expr {[tcl::mathop::+ {*}$groups($name)] / [llength $groups($name)]}]
  lappend means $mean
  puts $out [format "%s %s %d %.2f" $name [[[$block findInst $name] getMaster] getName] [llength $groups($name)] $mean]
}
close $out
set count [llength $means]
set average [expr {[tcl::mathop::+ {*}$means] / $count}]
set variance 0.0
foreach mean $means {
  set variance [expr {$variance + ($mean - $average) ** 2}]
}
set over 0
foreach slew $slews {
  if {$slew > 60.0} {
    incr over
  }
}
puts [format "T2 %s: %d registers, insertion min %.1f mean %.1f max %.1f ps, %d group means %.1f to %.1f ps (standard deviation %.1f ps), register clock slew max %.1f ps, %d pins over 60 ps" \
  $corners [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::max {*}$arrivals] $count [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
  [expr {sqrt($variance / $count)}] [tcl::mathfunc::max {*}$slews] $over]
