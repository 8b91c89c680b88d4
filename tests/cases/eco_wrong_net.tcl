# tclsh tests/cases/eco_wrong_net.tcl ECO_NETLIST.v COPY.v
# The copy feeds the old-D input of eco_mbist_stop_read from the D net of the
# controller's start_in register, so the equivalence check must refute it.
set source_path [lindex $argv 0]
set copy_path [lindex $argv 1]
set gate eco_mbist_stop_read
set pin A
set register {u_memories.u_mbist.start_in$_SDFF_PP0_}

set channel [open $source_path]
set text [read $channel]
close $channel

# start and end of the one statement that places an instance
proc instance_statement {text name} {
  if {[regexp {^\w+$} $name]} {
    set token $name
  } else {
    set token "\\$name "
  }
  regsub -all {[][{}()*+?.\\^$|]} $token {\\&} quoted
  set pattern "(?n)^\\s*\\w+\\s+$quoted\\s*\\("
  set count [regexp -all $pattern $text]
  if {$count != 1} {
    error "instance $name found $count times in the netlist"
  }
  regexp -indices $pattern $text match
  set start [lindex $match 0]
  set end [string first ";" $text $start]
  return [list $start $end]
}

# net on one pin of an instance, with its indices in the netlist
proc pin_net {text name pin} {
  lassign [instance_statement $text $name] start end
  set statement [string range $text $start $end]
  set pattern "\\.$pin\\s*\\(\\s*(\\\\\\S+\\s|\[^\\s()\]+)\\s*\\)"
  set count [regexp -all $pattern $statement]
  if {$count != 1} {
    error "pin $name/$pin found $count times"
  }
  regexp -indices $pattern $statement -> net
  set first [expr {$start + [lindex $net 0]}]
  set last [expr {$start + [lindex $net 1]}]
  return [list [string trim [string range $text $first $last]] $first $last]
}

lassign [pin_net $text $gate $pin] old_net first last
lassign [pin_net $text $register D] wrong_net
if {$old_net eq $wrong_net} {
  error "$gate/$pin already carries $wrong_net"
}

# an escaped name ends at white space
set replacement $wrong_net
if {[string index $wrong_net 0] eq "\\"} {
  append replacement " "
}
set text [string replace $text $first $last $replacement]
set channel [open $copy_path w]
puts -nonewline $channel $text
close $channel
puts "$gate/$pin: $old_net replaced by $wrong_net, the D net of $register"
