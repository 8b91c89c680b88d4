# spare cell ECO on a routed database: groups planned by region from the
# database, placed into free sites, tied, clocked from the ungated tree and
# routed alone; writes 6_1_fill.odb and .sdc for the flow's final report
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]
puts "spares: start with $cells_before cells, $nets_before nets"

# group content
# Cells stand in this order in one row, so each tie cell sits beside the
# inputs that it drives.
set vt _ASAP7_75t_R
set group_cells {
  tielo TIELOx1 inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 aoi0 AOI22x1 xnor0 XNOR2x1
  buf0 BUFx2 flop0 SDFHx1 flop1 SDFHx1 nor0 NOR2x1 nor1 NOR2x1 oai0 OAI22x1 tiehi TIEHIx1
}
set reset_cells {arflop0 DFFASRHQNx1}
# The NOR2 and OAI22 inputs are tied high and the others low. The XNOR2 takes
# one of each, so that both tie cells of a group share a cell and the group
# stays one by its connections.
set tied_high {nor0 nor1 oai0 xnor0/B}

proc group_width {cells} {
  set width 0
  foreach {cell master} $cells {
    incr width [[$::db findMaster $master$::vt] getWidth]
  }
  return $width
}

# band and logic region
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set columns [dict create]
foreach inst $macros {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
set column_boxes {}
foreach x0 [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $x0]
  lappend column_boxes [list $x0 \
    [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]] \
    [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]] \
    [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]]
}
set band_west [lindex $column_boxes 0 0]
set regions [list [list logic [$core xMin] $band_west [$core yMin] [$core yMax]]]

# channels between facing columns
# Columns placed back to back leave a gap of a fraction of a site, which
# holds no row.
set min_channel [dbu 2.0]
set intervals {}
set previous {}
foreach box $column_boxes {
  lassign $box x0 x1 y0 y1
  if {[llength $previous]} {
    lassign $previous - last_x1 last_y0 last_y1
    if {$x0 - $last_x1 >= $min_channel} {
      lappend regions [list channel $last_x1 $x0 [expr {max($last_y0, $y0)}] [expr {min($last_y1, $y1, [$core yMax])}]]
      lappend intervals [list $last_x1 $x0 [expr {max($last_y0, $y0)}]]
    } else {
      lset intervals end 1 $x0
    }
  }
  lappend intervals [list $x0 $x1 $y0]
  set previous $box
}

# rows south of the columns, merged where the columns' lower edges agree
set south {}
foreach interval $intervals {
  lassign $interval x0 x1 floor
  if {[llength $south] && [lindex $south end 2] == $floor} {
    lset south end 1 $x1
  } else {
    lappend south [list $x0 $x1 $floor]
  }
}
lset south end 1 [$core xMax]
foreach rectangle $south {
  lassign $rectangle x0 x1 floor
  lappend regions [list south $x0 $x1 [$core yMin] $floor]
}

# grid of about PITCH, offset by half a step from the region's edges
proc grid {low high pitch} {
  set count [expr {max(1, int(ceil(double($high - $low) / $pitch)))}]
  set step [expr {double($high - $low) / $count}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {round($low + $step * ($i + 0.5))}]
  }
  return $points
}

# clock roots and the ungated tree's leaf nets
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set leaf_sinks {}
foreach clock {core_clk cfg_clk} {
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      if {[pass_through $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend leaf_sinks [list $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net $inst]
        set clock_of([$inst getName]) $clock
      }
    }
  }
}
puts "spares: [llength $leaf_sinks] registers on the ungated trees of core_clk and cfg_clk"

# slack of each leaf's registers on the start layout
# A spare flop delays its leaf a little. That costs setup on paths launched
# from the leaf's registers and hold on paths captured there, so a leaf is
# taken where its launch setup keeps 30 ps and its capture hold 12 ps. Spare
# flops moved their leaves by up to 16 ps at SS and 4 ps at FF. Where no such
# leaf lies within 60 um, as in the rows south of the line buffer, whose
# nearest leaves keep 10 to 12 ps of hold, a leaf with 8 ps of hold within
# 60 um is taken instead, because a longer stub breaks the clock slew limit
# (73 ps at a 121 um stub, against 60 ps). The start layout's own extraction
# gives the parasitics.
read_spef $::env(SPARE_START_SPEF)
set setup_margin 30.0
set hold_margin 12.0
set thin_hold_margin 8.0
set launch_setup [dict create]
set capture_hold [dict create]
foreach sink $leaf_sinks {
  lassign $sink clock sx sy net inst
  set name [$net getName]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      set table launch_setup
    } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
      set slack [get_property $pin slack_min]
      set table capture_hold
    } else {
      continue
    }
    if {[string is double -strict $slack] && (![dict exists [set $table] $name] || $slack < [dict get [set $table] $name])} {
      dict set $table $name $slack
    }
  }
}
set tight [dict create]
set thin [dict create]
dict for {name slack} $launch_setup {
  if {$slack < $setup_margin} {
    dict set tight $name setup
    dict set thin $name setup
  }
}
dict for {name slack} $capture_hold {
  if {$slack < $hold_margin} {
    dict set tight $name hold
  }
  if {$slack < $thin_hold_margin} {
    dict set thin $name hold
  }
}
puts [format "spares: %d leaf nets keep less than %.0f ps of launch setup or %.0f ps of capture hold, and %d less than %.0f ps of hold" \
  [dict size $tight] $setup_margin $hold_margin [dict size $thin] $thin_hold_margin]

# units around which groups stand closer
# The reset synchronizers are the registers with an asynchronous reset, and
# each is known by its parent instance.
set dense_pitch [dbu 10.0]
set units [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix {u_memories.u_mbist. u_regs.} {
    if {[string first $prefix $name] == 0} {
      dict lappend units [string range $prefix 0 end-1] $inst
    }
  }
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    dict lappend units [join [lrange [split $name .] 0 end-1] .] $inst
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} reset_master
  }
}
set reset_units [lsearch -all -inline -not [dict keys $units] u_memories.u_mbist]

# planned groups: logic, channel and south grids, then the dense grids
set plan {}
set dense_boxes {}
set dense_plan {}
dict for {unit members} $units {
  set x0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
  set clocks [dict create]
  foreach inst $members {
    if {[info exists clock_of([$inst getName])]} {
      dict incr clocks $clock_of([$inst getName])
    }
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  set cells $group_cells
  if {$unit in $reset_units} {
    set cells [concat $group_cells [list arflop0 $reset_master]]
  }
  lappend dense_boxes [list $x0 $x1 $y0 $y1]
  foreach x [grid $x0 $x1 $dense_pitch] {
    foreach y [grid $y0 $y1 $dense_pitch] {
      lappend dense_plan [list dense $clock $x $y $cells $unit]
    }
  }
  puts [format "spares: %s spans %.1f to %.1f, %.1f to %.1f um, on %s" $unit [um $x0] [um $x1] [um $y0] [um $y1] $clock]
}

set pitch [dbu 20.0]
foreach region $regions {
  lassign $region kind x0 x1 y0 y1
  set xs [grid $x0 $x1 $pitch]
  if {$kind eq "channel"} {
    set xs [list [expr {($x0 + $x1) / 2}]]
  }
  foreach x $xs {
    foreach y [grid $y0 $y1 $pitch] {
      set inside 0
      foreach box $dense_boxes {
        lassign $box bx0 bx1 by0 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend plan [list $kind core_clk $x $y $group_cells {}]
      }
    }
  }
  puts [format "spares: %s region %.1f to %.1f, %.1f to %.1f um" $kind [um $x0] [um $x1] [um $y0] [um $y1]]
}
set plan [concat $plan $dense_plan]

# the planned list, held against the committed one
set lines [list "# spare groups planned by eco/spares.tcl from the routed database that it starts from; generated, do not edit" \
  [join {group region clock x_um y_um cells} "\t"]]
set group 0
foreach entry $plan {
  lassign $entry kind clock x y cells
  incr group
  set content [lmap {cell master} $cells {string cat $cell : $master $vt}]
  lappend lines [join [list $group $kind $clock [format %.2f [um $x]] [format %.2f [um $y]] [join $content " "]] "\t"]
}
set channel [open $::env(SPARE_PLAN_OUT) w]
puts $channel [join $lines \n]
close $channel
if {[file exists $::env(SPARE_PLAN)] && ![info exists ::env(SPARE_PLAN_WRITE)]} {
  set committed [open $::env(SPARE_PLAN)]
  set text [string trimright [read $committed]]
  close $committed
  if {$text ne [join $lines \n]} {
    error "spares: the plan derived from this database differs from $::env(SPARE_PLAN); see $::env(SPARE_PLAN_OUT)"
  }
}
puts "spares: [llength $plan] groups planned"

# free spans: runs of fill and decap cells in each row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
dict for {y fills} $fill_by_row {
  set runs {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 inst
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
      lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
    } else {
      lappend runs [list $x0 $x1 [list $inst]]
    }
  }
  dict set spans $y $runs
}
set row_ys [lsort -integer [dict keys $spans]]

# incremental routing session, opened before the netlist changes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# nearest free span of WIDTH to the point (px, py): distance, x, row and run index
proc nearest_span {width px py} {
  set best {}
  foreach y $::row_ys {
    set dy [expr {abs($y + $::row_height / 2 - $py)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set index 0
    foreach run [dict get $::spans $y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {max($x0, min($px - $width / 2, $x1 - $width))}]
        set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
        set distance [expr {abs($x + $width / 2 - $px) + $dy}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x $y $index]
        }
      }
      incr index
    }
  }
  return $best
}

# the fill under [x, x + width] goes, and its run splits around it
proc take_span {x y index width} {
  lassign [lindex [dict get $::spans $y] $index] x0 x1 fills
  set left {}
  set right {}
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      odb::dbInst_destroy $fill
    } elseif {[$box xMax] <= $x} {
      lappend left $fill
    } else {
      lappend right $fill
    }
  }
  dict set ::spans $y [lreplace [dict get $::spans $y] $index $index \
    [list $x0 $x $left] [list [expr {$x + $width}] $x1 $right]]
}

# placement: a group stands in one row where a span of its width lies
# within WHOLE_REACH of its grid point; elsewhere, as around the memory test
# controller, where no such span lies within 40 um, each cell takes the free
# span nearest the grid point and the group becomes a cluster over a few rows
set whole_reach [dbu 5.0]
set cells_added 0
set tie_nets {}
set spare_flops {}
set group 0
set moves {}
set clustered 0
foreach entry $plan {
  lassign $entry kind clock px py cells unit
  incr group
  set width [group_width $cells]
  set best [nearest_span $width $px $py]
  set places {}
  if {[llength $best] && [lindex $best 0] <= $whole_reach} {
    lassign $best distance x y index
    take_span $x $y $index $width
    foreach {cell master} $cells {
      lappend places $x $y
      incr x [[$db findMaster $master$vt] getWidth]
    }
    set mode "one row"
  } else {
    foreach {cell master} $cells {
      set cell_width [[$db findMaster $master$vt] getWidth]
      set best [nearest_span $cell_width $px $py]
      if {![llength $best]} {
        error "spares: no free span for spare_${group}_$cell"
      }
      lassign $best distance x y index
      take_span $x $y $index $cell_width
      lappend places $x $y
    }
    incr clustered
    set mode "cluster"
  }
  set xs [lmap {x y} $places {set x}]
  set ys [lmap {x y} $places {set y}]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] + $row_height) / 2.0}]
  set distance [expr {abs($cx - $px) + abs($cy - $py)}]
  lappend moves $distance
  puts [format "spares: group %d (%s) in %s around (%.2f, %.2f), %.2f um from its grid point (%.2f, %.2f)" \
    $group $kind $mode [um $cx] [um $cy] [um $distance] [um $px] [um $py]]

  # cells, tie nets and connections
  set low [odb::dbNet_create $block spare_${group}_lo]
  set high [odb::dbNet_create $block spare_${group}_hi]
  lappend tie_nets spare_${group}_lo spare_${group}_hi
  foreach {cell master} $cells {x y} $places {
    set inst [odb::dbInst_create $block [$db findMaster $master$vt] spare_${group}_$cell]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr cells_added
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend spare_flops [list $inst $clock $iterm]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        if {$cell eq "tielo"} {
          $iterm connect $low
        } elseif {$cell eq "tiehi"} {
          $iterm connect $high
        }
      } elseif {$cell in $tied_high || "$cell/[$mterm getName]" in $tied_high || [$mterm getName] in {RESETN SETN}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {![string match *flop* $cell]} {
      $inst setDoNotTouch 1
    }
  }
}
puts [format "spares: %d cells placed, %d groups in one row and %d as clusters, largest move from a grid point %.2f um" \
  $cells_added [expr {$group - $clustered}] $clustered [um [tcl::mathfunc::max {*}$moves]]]

# each spare flop on a near leaf net of its clock's ungated tree
# Each flop goes to the leaf whose added load, pin and stub together, stays
# the smallest for each register that the leaf drives, so a flop takes the
# nearest leaf unless that leaf already carries more spare load than its
# neighbours. Leaves of fewer than ten registers hang on small buffers and
# take none: a core_clk leaf of seven on a BUFx2 arrived 17 ps later at FF
# with two spare flops. Left to the nearest leaf alone, one cfg_clk leaf of
# 30 registers took 29 of the 48 spare flops, and a hold path from a leaf
# with two to one with 17 lost 5.9 ps. A cap on the flops per leaf sent
# flops in the rows south of the line buffer to leaves 140 um away.
set pin_load 0.6
set stub_load [expr {0.2 / $dbu}]
set max_stub [dbu 60.0]
set sinks_of [dict create]
foreach sink $leaf_sinks {
  lassign $sink clock sx sy net inst
  dict incr sinks_of [$net getName]
}
set added [dict create]
set leaf_nets {}
foreach flop $spare_flops {
  lassign $flop inst clock iterm
  set box [$inst getBBox]
  set fx [expr {([$box xMin] + [$box xMax]) / 2}]
  set fy [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [dict create]
  foreach sink $leaf_sinks {
    lassign $sink sink_clock sx sy net
    set name [$net getName]
    if {$sink_clock ne $clock || [dict get $sinks_of $name] < 10 || [dict exists $thin $name]} continue
    set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
    if {$distance > $max_stub} continue
    if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
      dict set nearest $name [list $distance $net]
    }
  }
  set roomy [dict filter $nearest script {name entry} {expr {![dict exists $tight $name]}}]
  if {[dict size $roomy]} {
    set nearest $roomy
  }
  set best {}
  dict for {name entry} $nearest {
    lassign $entry distance net
    set load [expr {([dict exists $added $name] ? [dict get $added $name] : 0.0) + $pin_load + $stub_load * $distance}]
    set cost [expr {$load / [dict get $sinks_of $name]}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance $load]
    }
  }
  if {![llength $best]} {
    error "spares: no leaf of $clock can take [$inst getName]"
  }
  lassign $best cost net distance load
  dict set added [$net getName] $load
  $iterm connect $net
  lappend leaf_nets [$net getName]
  puts [format "spares: %s on %s leaf %s, %.2f um from its nearest register" [$inst getName] $clock [$net getName] [um $distance]]
}
set leaf_nets [lsort -unique $leaf_nets]
global_connect

# routing of the spares' nets alone
foreach name $leaf_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spares: [llength $tie_nets] tie nets and [llength $leaf_nets] clock leaf nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $::env(REPORTS_DIR)/spares_route_drc.rpt] > 0} {
  error "spares: the router left violations, see $::env(REPORTS_DIR)/spares_route_drc.rpt"
}

# fill of the sites left free
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "spares: placement legal"

puts "spares: end with [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
