# tclsh tests/vt_mix.tcl NETLIST.v|LAYOUT.def
set path [lindex $argv 0]
set limit_pct 25.0

# instances by master, from DEF components or from the netlist's modules
set counts [dict create]
set channel [open $path]
if {[string match *.def $path]} {
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr counts $master
    }
  }
} else {
  # a hierarchical netlist counts each module's cells once for every instance of it
  set children [dict create]
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam}
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([\w$]+)} $line -> module]} {
      set used [dict create]
    } elseif {[regexp {^\s*endmodule} $line]} {
      dict set children $module $used
      set module ""
    } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]
              && $master ni $keywords} {
      dict incr used $master
    }
  }
  foreach name [dict keys $children] {
    foreach master [dict keys [dict get $children $name]] {
      set instantiated($master) 1
    }
  }
  set top ""
  foreach name [dict keys $children] {
    if {![info exists instantiated($name)]} {
      set top $name
    }
  }
  proc expand {module times} {
    upvar children children counts counts
    dict for {master count} [dict get $children $module] {
      if {[dict exists $children $master]} {
        expand $master [expr {$times * $count}]
      } else {
        dict incr counts $master [expr {$times * $count}]
      }
    }
  }
  if {$top ne ""} {
    expand $top 1
  }
}
close $channel

# standard cells by threshold voltage; taps, fill and decap hold no logic and are left out
set flavors {R RVT L LVT SL SLVT}
foreach {suffix name} $flavors {
  set cells($suffix) 0
}
set physical 0
set other 0
dict for {master count} $counts {
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $master]} {
    incr physical $count
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    incr cells($suffix) $count
  } else {
    incr other $count
  }
}
set total [expr {$cells(R) + $cells(L) + $cells(SL)}]
puts "read $path: $total standard cells, $physical taps, fill and decap cells left out, $other other instances (macros)"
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
