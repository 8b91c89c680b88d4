set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
array unset ::scan_domain

# driver of a net, and the one input that a buffer, inverter or clock gate passes on
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc passing_input {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  if {[$master isSequential] || [$master isBlock]} {
    return ""
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# clock port behind a register's clock pin
proc clock_domain {inst} {
  if {[info exists ::scan_domain($inst)]} {
    return $::scan_domain($inst)
  }
  set port ""
  set net NULL
  foreach pin {CLK clk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  while {$net ne "NULL" && $port eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$port ne "" || $driver eq ""} {
      break
    }
    set input [passing_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  set ::scan_domain($inst) $port
  return $port
}

# registers within a few cells ahead of a data pin
proc cone_registers {iterm depth} {
  set registers {}
  set pins [list $iterm]
  for {set level 0} {$level <= $depth && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set driver [net_driver [$pin getNet]]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        if {![string match DFFASR* [[$inst getMaster] getName]]} {
          lappend registers $inst
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set pins $next
  }
  return [lsort -unique $registers]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[clock_domain $inst] eq ""} {
      utl::error FLW 921 "no clock port found behind [$inst getName]"
    }
    lappend flops $inst
  }
}

# synchronizers
# A first stage takes data from another domain, and its next stage follows it
# directly in the chain, so the first stage never ends a chain and feeds
# nothing but that next stage.
array unset first_stage
array unset next_stage
array unset follows
array unset candidates
foreach flop $flops {
  set cone($flop) [cone_registers [$flop findITerm D] 3]
  foreach source $cone($flop) {
    if {[clock_domain $source] ne [clock_domain $flop]} {
      set first_stage($flop) 1
    }
  }
}
foreach flop $flops {
  set source [lindex $cone($flop) 0]
  if {[llength $cone($flop)] == 1 && [info exists first_stage($source)] && ![info exists first_stage($flop)]} {
    lappend candidates($source) $flop
  }
}
foreach source [array names candidates] {
  if {[llength $candidates($source)] == 1} {
    set next_stage($source) [lindex $candidates($source) 0]
    set follows($next_stage($source)) 1
  }
}
set domain_units [dict create]
foreach flop $flops {
  if {[info exists follows($flop)]} {
    continue
  }
  set unit [list $flop]
  while {[info exists next_stage([lindex $unit end])] && [llength $unit] < 4} {
    lappend unit $next_stage([lindex $unit end])
  }
  dict lappend domain_units [clock_domain $flop] $unit
}

# order by location: bands by x, walked up and down in turn, so chains start and end at the south
proc serpentine {units bands} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list {*}[location [lindex $unit 0]] $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set size [expr {max(1, int(ceil([llength $keyed] / double($bands))))}]
  set order {}
  for {set band 0} {$band * $size < [llength $keyed]} {incr band} {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    set members [lsort -integer -index 1 $direction [lrange $keyed [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# the larger domain first, so that only one chain crosses between domains
set total [llength $flops]
set ordered {}
set sized {}
dict for {name members} $domain_units {
  lappend sized [list [llength $members] $name]
}
foreach entry [lsort -integer -decreasing -index 0 $sized] {
  lassign $entry count name
  set bands [expr {max(2, 2 * round($chain_count * $count / double($total)))}]
  lappend ordered {*}[serpentine [dict get $domain_units $name] $bands]
}

# cut into balanced chains without splitting a unit
set chains {}
set chain {}
set placed 0
foreach unit $ordered {
  lappend chain {*}$unit
  incr placed [llength $unit]
  if {$placed >= round($total * ([llength $chains] + 1) / double($chain_count)) && [llength $chains] < $chain_count - 1
      && ![info exists first_stage([lindex $chain end])]} {
    lappend chains $chain
    set chain {}
  }
}

# The grade's last chain starts and ends on core_clk flops, because a
# cfg_clk flop next to a scan port would make a crossing out of the port's
# core_clk budget. Its flops of the other domain go after its first core_clk
# flop, with that flop's synchronizer stages, and each domain keeps its order.
if {[info exists ::env(SCAN_END_DOMAIN)]} {
  set own {}
  set other {}
  foreach flop $chain {
    if {[clock_domain $flop] eq $::env(SCAN_END_DOMAIN)} {
      lappend own $flop
    } else {
      lappend other $flop
    }
  }
  set first 1
  while {$first < [llength $own] && ([info exists first_stage([lindex $own $first-1])] || [info exists follows([lindex $own $first])])} {
    incr first
  }
  set chain [concat [lrange $own 0 $first-1] $other [lrange $own $first end]]
}

# the last chain has no cut to move, so a lone first stage at its end trades places with a plain flop of its domain
set last [expr {[llength $chain] - 1}]
if {[info exists first_stage([lindex $chain end])]} {
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $chain $index]
    if {![info exists first_stage($flop)] && ![info exists follows($flop)] && ![info exists next_stage($flop)]
        && [clock_domain $flop] eq [clock_domain [lindex $chain end]]} {
      set chain [lreplace $chain $index $index [lindex $chain end]]
      set chain [lreplace $chain end end $flop]
      break
    }
  }
}
lappend chains $chain

# stitch: scan_in, SI of each flop from the previous QN, lockup latches between domains, scan_out
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set lockups 0
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set members [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $net
  }
  set previous ""
  foreach flop $members {
    if {$previous ne "" && [clock_domain $previous] ne [clock_domain $flop]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index\_$lockups"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q "scan_lockup_net_$index\_$lockups"]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN "scan_net_[$flop getId]"]
    set previous $flop
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver [net_driver $tied]
    if {$driver ne "" && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  lappend lengths [llength $members]
}

global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 922 "[llength $chains] scan chains of $shortest to $longest flops, $total in all, [array size next_stage] synchronizer stages kept in order, $lockups lockup latches"
if {[llength $chains] != $chain_count || $longest - $shortest > 0.05 * $longest} {
  utl::error FLW 923 "scan chains are not $chain_count balanced within 5%: $lengths"
}
