# clock wires on the layer that they are routed on
set_wire_rc -clock -layer M5

# The tree builder puts every macro on a tree of its own, which clocks the
# SRAMs well ahead of their registers and costs many hold buffers. Their clock
# pins are taken off the clock before the tree is built and are joined to the
# register tree afterwards (flow/cts_repair.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 910 "took [llength $::macro_clock_pins] macro clock pins off their clocks for the tree"
