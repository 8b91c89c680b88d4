set flop spare_12_flop0
set gate _142971_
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

# the gate input that the flop goes ahead of, on a net with a driver
set load [instance_pin [find_instance $gate] $pin]
set net [$load getNet]
if {$net eq "NULL" || [driver_master $net] eq ""} {
  error "$gate/$pin is not on a driven net"
}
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
