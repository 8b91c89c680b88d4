source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(REPORT_DIR)
file mkdir $out

# placed timing: setup is worst at the slow corner, the paths are reported there
estimate_parasitics -placement
report_worst_slack -max > $out/setup_slack.rpt
report_tns >> $out/setup_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out/setup_ends.rpt
report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 3 -fields {fanout capacitance} -digits 1 > $out/setup_paths.rpt
report_worst_slack -min > $out/hold_slack.rpt

# setup ends within 150 ps, for the counts by unit
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 150 -format end > $out/setup_near.rpt

# first global route
source $::env(FASTROUTE_TCL)
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
report_wire_length -summary -global_route > $out/wire_length.rpt

# macro outlines for the congestion map
set outlines [open $out/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outlines [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
close $outlines

# M6 over the band: wires that cross each column, against the tracks left after the straps
set columns [dict create]
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set span [list [$box xMax] [$box yMin] [$box yMax]]
    if {[dict exists $columns [$box xMin]]} {
      lassign [dict get $columns [$box xMin]] east low high
      set span [list $east [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    }
    dict set columns [$box xMin] $span
  }
}
set guides [dict create]
set channel [open $out/route.guide]
set net ""
while {[gets $channel line] >= 0} {
  if {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
    dict lappend guides $net [lrange $line 0 3]
  } elseif {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  }
}
close $channel

set m6 [[ord::get_db_tech] findLayer M6]
set report [open $out/m6_band.rpt w]
puts $report [format "%-10s %-17s %8s %8s %8s %6s" column span_um crossing tracks straps use]
foreach west [lsort -integer [dict keys $columns]] {
  set span [dict get $columns $west]
  lassign $span east low high
  set middle [expr {($west + $east) / 2}]
  set crossing 0
  dict for {name boxes} $guides {
    set rows {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $middle && $x2 >= $middle && $y2 > $low && $y1 < $high} {
        lappend rows $y1
      }
    }
    incr crossing [llength [lsort -unique $rows]]
  }
  set tracks [expr {($high - $low) / [$m6 getPitch]}]
  set strapped 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m6 && [$box xMin] <= $middle && [$box xMax] >= $middle && [$box yMin] < $high && [$box yMax] > $low} {
          incr strapped [expr {([$box dy] + [$m6 getSpacing]) / [$m6 getPitch] + 1}]
        }
      }
    }
  }
  set usable [expr {$tracks - $strapped}]
  puts $report [format "%-10.2f %7.2f-%-9.2f %8d %8d %8d %5.1f%%" [expr {$west / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $crossing $tracks $strapped [expr {100.0 * $crossing / $usable}]]
}
close $report
puts [exec cat $out/setup_slack.rpt $out/hold_slack.rpt $out/m6_band.rpt]
