foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}

# the shift simulation reads a netlist, so a layout is written out as one
set input $::env(SCAN_INPUT)
if {[string match *.def $input]} {
  read_def $input
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
} else {
  read_verilog $input
  link_design imr_top
  file copy -force $input $::env(SCAN_NETLIST)
}
set block [ord::get_db_block]
set chain_count 16
set failures {}

proc fault {text} {
  lappend ::failures $text
  puts "  fault: $text"
}

# buffers pass a value on, inverters flip it; anything else ends a scan path
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    INV* - CKINV* { return invert }
    BUF* - HB* { return pass }
    ICG* { return gate }
    SDF* { return scan_flop }
    DLL* { return lockup }
    DFF* - DH* { return register }
    default { return other }
  }
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  set start $net
  if {[info exists ::port_of($start)]} {
    return $::port_of($start)
  }
  set port ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set from [driver $net]
    if {$port ne "" || $from eq ""} {
      break
    }
    set inst [$from getInst]
    switch [cell_kind $inst] {
      invert - pass {
        set net [[lindex [signal_inputs $inst] 0] getNet]
      }
      gate {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        break
      }
    }
  }
  set ::port_of($start) $port
  return $port
}

proc clock_domain {inst} {
  return [source_port [[$inst findITerm CLK] getNet]]
}

# ends of the scan path that leaves a net: scan inputs, lockup latches and scan_out ports,
# each with the inversions met through buffers and inverters on the way
proc scan_ends {net parity} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ends [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
      scan_flop {
        if {$pin eq "SI"} {
          lappend ends [list flop $inst $parity]
        }
      }
      lockup {
        lappend ends [list lockup $inst $parity]
      }
      invert - pass {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          set flip [expr {[cell_kind $inst] eq "invert"}]
          lappend ends {*}[scan_ends $next [expr {$parity ^ $flip}]]
        }
      }
    }
  }
  return $ends
}

# census, with the spares set aside
source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_cells $block]
array set spare {}
set spare_flops 0
foreach inst $spares {
  set spare($inst) 1
  if {[cell_kind $inst] in {scan_flop register}} {
    incr spare_flops
  }
}
set scan_flops {}
set plain_flops {}
set lockup_count 0
set gates {}
foreach inst [$block getInsts] {
  if {[info exists spare($inst)]} {
    continue
  }
  switch [cell_kind $inst] {
    scan_flop { lappend scan_flops $inst }
    register { lappend plain_flops $inst }
    lockup { incr lockup_count }
    gate { lappend gates $inst }
  }
}
puts "read $input: [llength [$block getInsts]] instances, [llength $scan_flops] scan flops, $lockup_count lockup latches, [llength $plain_flops] other flops, [llength $gates] clock gates"
puts "  [llength $spares] spare cells set aside, $spare_flops of them flops (every input but the clock on a tie cell, no load on any output)"

puts "controls"
set loose_enable 0
foreach inst $scan_flops {
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr loose_enable
  }
}
if {$loose_enable} {
  fault "$loose_enable scan flops with SE not driven from scan_en"
}
set loose_gates {}
foreach inst $gates {
  if {[source_port [[$inst findITerm SE] getNet]] ne "test_mode"} {
    lappend loose_gates [$inst getName]
  }
}
if {[llength $loose_gates]} {
  fault "clock gates with SE not driven from test_mode: [lrange $loose_gates 0 3]"
}
set unscanned {}
foreach inst $plain_flops {
  if {![string match DFFASR* [[$inst getMaster] getName]]} {
    lappend unscanned [$inst getName]
  }
}
if {[llength $unscanned]} {
  fault "[llength $unscanned] flops without scan and without asynchronous reset: [lrange $unscanned 0 3]"
}
puts "  [expr {[llength $scan_flops] - $loose_enable}] of [llength $scan_flops] scan flops take SE from scan_en, [expr {[llength $gates] - [llength $loose_gates]}] of [llength $gates] clock gates take SE from test_mode"
puts "  [llength $plain_flops] flops without scan, [llength $unscanned] of them without asynchronous reset"

puts "chains"
set lengths {}
set arguments {}
array unset on_chain
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fault "chain $index: no port scan_in\[$index\]"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set parity 0
  set flops 0
  set crossings 0
  set previous ""
  set latched ""
  set end ""
  while {1} {
    set ends [scan_ends $net $parity]
    if {[llength $ends] != 1} {
      set names [lmap entry $ends {expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [[lindex $entry 1] getName]}}]
      fault "chain $index: net [$net getName] after $flops flops has [llength $ends] scan loads [lrange $names 0 3]"
      break
    }
    lassign [lindex $ends 0] kind target parity
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[info exists on_chain($target)]} {
      fault "chain $index: [$target getName] is met twice"
      break
    }
    set on_chain($target) $index
    set domain [clock_domain $target]
    if {$kind eq "lockup"} {
      if {$previous eq "" || $domain ne [clock_domain $previous]} {
        fault "chain $index: lockup latch [$target getName] is not clocked like the flop before it"
      }
      set latched $target
      set net [[$target findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && $domain ne [clock_domain $previous]} {
      incr crossings
      if {$latched eq ""} {
        fault "chain $index: [$previous getName] ($domain) to [$target getName] without a lockup latch"
      }
    }
    set latched ""
    set previous $target
    incr flops
    set net [[$target findITerm QN] getNet]
    set parity [expr {$parity ^ 1}]
    if {$net eq "NULL"} {
      fault "chain $index: [$target getName] drives nothing"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    fault "chain $index ends at $end"
  }
  puts [format "  chain %2d: %5d flops, %d domain crossings, %s" $index $flops $crossings [expr {$parity ? "inverting" : "not inverting"}]]
  lappend lengths $flops
  lappend arguments "+length$index=$flops" "+invert$index=$parity"
}

set missing [expr {[llength $scan_flops] - [::tcl::mathop::+ {*}$lengths]}]
if {$missing} {
  fault "$missing scan flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
puts [format "  %d chains of %d to %d flops, the longest %.1f%% above the shortest (at most 5%%)" [llength $lengths] $shortest $longest $spread]
if {$spread > 5.0} {
  fault "chains are not balanced within 5%"
}

set channel [open $::env(SCAN_PLUSARGS) w]
puts $channel [join $arguments "\n"]
close $channel

if {[llength $failures]} {
  puts "FAIL scan chains: [llength $failures] faults"
  exit 1
}
puts "PASS scan chains: $chain_count chains, every scan flop on one, balanced within 5%, domains crossed through lockup latches"
