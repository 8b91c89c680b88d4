set flop spare_12_flop0
set pin A
set new_net spare_used_q

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc instance_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# the spare as the ECO left it: D on its group's tie net, QN without a net
set spare [find_instance $flop]
set data [instance_pin $spare D]
set output [instance_pin $spare QN]
if {[$data getNet] eq "NULL" || ![regexp {^TIE(HI|LO)} [driver_master [$data getNet]]]} {
  error "$flop/D is not on a tie cell's net"
}
if {[$output getNet] ne "NULL"} {
  error "$flop/QN already drives [[$output getNet] getName]"
}
set tie_net [[$data getNet] getName]

# the working gate nearest the flop whose input A is on a driven signal net
lassign [$spare getLocation] flop_x flop_y
set load NULL
set nearest 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set candidate [$iterm getNet]
  if {$candidate eq "NULL" || [$candidate getSigType] ne "SIGNAL" || [driver_master $candidate] eq ""} continue
  if {[regexp {^TIE(HI|LO)} [driver_master $candidate]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$load eq "NULL" || $distance < $nearest} {
    set load $iterm
    set nearest $distance
  }
}
if {$load eq "NULL"} {
  error "no working gate has a driven input $pin"
}
set gate [[$load getInst] getName]
set net [$load getNet]
if {[$block findNet $new_net] ne "NULL"} {
  error "net $new_net exists already"
}

# D takes the gate's old net and QN drives the gate; SE and SI stay tied
$data disconnect
$data connect $net
$load disconnect
set register_net [odb::dbNet_create $block $new_net]
$output connect $register_net
$load connect $register_net
puts "edit $flop: D from $tie_net to [$net getName], QN on $new_net to $gate/$pin, SE and SI left tied"

write_def $::env(CASE_OUT)
