foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach_um 20.0
set failures {}

proc fault {text} {
  lappend ::failures $text
  puts "  fault: $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# planned list
set plan_path $::env(SPARE_PLAN)
set plan [dict create]
set channel [open $plan_path]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "group"} continue
  if {[llength $fields] != 6} {
    error "$plan_path: [llength $fields] fields in: $line"
  }
  lassign $fields group region clock x y content
  if {![string is integer -strict $group] || [dict exists $plan $group]} {
    error "$plan_path: bad or repeated group in: $line"
  }
  if {$region ni {logic channel south dense}} {
    error "$plan_path: unknown region $region of group $group"
  }
  set cells [dict create]
  foreach cell $content {
    if {![regexp {^(\w+):(\w+)$} $cell -> name master] || [dict exists $cells $name]} {
      error "$plan_path: bad or repeated cell $cell in group $group"
    }
    dict set cells $name $master
  }
  dict set plan $group [dict create region $region clock $clock x $x y $y cells $cells]
}
close $channel
if {[dict size $plan] == 0} {
  error "$plan_path holds no groups"
}

# standard cells that the reach covers
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists physical($master)]} {
    set type [$master getType]
    set physical($master) [expr {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
  }
  if {!$physical($master)} {
    lappend cells $inst
  }
}
puts "read $::env(SPARE_DEF): [llength [$block getInsts]] instances, [llength $cells] standard cells"
puts "read $plan_path: [dict size $plan] groups"

# bounding box and centre of a set of cells, in database units
proc bounds {insts} {
  set x0 [set y0 inf]
  set x1 [set y1 -inf]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc centre {insts} {
  lassign [bounds $insts] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc location {insts} {
  lassign [centre $insts] x y
  return [format "(%.2f, %.2f) um" [um $x] [um $y]]
}

source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_cells $block]
foreach inst $spares {
  set is_spare($inst) 1
  set parent($inst) $inst
}

proc root_of {inst} {
  while {$::parent($inst) ne $inst} {
    set inst [set ::parent($inst) $::parent($::parent($inst))]
  }
  return $inst
}

# spares joined into groups through the tie cells that drive them
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    foreach pin [[$iterm getNet] getITerms] {
      if {![$pin isOutputSignal]} continue
      set tie [$pin getInst]
      if {![info exists parent($tie)]} {
        set parent($tie) $tie
      }
      set parent([root_of $tie]) [root_of $inst]
    }
  }
}
set members [dict create]
foreach inst $spares {
  dict lappend members [root_of $inst] $inst
}
puts "found [dict size $members] groups of spares by their connections, [llength [concat {*}[dict values $members]]] cells"

# each found group, labelled by the group number in its members' names
set parts [dict create]
foreach root [lsort [dict keys $members]] {
  set insts [dict get $members $root]
  set labels {}
  foreach inst $insts {
    if {[regexp {^spare_(\d+)_\w+$} [$inst getName] -> label]} {
      lappend labels $label
    } else {
      lappend labels ?
    }
  }
  set labels [lsort -unique $labels]
  if {[llength $labels] != 1 || $labels eq "?"} {
    fault "the group of [llength $insts] spares at [location $insts] carries no single group name ([join [lsort [lmap inst $insts {$inst getName}]] {, }])"
  } else {
    dict lappend parts $labels $insts
  }
}

# Parts of one group that share no tie cell are joined here to be compared
# with the plan, but the group does not count as whole.
set found [dict create]
foreach label [lsort -integer [dict keys $parts]] {
  set pieces [dict get $parts $label]
  set insts [concat {*}$pieces]
  if {![dict exists $plan $label]} {
    fault "group $label at [location $insts] with [llength $insts] cells is not planned"
    continue
  }
  set split [expr {[llength $pieces] > 1}]
  if {$split} {
    set sizes [lmap piece $pieces {string cat "[llength $piece] at [location $piece]"}]
    fault "group $label ([dict get $plan $label region]) falls into [llength $pieces] parts that share no tie cell: [join $sizes {, }]"
  }
  set content [dict create]
  foreach inst $insts {
    regexp {^spare_\d+_(\w+)$} [$inst getName] -> cell
    dict set content $cell [[$inst getMaster] getName]
  }
  lassign [centre $insts] x y
  dict set found $label [dict create x $x y $y location [location $insts] content $content insts $insts split $split]
}

# clock pin's source port, through the tree's buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "no driver" : [$driver getName]}]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "no port"
}

# planned list against the groups found
set whole_groups {}
dict for {group entry} $plan {
  set region [dict get $entry region]
  if {![dict exists $found $group]} {
    fault "group $group ($region) at ([dict get $entry x], [dict get $entry y]) um is missing"
    continue
  }
  set planned [dict get $entry cells]
  set content [dict get $found $group content]
  set whole [expr {![dict get $found $group split]}]
  dict for {cell master} $planned {
    if {![dict exists $content $cell]} {
      fault "group $group ($region): spare_${group}_$cell ($master) is missing"
      set whole 0
    } elseif {[dict get $content $cell] ne $master} {
      fault "group $group ($region): spare_${group}_$cell is [dict get $content $cell], planned $master"
      set whole 0
    }
  }
  dict for {cell master} $content {
    if {![dict exists $planned $cell]} {
      fault "group $group ($region): spare_${group}_$cell ($master) is not planned"
      set whole 0
    }
  }
  set sources {}
  foreach inst [dict get $found $group insts] {
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq "NULL"} continue
    set source [clock_source [$clock_pin getNet]]
    lappend sources $source
    if {$source ne [dict get $entry clock]} {
      fault "group $group ($region): [$inst getName] is clocked from $source, planned [dict get $entry clock]"
      set whole 0
    }
  }
  dict set found $group whole $whole
  dict set found $group clocks [lsort -unique $sources]
  if {$whole} {
    lappend whole_groups $group
  }
}

# map of the groups found, for a later metal fix
if {[info exists ::env(SPARE_MAP)]} {
  set map [open $::env(SPARE_MAP) w]
  puts $map "# spare groups found in $::env(SPARE_DEF) by tests/spare_check.tcl, cells as instance:master@x,y of the lower left corner in um; generated, do not edit"
  puts $map [join {group region clock x_um y_um x0_um y0_um x1_um y1_um cells} \t]
  foreach group [lsort -integer [dict keys $found]] {
    set insts [dict get $found $group insts]
    set clocks [dict get $found $group clocks]
    set placed {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend placed [format "%s:%s@%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
    }
    set row [list $group [dict get $plan $group region] [expr {[llength $clocks] ? [join $clocks ,] : "none"}]]
    lappend row [format %.3f [um [dict get $found $group x]]] [format %.3f [um [dict get $found $group y]]]
    foreach value [bounds $insts] {
      lappend row [format %.3f [um $value]]
    }
    lappend row [join [lsort $placed] " "]
    puts $map [join $row \t]
  }
  close $map
}

# groups by region
puts "groups by region"
puts [format "  %-8s %7s %5s %5s %11s" region planned found whole cells]
foreach region {logic channel south dense} {
  set planned_groups 0
  set found_groups 0
  set whole 0
  set planned_cells 0
  set found_cells 0
  dict for {group entry} $plan {
    if {[dict get $entry region] ne $region} continue
    incr planned_groups
    incr planned_cells [dict size [dict get $entry cells]]
    if {[dict exists $found $group]} {
      incr found_groups
      incr found_cells [llength [dict get $found $group insts]]
      incr whole [expr {$group in $whole_groups}]
    }
  }
  puts [format "  %-8s %7d %5d %5d %5d/%-5d" $region $planned_groups $found_groups $whole $found_cells $planned_cells]
}

# distance of each group from its grid point
puts "groups against their grid points"
set farthest {}
foreach region {logic channel south dense} {
  foreach group [lsort -integer [dict keys $found]] {
    set entry [dict get $plan $group]
    if {[dict get $entry region] ne $region} continue
    set px [dict get $entry x]
    set py [dict get $entry y]
    set x [um [dict get $found $group x]]
    set y [um [dict get $found $group y]]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    puts [format "  group %3d %-8s %2d cells at (%6.2f, %6.2f), grid point (%6.2f, %6.2f), %5.2f um%s" \
      $group $region [llength [dict get $found $group insts]] $x $y $px $py $distance \
      [expr {[dict get $found $group whole] ? "" : ", not whole"}]]
    if {![llength $farthest] || $distance > [lindex $farthest 0]} {
      set farthest [list $distance $group $region]
    }
  }
}
if {[llength $farthest]} {
  puts [format "  largest distance from a grid point: %.2f um, group %d (%s)" {*}$farthest]
}

# reach limit, from the row of the cell list that most planned groups share
set lists [dict create]
dict for {group entry} $plan {
  dict incr lists [lsort [dict values [dict get $entry cells]]]
}
set ordinary [lindex [lsort -stride 2 -index 1 -integer -decreasing $lists] 0]
set width 0
foreach master $ordinary {
  set lef [$db findMaster $master]
  if {$lef eq "NULL"} {
    error "planned master $master is in no LEF"
  }
  incr width [$lef getWidth]
}
set limit [expr {$reach_um + [um $width] / 2}]

# Whole groups are sorted into square buckets, and each bucket keeps only the
# groups that can be nearest to some point inside it, so a cell is held
# against a handful of groups.
set bucket [expr {10 * $dbu}]
set centres {}
foreach group $whole_groups {
  lappend centres [list $group [dict get $found $group x] [dict get $found $group y]]
}

proc candidates {column row} {
  set x0 [expr {$column * $::bucket}]
  set y0 [expr {$row * $::bucket}]
  set x1 [expr {$x0 + $::bucket}]
  set y1 [expr {$y0 + $::bucket}]
  set bound inf
  set ranges {}
  foreach centre $::centres {
    lassign $centre group x y
    set near [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    set bound [expr {min($bound, $far)}]
    lappend ranges [list $near $centre]
  }
  set kept {}
  foreach range $ranges {
    if {[lindex $range 0] <= $bound} {
      lappend kept [lindex $range 1]
    }
  }
  return $kept
}

set worst {}
if {[llength $centres]} {
  foreach inst $cells {
    if {[info exists is_spare($inst)]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {$x / $bucket}],[expr {$y / $bucket}]
    if {![info exists near($key)]} {
      set near($key) [candidates [expr {$x / $bucket}] [expr {$y / $bucket}]]
    }
    set best inf
    foreach centre $near($key) {
      lassign $centre group gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    if {![llength $worst] || $best > [lindex $worst 0]} {
      set worst [list $best $inst $x $y $nearest]
    }
  }
}

puts "reach"
if {![llength $worst]} {
  fault "no whole group to measure the reach from"
} else {
  lassign $worst distance inst x y group
  set reach [um $distance]
  puts [format "  %.2f um from %s at (%.2f, %.2f) to group %d at %s" \
    $reach [$inst getName] [um $x] [um $y] $group [dict get $found $group location]]
  puts [format "  limit %.2f um: %.1f um plus half of an ordinary group's %.3f um row" $limit $reach_um [um $width]]
  if {$reach > $limit} {
    fault [format "reach %.2f um exceeds %.2f um" $reach $limit]
  }
}

if {[llength $failures]} {
  puts "FAIL spare cells: [llength $failures] faults"
  exit 1
}
puts "PASS spare cells: [llength $whole_groups] groups as planned, reach [format %.2f $reach] um within [format %.2f $limit] um"
