set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop but those with an asynchronous reset takes its scan twin
# The twin has the extra pins SE and SI, so each flop is rebuilt under its own
# name rather than swapped in place.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    if {[string match DFFASR* $master]} {
      lappend kept [$inst getName]
    } elseif {[string match DFF* $master]} {
      utl::error FLW 911 "[$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 913 "$swapped flops swapped for scan flops, [llength $kept] with asynchronous reset kept: [join $kept {, }]"
