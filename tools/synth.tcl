# gatesyn tools/synth.tcl [OUT [SOURCES..]], from the repository's root.
# Without sources it reads the RTL files that design.json lists.

set out [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/imr"}]
set sources [lrange $argv 1 end]
if {![llength $sources]} {
  set channel [open design.json]
  set design [read $channel]
  close $channel
  regexp {"files":\s*\[([^\]]*)\]} $design -> listed
  set sources [regexp -all -inline {[^\s",]+} $listed]
}
set reports $out/synth
file mkdir $reports
set_thread_count 4

source tools/kit.tcl
read_liberty $cell_libs
read_liberty $macro_libs

# layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the flops are swapped for scan flops after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# registers keep their RTL names and polarity for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n cfg_rst_n}

read_rtl -top imr_top $sources
set sdc constraints/imr_func.sdc
if {[info exists ::env(IMR_SYNTH_SDC)] && $::env(IMR_SYNTH_SDC) ne ""} {
  set sdc $::env(IMR_SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $reports/stages

write_netlist $out/synth.v
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
write_register_record $reports/registers.tsv

# counts by threshold voltage
set count(all) 0
foreach kind {LVT RVT SLVT flops latches clock_gates macros} {
  set count($kind) 0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(all)
  switch -glob $master {
    *_ASAP7_75t_L { incr count(LVT) }
    *_ASAP7_75t_R { incr count(RVT) }
    *_ASAP7_75t_SL { incr count(SLVT) }
  }
  switch -glob $master {
    DFF* - SDF* { incr count(flops) }
    DHL* - DLL* { incr count(latches) }
    ICG* { incr count(clock_gates) }
    fake* { incr count(macros) }
  }
}
set summary [open $reports/summary.txt w]
foreach kind {all LVT RVT SLVT flops latches clock_gates macros} {
  puts $summary [format "%-12s %7d" $kind $count($kind)]
}
puts $summary [format "%-12s %7.1f" worst_ps [worst_slack -max]]
close $summary
