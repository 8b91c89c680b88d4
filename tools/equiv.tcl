#!/usr/bin/env tclsh
# tclsh tools/equiv.tcl NETLIST NAME [SOURCES..], from the repository's root.
# Exits 0 only when eqcheck proves NETLIST equal to the RTL, or with
# EQUIV_EXPECT=refuted only when eqcheck refutes it with a counterexample.
package require json

set netlist [file normalize [lindex $argv 0]]
set name [lindex $argv 1]
set sources [lrange $argv 2 end]
if {![llength $sources]} {
  set channel [open design.json]
  set sources [dict get [json::json2dict [read $channel]] files]
  close $channel
}
source tools/kit.tcl

# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder
# EQUIV_BUILD names the build folder of the synthesis whose stages give the hints
set build_folder build/imr
if {[info exists ::env(EQUIV_BUILD)]} {
  set build_folder $::env(EQUIV_BUILD)
}
set build [file normalize $build_folder/equiv]
set build [file dirname $build]
set work equiv/$name
file mkdir $build/$work

# reference without the scan outputs, which the RTL ties low and layout rewires
exec gatesyn ref --top imr_top --threads 4 \
  {*}[concat {*}[lmap lib [concat $cell_libs $macro_libs] {list --lib $lib}]] \
  --remove-port scan_out --findings $build/$work/ref.findings -o $build/$work/ref.v \
  {*}$sources >& $build/$work/ref.log

# netlist copy with scan_out turned into a wire
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
regsub -all {\s*\\?scan_out\s*,} $header "" header
regsub -all {,\s*\\?scan_out\s*\)} $header ")" header
set text [string replace $text 0 $header_end $header]
regsub {output\s+(\[15:0\])\s+scan_out\s*;} $text {wire \1 scan_out;} text
set channel [open $build/$work/net.v w]
puts -nonewline $channel $text
close $channel

# job
set job [open $build/$work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['$work/ref.v', '$work/ref.v.boxes'\]"
puts $job "  - \['$work/net.v', '$work/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'imr_top'"
puts $job "verilog_design2_top: 'imr_top'"
puts $job "liberty_files: \[[join [lmap lib [concat $cell_libs $macro_libs] {format '%s' $lib}] {, }]\]"
puts $job "mode: replace"
# an x of the RTL (a read past an array's end) may take any value the netlist gives it
set channel [open $build/$work/ref.findings]
set findings [read $channel]
close $channel
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
  set golden_x dont_care
}
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'cfg_clk'\]"
# two clocks: glitches and crossings are left to the crossing check
puts $job "control_rule: off"
# functional mode only: scan is held off
puts $job "constants: {scan_en: 0, test_mode: 0}"
# both resets held through the synchronizers' two flops and one more edge
puts $job "reset: {core_rst_n: 0, cfg_rst_n: 0}"
puts $job "reset_cycles: 4"
puts $job "hints: \['synth/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$work/report.json'"
puts $job "log_file: '$work/eqcheck.log'"
set refute [expr {[info exists ::env(EQUIV_EXPECT)] && $::env(EQUIV_EXPECT) eq "refuted"}]
if {$refute} {
  puts $job "trace_vcd: '$work/difference.vcd'"
}
close $job

# clear the last run's report, which the refutation check would otherwise read
cd $build
file delete $work/report.json $work/eqcheck.log $work/difference.vcd
set status [catch {exec eqcheck --config $work/job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
  set code 1
  set error [dict get $options -errorcode]
  if {[lindex $error 0] eq "CHILDSTATUS"} {
    set code [lindex $error 2]
  }
  puts stderr "eqcheck exit $code: $message"
}
if {!$refute} {
  exit $code
}

# a refutation needs the non-equivalent verdict, its exit code and a difference
# The report is read rather than exit 1 alone, because a crash or a failed reference also ends with exit 1.
set report {}
if {[file exists $work/report.json]} {
  set channel [open $work/report.json]
  set report [json::json2dict [read $channel]]
  close $channel
}
set verdict none
if {[dict exists $report verdict]} {
  set verdict [dict get $report verdict]
}
set differences {}
if {[dict exists $report comparison differences]} {
  set differences [dict get $report comparison differences]
}
foreach difference $differences {
  puts "difference at [dict get $difference candidate] in frame [dict get $difference frames]"
}
if {$code == 1 && $verdict eq "NOT-EQUIVALENT" && [dict get $report exit_code] == 1
    && [dict get $report comparison difference_kind] eq "refuted" && [llength $differences]} {
  puts "refuted as expected: $verdict, exit $code, waves in $build/$work/difference.vcd"
  exit 0
}
puts stderr "expected a refutation, got $verdict with exit $code"
exit 1
