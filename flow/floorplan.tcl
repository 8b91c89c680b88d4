set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# macros snap to the rows' sites, which are on the manufacturing grid
proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# The router reaches a macro pin only along a track of its layer, and the
# macros' pins lie on the M4 track pitch from their own origin. A macro is
# therefore moved down until its pins sit on the M4 tracks.
set m4_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set ::track_origin [lindex [$m4_tracks getGridY] 0]
set ::track_pitch [expr {[lindex [$m4_tracks getGridY] 1] - $::track_origin}]

proc pins_on_tracks {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set offset [expr {($center - $::track_origin) % $::track_pitch}]
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y - $offset}]
      return
    }
  }
}

# macros by master, ordered by the bank number in the instance name
proc macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count instances of $master matching $pattern, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set line_banks [macros_of fakeram_256x64 {lb\D*(\d+)} 15]
set store_banks [macros_of fakeram_256x128 {store\D*(\d+)} 6]
set template_ram [macros_of fakeregfile_64x64 {(tpl)} 1]

set line_width [[[lindex $line_banks 0] getMaster] getWidth]
set line_height [[[lindex $line_banks 0] getMaster] getHeight]
set store_width [[[lindex $store_banks 0] getMaster] getWidth]
set store_height [[[lindex $store_banks 0] getMaster] getHeight]
set template_width [[$template_ram getMaster] getWidth]
set template_height [[$template_ram getMaster] getHeight]

# band columns, east to west
# Pins sit on the west edge in R0, so the columns stand back to back in pairs
# and MY turns a column's pins east, into the channel that it shares.
# The macros' M4 obstructions cover their whole outline, so the two columns of
# a pair stand at least the M4 spacing apart.
set channel [expr {round(12.0 * $dbu)}]
set back_gap [[[ord::get_db_tech] findLayer M4] getSpacing]
set x_line2 [snap [expr {[$die xMax] - $line_width}] [$core xMin] $site_width]
set x_line1 [snap [expr {$x_line2 - $channel - $line_width}] [$core xMin] $site_width]
set x_line0 [snap [expr {$x_line1 - $back_gap - $line_width}] [$core xMin] $site_width]
set x_store1 [snap [expr {$x_line0 - $channel - $store_width}] [$core xMin] $site_width]
set x_store0 [snap [expr {$x_store1 - $back_gap - $store_width}] [$core xMin] $site_width]

# columns stack from the north edge, each macro on a whole number of rows
proc place_column {insts x orient height top bottom row} {
  set pitch [expr {(($height + $row - 1) / $row) * $row}]
  set stack [expr {([llength $insts] - 1) * $pitch + $height}]
  set y [snap [expr {$top - $stack}] $bottom $row]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    pins_on_tracks $inst
    $inst setPlacementStatus FIRM
    set y [expr {$y + $pitch}]
  }
}

set top [$die yMax]
set bottom [$core yMin]
place_column [lrange $store_banks 0 2] $x_store0 R0 $store_height $top $bottom $row_height
place_column [lrange $store_banks 3 5] $x_store1 MY $store_height $top $bottom $row_height
place_column [lrange $line_banks 0 4] $x_line0 R0 $line_height $top $bottom $row_height
place_column [lrange $line_banks 5 9] $x_line1 MY $line_height $top $bottom $row_height
place_column [lrange $line_banks 10 14] $x_line2 R0 $line_height $top $bottom $row_height

# template ram beside the lanes, pins to the logic
# The gap keeps the store column's pins behind it reachable from M5 and M6.
set template_gap [expr {round(4.32 * $dbu)}]
set x_template [snap [expr {$x_store0 - $template_gap - $template_width}] [$core xMin] $site_width]
set y_template [snap [expr {([$die yMin] + [$die yMax] - $template_height) / 2}] [$core yMin] $row_height]
$template_ram setOrient R0
$template_ram setLocation $x_template $y_template
pins_on_tracks $template_ram
$template_ram setPlacementStatus FIRM

# rows and taps
set row_halo_x 1.62
set row_halo_y 1.08
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# density caps
# A fixed cell under a blockage fails the placement check, so each cap is cut
# into spans between the columns of taps and end caps.
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc capped_blockage {west south east north density} {
  set least [[ord::get_db_block] getDbUnitsPerMicron]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box xMax] > $west && [$box xMin] < $east
        && [$box yMax] > $south && [$box yMin] < $north} {
      lappend taps [list [$box xMin] [$box xMax]]
    }
  }
  set start $west
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap left right
    if {$left - $start >= $least} {
      create_blockage -region [list [microns $start] [microns $south] [microns $left] [microns $north]] -max_density $density
    }
    set start [expr {max($start, $right)}]
  }
  if {$east - $start >= $least} {
    create_blockage -region [list [microns $start] [microns $south] [microns $east] [microns $north]] -max_density $density
  }
}

# channels
# Collars, the store merge and the bank address decode belong in the channels,
# so a cap leaves them room and keeps other logic out.
set store_column [[lindex $store_banks 0] getBBox]
set line_column [[lindex $line_banks 10] getBBox]
capped_blockage [expr {$x_store1 + $store_width}] [$store_column yMin] $x_line0 $top 40
capped_blockage [expr {$x_line1 + $line_width}] [$line_column yMin] $x_line2 $top 40

