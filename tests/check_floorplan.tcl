foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc report {ok text} {
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

# settings of the flow
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
puts "read $::env(CHECK_DEF): [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
puts "read $::env(CHECK_CONFIG): die [dict get $settings DIE_AREA], routing [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

puts "outline"
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
report [expr {abs($height / $width - 1.5) < 0.01}] "die [um [$die dx]] x [um [$die dy]] um, height over width [format %.3f [expr {$height / $width}]] (1.5)"
set planned [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
report [expr {$planned eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] "die matches the flow's DIE_AREA"

# spares, known by their connections
source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_cells $block]
array set spare {}
foreach inst $spares {
  set spare($inst) 1
}

# cells, taps and macros over the core, as the sign-off figure counts them, spares included
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[info exists spare($inst)]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
report [expr {$utilization <= 0.70}] [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), at most 70%% once placed from 56%% at the start" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
puts [format "  note  %d spare cells of %.1f um2 among the cells, utilization %.1f%% without them" [llength $spares] \
  [expr {$spare_area / $dbu / $dbu}] [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]]

puts "macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr counts [[$inst getMaster] getName]
  }
}
foreach {master count} {fakeram_256x64 15 fakeram_256x128 6 fakeregfile_64x64 1} {
  report [expr {[dict exists $counts $master] && [dict get $counts $master] == $count}] "$count of $master"
}

# signal pins of each master sit on its west edge in R0
proc pins_west {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMax] > [$master getWidth] / 4} {
          return 0
        }
      }
    }
  }
  return 1
}

set turned {}
set keepout_x [expr {round(1.0 * $dbu)}]
set keepout_y [expr {round(1.0 * $dbu)}]
set pin_clearance [expr {round(4.0 * $dbu)}]
set crowded {}
set blocked_pins {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
    continue
  }
  if {![pins_west [$inst getMaster]]} {
    lappend turned "[$inst getName] has pins off its west edge"
  }
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set face_low [expr {$pins_east ? [$box xMax] : [$box xMin] - $pin_clearance}]
  set face_high [expr {$pins_east ? [$box xMax] + $pin_clearance : [$box xMin]}]
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < $face_high && [$near xMax] > $face_low && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      lappend blocked_pins "[$inst getName] faces [$other getName]"
    }
  }
}

# rows keep the cells off the macros; once cells sit on rows, each is checked too
set rows_y [dict create]
foreach row [$block getRows] {
  dict set rows_y [[$row getBBox] yMin] 1
}
set unplaced 0
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && ![dict exists $rows_y [[$cell getBBox] yMin]]} {
    incr unplaced
  }
}
foreach cell [expr {$unplaced ? {} : [$block getInsts]}] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  set near [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$near xMin] < [$box xMax] + $keepout_x && [$near xMax] > [$box xMin] - $keepout_x
        && [$near yMin] < [$box yMax] + $keepout_y && [$near yMax] > [$box yMin] - $keepout_y} {
      lappend crowded "[$cell getName] at [$inst getName]"
    }
  }
}
report [expr {![llength $turned]}] "every macro R0 or MY, never turned by 90 degrees [lrange $turned 0 3]"
report [expr {![llength $blocked_pins]}] "every macro's pin edge has 4 um clear of other macros [lrange $blocked_pins 0 3]"
set rows_near 0
foreach row [$block getRows] {
  set span [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$span xMin] < [$box xMax] + $keepout_x && [$span xMax] > [$box xMin] - $keepout_x
        && [$span yMin] < [$box yMax] + $keepout_y && [$span yMax] > [$box yMin] - $keepout_y} {
      incr rows_near
    }
  }
}
report [expr {$rows_near == 0}] "no row under a macro or within 1 um of one ($rows_near found)"
if {$unplaced} {
  puts "  note  $unplaced cells are not on rows yet (global placement), so the keep-out is judged by the rows alone"
} else {
  report [expr {![llength $crowded]}] "no cell within 1 um of a macro ([llength $crowded] found) [lrange $crowded 0 3]"
}

# columns of the band, west to east
set columns [dict create]
foreach inst $macros {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
set layout {}
foreach x [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $x]
  set masters [lsort -unique [lmap inst $members {[$inst getMaster] getName}]]
  set orients [lsort -unique [lmap inst $members {$inst getOrient}]]
  lappend layout "[join $masters /]x[llength $members]:[join $orients /]"
}
set expected {fakeram_256x128x3:R0 fakeram_256x128x3:MY fakeram_256x64x5:R0 fakeram_256x64x5:MY fakeram_256x64x5:R0}
report [expr {$layout eq $expected}] "band columns west to east: $layout"
set band_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set band_west [tcl::mathfunc::min {*}[lmap inst $macros {
  expr {[string match fakeram_* [[$inst getMaster] getName]] ? [[$inst getBBox] xMin] : [$die xMax]}
}]]
report [expr {[$die xMax] - $band_east < round(0.1 * $dbu)}] "band [um [expr {[$die xMax] - $band_east}]] um from the east edge"

# channels between facing pin edges: capped while globally placed, and holding cells without filling up
set channels [dict create]
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $macros {
    set near [$other getBBox]
    set gap [expr {[$near xMin] - [$box xMax]}]
    if {[$other getOrient] ne "R0" || $gap < 8 * $dbu || $gap > 16 * $dbu || [$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} {
      continue
    }
    set span [list [$box xMax] [$near xMin]]
    set low [expr {max([$box yMin], [$near yMin])}]
    set high [expr {min([$box yMax], [$near yMax])}]
    if {[dict exists $channels $span]} {
      lassign [dict get $channels $span] old_low old_high
      set low [expr {min($low, $old_low)}]
      set high [expr {max($high, $old_high)}]
    }
    dict set channels $span [list $low $high]
  }
}
dict for {span rise} $channels {
  lassign $span west east
  lassign $rise low high
  set capped 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set covered [expr {min([$area xMax], $east) - max([$area xMin], $west)}]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 60 && $covered >= 0.6 * ($east - $west)
        && [$area yMin] <= $low && [$area yMax] >= $high} {
      set capped 1
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $low && [$box yMax] <= $high} {
      set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
    }
  }
  set used 0.0
  foreach cell [$block getInsts] {
    set box [$cell getBBox]
    set master [$cell getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]
        && ![string match DECAP* [$master getName]] && [$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $low && [$box yMax] <= $high} {
      set used [expr {$used + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
    }
  }
  set density [expr {$row_area > 0 ? $used / $row_area : 0}]
  set name "channel [um $west] to [um $east] um"
  if {$unplaced} {
    report $capped "$name has a density cap for global placement"
  }
  report [expr {$density > 0 && $density <= 0.6}] [format "%s holds cells at %.0f%% of its rows, at most 60%%" $name [expr {100 * $density}]]
}
report [expr {[dict size $channels] == 2}] "[dict size $channels] channels, each shared by two facing columns"

set template ""
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set template [$inst getBBox]
  }
}
if {$template ne ""} {
  set middle [expr {([$template yMin] + [$template yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]
  report [expr {[$template xMax] <= $band_west && $band_west - [$template xMax] < 8 * $dbu && abs($middle) < 20 * $dbu}] \
    "template RAM at the band's west edge, [um $middle] um from the middle height"
}

puts "pins"
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer [$box xMin] [$box yMin]]
      } elseif {[$box xMax] >= [$die xMax]} {
        return [list east $layer [$box xMin] [$box yMin]]
      } elseif {[$box yMax] >= [$die yMax]} {
        return [list north $layer [$box xMin] [$box yMin]]
      } elseif {[$box yMin] <= [$die yMin]} {
        return [list south $layer [$box xMin] [$box yMin]]
      }
    }
  }
  return [list none "" 0 0]
}

set interfaces {
  west {rec_*}
  north {cand_* sort_*}
  south {cfg_* test_mode scan_* mbist_* core_clk core_rst_n}
}
set misplaced {}
set wrong_layer {}
set over_band {}
dict set sides west 0
dict set sides north 0
dict set sides south 0
dict set sides east 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side layer x y
  dict incr sides $side
  set wanted none
  dict for {edge patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name $side"
    continue
  }
  set direction [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {[$layer getDirection] ne $direction || [$layer getRoutingLevel] > 7} {
    lappend wrong_layer "$name [$layer getName]"
  }
  if {$side eq "north" && $x >= $band_west} {
    lappend over_band $name
  }
}
report [expr {![llength $misplaced]}] "pins by interface: [dict get $sides west] west, [dict get $sides north] north, [dict get $sides south] south, [dict get $sides east] east [lrange $misplaced 0 5]"
report [expr {![llength $wrong_layer]}] "west pins on horizontal, north and south pins on vertical layers up to M7 [lrange $wrong_layer 0 5]"
report [expr {![llength $over_band]}] "north pins over the logic region, west of [um $band_west] um [lrange $over_band 0 5]"

puts "taps"
set untapped {}
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach row [$block getRows] {
  set span [$row getBBox]
  set centres {}
  if {[dict exists $taps [$span yMin]]} {
    foreach x [dict get $taps [$span yMin]] {
      if {$x > [$span xMin] && $x < [$span xMax]} {
        lappend centres $x
      }
    }
  }
  set centres [lsort -integer $centres]
  if {![llength $centres]} {
    lappend untapped "[$row getName] [um [$span dx]] um long, no tap"
    continue
  }
  set reach [expr {max([lindex $centres 0] - [$span xMin], [$span xMax] - [lindex $centres end])}]
  for {set index 1} {$index < [llength $centres]} {incr index} {
    set reach [expr {max($reach, ([lindex $centres $index] - [lindex $centres $index-1]) / 2)}]
  }
  if {$reach > 30 * $dbu} {
    lappend untapped "[$row getName] [um $reach] um from a tap"
  }
}
report [expr {![llength $untapped]}] "every site of [llength [$block getRows]] rows within 30 um of a tap in its row [lrange $untapped 0 3]"

puts "scan"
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

proc clock_domain {inst} {
  set net NULL
  foreach pin {CLK clk rclk} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set net [[$inst findITerm $pin] getNet]
      break
    }
  }
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next NULL
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set next [[$cell findITerm CLK] getNet]
    } else {
      set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

# a register within three cells ahead of the data pin, from another domain, makes a first stage
proc first_stage {flop} {
  set pins [list [$flop findITerm D]]
  for {set level 0} {$level <= 3 && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set driver [net_driver [$pin getNet]]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        if {![string match DFFASR* [[$inst getMaster] getName]] && [clock_domain $inst] ne [clock_domain $flop]} {
          return 1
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
  return 0
}

# scan pins and scan_out behind a net, through the buffers and inverters that repair puts in
proc scan_loads {net} {
  set loads {}
  set end ""
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set end [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend loads $inst
      } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
          lappend nets [[lindex $outputs 0] getNet]
        }
      }
    }
  }
  return [list $loads $end]
}

set scan_flops 0
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists spare($inst)]} {
    if {[[$inst getMaster] isSequential]} {
      incr spare_flops
    }
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    lappend plain_flops "[$inst getName] $master"
  }
}
set unscanned [lmap entry $plain_flops {expr {[string match *DFFASR* $entry] ? [continue] : $entry}}]
report [expr {![llength $unscanned]}] "$scan_flops scan flops, [llength $plain_flops] flops outside the chains, all with asynchronous reset [lrange $unscanned 0 3]"
puts "  note  $spare_flops spare flops set aside, with every input but the clock tied and no load"

set lengths {}
set chain_faults {}
set crossings 0
set on_chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set previous ""
  set latch ""
  set end ""
  while {$net ne "NULL"} {
    lassign [scan_loads $net] loads end
    if {$end ne ""} {
      break
    }
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index splits or stops at net [$net getName] ([llength $loads] scan loads)"
      break
    }
    set inst [lindex $loads 0]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {$previous eq "" || [clock_domain $inst] ne [clock_domain $previous]} {
        lappend chain_faults "chain $index: lockup latch [$inst getName] not on the clock of the flop before it"
      }
      set latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && [clock_domain $previous] ne [clock_domain $inst]} {
      if {$latch eq ""} {
        lappend chain_faults "chain $index goes from [clock_domain $previous] to [clock_domain $inst] at [$inst getName] without a lockup latch"
      }
      incr crossings
    }
    incr flops
    set previous $inst
    set latch ""
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index from scan_in\[$index\] ends at '$end'"
  }
  if {$previous ne "" && [first_stage $previous]} {
    lappend chain_faults "chain $index ends on a synchronizer's first stage [$previous getName]"
  }
  lappend lengths $flops
  incr on_chains $flops
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
report [expr {[llength $lengths] == 16}] "[llength $lengths] chains from scan_in to scan_out"
report [expr {$longest > 0 && $longest - $shortest <= 0.05 * $longest}] "chains of $shortest to $longest flops, balanced within 5%"
report [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains"
report [expr {![llength $chain_faults]}] "$crossings domain crossings, each through a lockup latch, no chain ending on a first stage [lrange $chain_faults 0 3]"

puts "routing layers"
report [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "signals routed on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], M1 inside cells, M8 and M9 left to the chip's grid"
report [expr {[dict get $settings IO_PLACER_H] eq "M4 M6" && [dict get $settings IO_PLACER_V] eq "M5 M7"}] \
  "pins placed on [dict get $settings IO_PLACER_H] at the west edge and [dict get $settings IO_PLACER_V] at the north and south"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
