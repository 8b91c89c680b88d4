# functional ECO on a routed database: the edit of ECO_EDIT, its cells in free
# sites beside their loads, only the touched nets routed again, and the fill
# restored; writes 6_1_fill.odb and .sdc for the flow's final report
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# counts before
set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]
puts "ECO start: $cells_before cells, $nets_before nets"

# incremental routing session
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# netlist edit
set eco_cells {}
set eco_nets {}
set eco_loads {}
source $::env(ECO_EDIT)

# placement
# Each new cell goes into the run of filler sites nearest to its load, in the
# load's row or the rows next to it. Only the fillers under it are removed and
# no other cell moves.
proc filler_runs {row} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set fillers {}
  foreach inst [$block getInsts] {
    if {![string match FILL* [$inst getName]] && ![string match ECO_FILL* [$inst getName]]} continue
    set bbox [$inst getBBox]
    if {[$bbox yMin] == [$box yMin]} {
      lappend fillers [list [$bbox xMin] [$bbox xMax] $inst]
    }
  }
  set runs {}
  set run {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x0 x1 inst
    if {[llength $run] && $x0 == [lindex $run 1]} {
      lset run 1 $x1
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list $x0 $x1 [list $inst]]
    }
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

set rows [$block getRows]
foreach gate $eco_cells load $eco_loads {
  set inst [$block findInst $gate]
  set width [[$inst getMaster] getWidth]
  set lx [[[$block findInst $load] getBBox] xMin]
  set ly [[[$block findInst $load] getBBox] yMin]
  set site_width [[[lindex $rows 0] getSite] getWidth]

  # the nearest free span in the three rows around the load
  set best ""
  foreach row $rows {
    set ry [[$row getBBox] yMin]
    if {abs($ry - $ly) > 2 * [[$row getBBox] dy]} continue
    foreach run [filler_runs $row] {
      lassign $run x0 x1 fillers
      if {$x1 - $x0 < $width} continue
      set x [expr {max($x0, min($lx, $x1 - $width))}]
      set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      set distance [expr {abs($x - $lx) + abs($ry - $ly)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $ry [$row getOrient] $fillers]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free sites for $gate beside $load"
  }
  lassign $best distance x y orient fillers

  # the fillers under the new cell go; the rest of the run is filled again below
  set removed 0
  foreach filler $fillers {
    set fbox [$filler getBBox]
    if {[$fbox xMax] > $x && [$fbox xMin] < $x + $width} {
      odb::dbInst_destroy $filler
      incr removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "ECO: %s at (%.3f, %.3f) %s, %.2f um from %s, %d fillers removed" $gate \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [expr {double($distance) / $dbu}] $load $removed]
}

# routing of the touched nets alone
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $eco_nets] nets routed again: [join $eco_nets {, }]"

# The touched nets stay below M7, so that the upper layers keep every wire of
# release 1.0.
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-M6 [get_nets $eco_nets]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
  error "ECO: the router left violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}

# fill of the sites left free
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "ECO: placement legal"

puts "ECO end: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
