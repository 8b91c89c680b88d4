source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set out $::env(REPORT_DIR)
file mkdir $out

# routed wires from the flow's extraction rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# setup at the slow corner, hold at both
report_worst_slack -max > $out/setup.rpt
report_worst_slack -min > $out/hold.rpt
report_tns >> $out/setup.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $out/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $out/setup_paths.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scene $corner -group_path_count 20 -format end > $out/hold_$corner.rpt
}
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 150 -format end > $out/setup_near.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# end counts
set counts [open $out/ends.rpt w]
puts $counts "setup ends below 0: [sta::endpoint_violation_count max]"
puts $counts "hold ends below 0: [sta::endpoint_violation_count min]"
close $counts
puts [exec cat $out/ends.rpt]
