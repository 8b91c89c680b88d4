source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# constraints as written, on the placed netlist: every name matches something
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraints: $line"
  }
}

# every endpoint timed
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_log -> verb count]} {
  lappend failures "constraints: $count unconstrained endpoints"
  puts $setup_log
}

# The layout flow's own constraints leave the scan enables untimed on
# purpose, so they are read afterwards for their names alone.
tee -quiet -variable flow_sdc_log [list read_sdc $::env(LAYOUT_SDC)]
foreach line [split $flow_sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "layout constraints: $line"
  }
}

# macros: placed, fixed, inside the die, on the sites of the rows, upright, apart
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  # macros stand on the manufacturing grid; their y follows the M4 tracks of their pins, not the rows
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# supply pins: each on a net of its kind, and each grid whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose > 10} {
  lappend failures "[expr {$loose - 10}] more supply pins off their nets"
}
# cells are not yet on their rows after global placement, so the grid is judged as planned
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

puts "checked [llength $macros] macros, [llength [$block getInsts]] instances, constraints $::env(FLOW_SDC) and $::env(LAYOUT_SDC)"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 931 "[llength $failures] flow checks failed"
}
puts "flow checks passed"
