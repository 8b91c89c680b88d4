# netlist edit of eco/mbist_stop_rtl.patch: the first stage of the memory
# test's read pipeline takes its next value AND mbist_en
#
# Both registers are loaded by a private AND2 today, so each gets one more
# AND2 in front of its D pin, fed by the nearest buffered copy of mbist_en.
# No cell is removed and the other loads of the old D nets stay as they are.

set block [ord::get_db_block]

# nets of mbist_en, through non-inverting buffers from the port
set enable_nets [list [$block findNet mbist_en]]
for {set k 0} {$k < [llength $enable_nets]} {incr k} {
  foreach iterm [[lindex $enable_nets $k] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend enable_nets [$out getNet]
        }
      }
    }
  }
}

foreach {register gate} {
  u_memories.u_mbist.read_d1$_SDFF_PP0_ eco_mbist_stop_read
  u_memories.u_mbist.read_tpl_d1$_SDFF_PP0_ eco_mbist_stop_read_tpl
} {
  set flop [$block findInst $register]
  if {$flop eq "NULL"} {
    error "ECO: no register $register"
  }
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  set fx [[$flop getBBox] xMin]
  set fy [[$flop getBBox] yMin]

  # the copy of mbist_en with a load nearest to the register
  set best ""
  foreach net $enable_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $fx) + abs([$box yMin] - $fy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set enable [$net getName]
      }
    }
  }

  make_instance $gate AND2x2_ASAP7_75t_R
  make_net ${gate}_d
  disconnect_pin [$old_net getName] $register/D
  connect_pin [$old_net getName] $gate/A
  connect_pin $enable $gate/B
  connect_pin ${gate}_d $gate/Y
  connect_pin ${gate}_d $register/D
  puts "ECO: $gate drives $register/D from [$old_net getName] and $enable ([format %.1f [expr {$best / 1000.0}]] um away)"

  lappend eco_cells $gate
  lappend eco_nets [$old_net getName] $enable ${gate}_d
  lappend eco_loads $register
}
