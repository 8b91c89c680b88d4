set path $::env(VT_INPUT)
set limit_pct 25.0
foreach lef $::env(VT_LEFS) {
  read_lef $lef
}

# a netlist is linked flat, and a layout brings the nets that the spare rule reads
if {[string match *.def $path]} {
  read_def $path
} else {
  read_verilog $path
  link_design imr_top
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_cells.tcl]
array set spare {}
foreach inst [spare_cells $block] {
  set spare($inst) 1
}

# standard cells by threshold voltage; taps, fill and decap hold no logic and are left out
set flavors {R RVT L LVT SL SLVT}
foreach {suffix name} $flavors {
  set cells($suffix) 0
}
set physical 0
set spares 0
set other 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    if {[info exists spare($inst)]} {
      incr spares
    } else {
      incr cells($suffix)
    }
  } else {
    incr other
  }
}
set total [expr {$cells(R) + $cells(L) + $cells(SL)}]
puts "read $path: $total standard cells, $physical taps, fill and decap cells left out, $other other instances (macros)"
puts "  $spares spare cells left out too (every input but the clock on a tie cell, no load on any output)"
foreach {suffix name} $flavors {
  puts [format "  %-5s %7d  %5.1f%%" $name $cells($suffix) [expr {$total ? 100.0 * $cells($suffix) / $total : 0.0}]]
}

if {$total == 0} {
  puts "FAIL vt mix: no standard cell found"
  exit 1
}
set share [expr {100.0 * $cells(SL) / $total}]
if {$share > $limit_pct} {
  puts [format "FAIL vt mix: SLVT is %.1f%% of the standard cells, above %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS vt mix: SLVT is %.1f%% of the standard cells, at most %.0f%%" $share $limit_pct]
