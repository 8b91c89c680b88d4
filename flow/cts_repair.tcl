set block [ord::get_db_block]

# a clock net reaches its root through buffers and an even number of inverters only
proc plain_branch {net root} {
  set inverted 0
  while {[$net getName] ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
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

# each macro clock pin joins the leaf net of its nearest register on a plain branch of its clock
foreach entry $::macro_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set ranked [lsort -integer -index 0 [lmap register $register_pins {
    lassign $register x y iterm
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $iterm
  }]]
  set joined 0
  foreach candidate $ranked {
    set net [[lindex $candidate 1] getNet]
    if {[plain_branch $net $root]} {
      $pin connect $net
      set joined 1
      break
    }
  }
  if {!$joined} {
    utl::error FLW 911 "no register of $root on a plain branch for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  utl::info FLW 912 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$net getName], [format %.1f [expr {[lindex $candidate 0] / double([$block getDbUnitsPerMicron])}]] um from its register"
}

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(IMR_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
