foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set margin_ps 30.0

# a register clocked straight from the port means that no tree is built yet, so clocks stay ideal
proc clock_tree_built {} {
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin is_register_clock]} {
      return 0
    }
  }
  return 1
}
set ::clock_tree_built [clock_tree_built]
read_sdc $::env(CHECK_SDC)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "read $::env(CHECK_DEF): [llength [$block getInsts]] instances, clocks [expr {$::clock_tree_built ? "propagated through the tree" : "ideal, no tree yet"}], parasitics $parasitics"
puts "read $::env(CHECK_SDC) at the slow corner, with its derates"

# worst setup slack on every data pin of every macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set failures 0
set worst_ps 1e30
set unconstrained 0
puts [format "  %-40s %-18s %9s %9s  %s" macro master "in (ps)" "out (ps)" "worst pins"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set worst(input) 1e30
  set worst(output) 1e30
  set place(input) ""
  set place(output) ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 1e29} {
      incr unconstrained
      continue
    }
    if {$slack < $worst($direction)} {
      set worst($direction) $slack
      set place($direction) [get_property $pin lib_pin_name]
    }
  }
  set columns {}
  foreach direction {input output} {
    if {$worst($direction) >= 1e29} {
      lappend columns [format %9s none]
      incr failures
    } else {
      lappend columns [format %9.1f $worst($direction)]
      if {$worst($direction) < $margin_ps} {
        incr failures
      }
      set worst_ps [expr {min($worst_ps, $worst($direction))}]
    }
  }
  puts [format "  %-40s %-18s %s %s  %s %s" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] {*}$columns $place(input) $place(output)]
}
puts "  [llength $macros] macros, $unconstrained pins tied or without a timed path left out"

if {[llength $macros] != 22} {
  puts "FAIL macro margin: [llength $macros] macros found, 22 expected"
  exit 1
}
if {$failures} {
  puts [format "FAIL macro margin: worst setup slack %.1f ps, %d macro inputs or outputs below %.0f ps or untimed" $worst_ps $failures $margin_ps]
  exit 1
}
puts [format "PASS macro margin: worst setup slack into or out of a macro %.1f ps, at least %.0f ps" $worst_ps $margin_ps]
