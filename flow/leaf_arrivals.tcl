source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]

# latest slow and earliest fast arrival at the registers of each leaf net
set report [open $::env(REPORT_FILE) w]
puts $report "leaf\tsinks\tlate_ps\tearly_ps\tsetup_ps\thold_ps"
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set late {}
  set early {}
  set sinks 0
  set setup 1e9
  set hold 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set loaded 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    incr sinks
    foreach data [get_pins -of_objects [get_cells [$inst getName]]] {
      set direction [get_property $data direction]
      if {$direction eq "output"} {
        set value [get_property $data slack_max]
        if {[string is double -strict $value]} { set setup [expr {min($setup, $value)}] }
      } elseif {$direction eq "input" && ![get_property $data is_clock]} {
        set value [get_property $data slack_min]
        if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
      }
    }
  }
  puts $report [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" [$net getName] $sinks \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] $setup $hold]
}
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 > $::env(REPORT_FILE).setup
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > $::env(REPORT_FILE).hold
foreach clock {core_clk cfg_clk} { puts "reference $clock: [get_full_name [lindex [at_mean_arrival $clock] 3]]" }
puts "worst setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
