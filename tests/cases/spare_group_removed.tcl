foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# logic groups of the planned list on their grid
set logic [dict create]
set channel [open $::env(SPARE_PLAN)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] group region clock x y cells
  if {$region eq "logic" && [string is integer -strict $group]} {
    dict set logic $x,$y [list $group $cells]
  }
}
close $channel
set xs [lsort -real -unique [lmap key [dict keys $logic] {lindex [split $key ,] 0}]]
set ys [lsort -real -unique [lmap key [dict keys $logic] {lindex [split $key ,] 1}]]

# The group removed is the interior one nearest the middle of the grid, whose
# neighbours on all four sides keep the reach figure from showing the hole.
set middle_x [expr {([llength $xs] - 1) / 2.0}]
set middle_y [expr {([llength $ys] - 1) / 2.0}]
set chosen {}
for {set i 1} {$i < [llength $xs] - 1} {incr i} {
  for {set j 1} {$j < [llength $ys] - 1} {incr j} {
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    set neighbours [list [lindex $xs $i-1],$y [lindex $xs $i+1],$y $x,[lindex $ys $j-1] $x,[lindex $ys $j+1]]
    set present 0
    foreach key $neighbours {
      incr present [dict exists $logic $key]
    }
    if {![dict exists $logic $x,$y] || $present < 4} continue
    set offset [expr {abs($i - $middle_x) + abs($j - $middle_y)}]
    if {![llength $chosen] || $offset < [lindex $chosen 0]} {
      set chosen [list $offset $x $y]
    }
  }
}
if {![llength $chosen]} {
  error "no logic group has all four grid neighbours in $::env(SPARE_PLAN)"
}
lassign $chosen - x y
lassign [dict get $logic $x,$y] group cells

# the group's cells and tie nets
set removed 0
foreach cell $cells {
  set name spare_${group}_[lindex [split $cell :] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $::env(SPARE_DEF)"
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach name [list spare_${group}_hi spare_${group}_lo] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$name is not in $::env(SPARE_DEF)"
  }
  odb::dbNet_destroy $net
}
write_def $::env(SPARE_CASE_DEF)

set expected [open $::env(SPARE_CASE_EXPECT) w]
puts $expected "  fault: group $group (logic) at ($x, $y) um is missing"
close $expected
puts "group $group at ($x, $y) um removed: $removed cells and its two tie nets"
