foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set corner $::env(CHECK_CORNER)
puts "read $::env(CHECK_DEF): $corner corner, parasitics $parasitics"
puts "read $::env(CHECK_SDC): both clock pins on one tester clock, test_mode 1, scan_en 0"

# hold of every path between the two domains in a capture that pulses both pins
set failures 0
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "FAIL $from to $to: no timed path found"
    incr failures
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set short 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr short
    }
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$worst < 0} {
    incr failures
  }
  puts [format "%s %s to %s: %d ends, worst hold slack %.1f ps, %d below 0" $verdict $from $to \
    [llength $paths] $worst $short]
  puts "  worst end: [get_full_name [get_property [lindex $paths 0] endpoint]]"
}
if {$failures} {
  puts "capture hold check at $corner: $failures failed"
  exit 1
}
puts "capture hold check at $corner: passed"
