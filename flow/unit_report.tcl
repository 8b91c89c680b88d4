source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set out $::env(REPORT_DIR)
set unit $::env(REPORT_UNIT)
file mkdir $out
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# worst paths into the unit's registers at the slow corner
set ends [get_pins -quiet $unit.*/D]
report_checks -path_delay max -corner slow -to $ends -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out/paths.rpt

# clock arrival at the registers of the unit against all core_clk registers
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend values $arrival
    }
  }
  return $values
}
set report [open $out/clock_arrival.rpt w]
foreach {name pattern} [list $unit "$unit.*/CLK" all "*/CLK"] {
  set pins {}
  foreach pin [get_pins -quiet $pattern] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_property [lindex $clocks 0] name] eq "core_clk"} {
      lappend pins $pin
    }
  }
  set values [arrivals $pins]
  if {![llength $values]} {
    puts $report "$name: no core_clk register pins"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $report [format "%-12s %6d registers, clock arrival %.1f to %.1f ps, mean %.1f ps" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}
close $report
puts [exec cat $out/clock_arrival.rpt]
