foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set corner $::env(CHECK_CORNER)
set failures {}

# clocks are propagated, and a register fed straight from a clock port shows that no tree is built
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
puts "read $::env(CHECK_DEF): [llength [$block getInsts]] instances, $corner corner, parasitics $parasitics"
puts "read $::env(CHECK_SDC): latencies are rising-edge arrivals, late, with its derates"

# spare flops hang on the tree's leaves and are reported apart from the design's registers
source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_cells $block]
array set spare {}
foreach inst $spares {
  set spare($inst) 1
}
proc spare_pin {pin} {
  return [info exists ::spare([[sta::sta_to_db_pin $pin] getInst])]
}
puts "  [llength $spares] spare cells set aside (every input but the clock on a tie cell, no load on any output)"

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$total / [llength $values]}] [expr {$high - $low}]]
}

# clock pins of registers and macros, each under the clock that reaches it
set macro_pins {}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}
set macro_masters [lsort -unique $macro_masters]
set clocked {}
puts [format "  %-8s %-9s %6s %8s %8s %8s %8s" clock sinks count "min ps" "max ps" "mean ps" "skew ps"]
foreach clock {core_clk cfg_clk} {
  set latency(registers) {}
  set latency(spares) {}
  set latency(macros) {}
  set direct 0
  set port_net [[[$block findBTerm $clock] getNet] getName]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[spare_pin $pin]} {
      lappend sinks spares $pin
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend sinks registers $pin
    }
  }
  foreach pin $macro_pins {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend sinks macros $pin
    }
  }
  foreach {kind pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) >= 1e29} {
      lappend failures "$clock reaches [get_full_name $pin] with no arrival"
      continue
    }
    lappend latency($kind) $arrival
    dict set clocked [get_full_name $pin] $clock
    if {[get_name [get_nets -of_objects $pin]] eq $port_net} {
      incr direct
    }
  }
  if {$direct} {
    lappend failures "$clock: $direct clock pins hang on the port itself, so no tree is built"
  }
  foreach kind {registers spares macros} {
    if {![llength $latency($kind)]} {
      if {$kind eq "spares"} {
        if {[llength $spares]} {
          puts [format "  %-8s %-9s %6d" $clock $kind 0]
        }
        continue
      }
      puts [format "  %-8s %-9s %6d" $clock $kind 0]
      if {$kind eq "registers" || $clock eq "core_clk"} {
        lappend failures "$clock reaches no $kind"
      }
      continue
    }
    lassign [summary $latency($kind)] low high mean skew
    set figure($clock,$kind) $mean
    puts [format "  %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $latency($kind)] $low $high $mean $skew]
    if {$low <= 0.0} {
      lappend failures "$clock has sinks at zero latency, so the clock is ideal or the tree is missing"
    }
  }
  set both [concat $latency(registers) $latency(macros)]
  if {[llength $both]} {
    lassign [summary $both] low high mean skew
    puts [format "  %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock all [llength $both] $low $high $mean $skew]
  }
  if {[info exists figure($clock,macros)] && [info exists figure($clock,registers)]} {
    puts [format "  %-8s macros clocked %.1f ps after the registers on average" $clock [expr {$figure($clock,macros) - $figure($clock,registers)}]]
  }
}

# every register and macro clock pin belongs to one of the two clocks
set unclocked 0
set loose_spares 0
foreach pin [all_registers -clock_pins] {
  if {[dict exists $clocked [get_full_name $pin]]} {
    continue
  }
  if {[spare_pin $pin]} {
    incr loose_spares
  } else {
    incr unclocked
  }
}
set loose_macro_pins 0
foreach pin $macro_pins {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr loose_macro_pins
  }
}
puts "  [llength $macro_pins] macro clock pins, $unclocked register and $loose_macro_pins macro clock pins reached by neither clock"
if {$loose_macro_pins} {
  lappend failures "$loose_macro_pins macro clock pins reached by neither clock"
}
if {$unclocked} {
  lappend failures "$unclocked register clock pins reached by neither clock"
}
if {[llength $spares]} {
  puts "  $loose_spares spare flop clock pins reached by neither clock"
}
if {$loose_spares} {
  lappend failures "$loose_spares spare flop clock pins reached by neither clock"
}

foreach text $failures {
  puts "  fault: $text"
}
if {[llength $failures]} {
  puts "FAIL clock tree at $corner: [llength $failures] faults"
  exit 1
}
puts "PASS clock tree at $corner: both clocks reach every register and macro through a built tree"
