set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# a clock net reaches its root through buffers and an even number of inverters only
proc plain_branch {net root} {
  set inverted 0
  while {[$net getName] ne $root} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inputs [inputs_of $driver]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return 0
    }
    if {[string match -nocase "*INV*" [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [expr {!$inverted}]
}

# register clock pins that the tree drives
set register_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      lappend register_pins [list $x $y $iterm]
    }
  }
}

# each macro clock pin takes the place of a register on the tree
# A macro pin hung on a register's leaf net slowed the edges of that leaf's
# registers past the clock slew limit. Each pin gets a leaf buffer of its
# own instead, a copy of the leaf's driver on the same parent net, so the
# macro is clocked with the registers nearest to it.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set ranked [lsort -integer -index 0 [lmap register $register_pins {
    lassign $register x y iterm
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $iterm
  }]]
  set leaf ""
  foreach candidate $ranked {
    set net [[lindex $candidate 1] getNet]
    if {[plain_branch $net $root] && [driver_of $net] ne ""} {
      set leaf [driver_of $net]
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 911 "no register of $root on a plain branch for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set parent [[lindex [inputs_of $leaf] 0] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "macro_clock_buffer_$index"]
  set branch [odb::dbNet_create $block "macro_clock_$index"]
  $branch setSigType CLOCK
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [lindex [inputs_of $buffer] 0] connect $parent
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $branch
    }
  }
  $pin connect $branch
  utl::info FLW 912 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on a copy of [$leaf getName], [format %.1f [expr {[lindex $candidate 0] / double([$block getDbUnitsPerMicron])}]] um from its register"
  incr index
}
global_connect
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(IMR_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
