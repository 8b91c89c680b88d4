# The grade replaces release 1.0 in place, so every signal pin keeps the
# layer, shape and place that release 1.0's routed layout gives it, in place
# of the pin placer's choice for this netlist. The supply pins come from the
# grid, which is release 1.0's.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $::env(FROZEN_PINS_DEF)]
set text [read $channel]
close $channel

regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units
if {$def_units != [$block getDbUnitsPerMicron]} {
  utl::error FLW 931 "$::env(FROZEN_PINS_DEF) has $def_units units a micron, the design [$block getDbUnitsPerMicron]"
}
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins]} {
  utl::error FLW 932 "no PINS section in $::env(FROZEN_PINS_DEF)"
}

set placed 0
foreach entry [regexp -all -inline {\- \S+ \+ NET [^;]*;} $pins] {
  if {[string match "*+ SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {^- (\S+) } $entry -> name]
      || [regexp -all {\+ LAYER } $entry] != 1
      || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
      || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
    utl::error FLW 933 "pin entry not read: $entry"
  }
  set bterm [$block findBTerm [string map {\\ {}} $name]]
  if {$bterm eq "NULL"} {
    utl::error FLW 934 "$name of $::env(FROZEN_PINS_DEF) is not a port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus FIRM
  incr placed
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr ports
    if {![llength [$bterm getBPins]]} {
      utl::error FLW 935 "[$bterm getName] has no pin in $::env(FROZEN_PINS_DEF)"
    }
  }
}
utl::info FLW 936 "$placed pins placed as in $::env(FROZEN_PINS_DEF), $ports signal ports"
