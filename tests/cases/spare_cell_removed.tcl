foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# The cell removed is the reset flop of the first group that plans one,
# because no other spare can stand in for it.
set chosen {}
set channel [open $::env(SPARE_PLAN)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] group region clock x y cells
  if {![string is integer -strict $group]} continue
  foreach cell $cells {
    lassign [split $cell :] name master
    if {$name eq "arflop0" && ![llength $chosen]} {
      set chosen [list $group $region $master]
    }
  }
}
close $channel
if {![llength $chosen]} {
  error "no group in $::env(SPARE_PLAN) plans an arflop0"
}
lassign $chosen group region master

set name spare_${group}_arflop0
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "$name is not in $::env(SPARE_DEF)"
}
odb::dbInst_destroy $inst
write_def $::env(SPARE_CASE_DEF)

set expected [open $::env(SPARE_CASE_EXPECT) w]
puts $expected "  fault: group $group ($region): $name ($master) is missing"
close $expected
puts "$name ($master) removed from group $group ($region)"
