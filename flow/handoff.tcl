source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1

switch -glob $::env(HANDOFF_VIEW) {
  sdc {
    # constraints of one mode, written out with every variable resolved
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $out/[file tail $::env(HANDOFF_SDC)]
  }
  *.lib {
    # Timing models are written one corner a session, because with both
    # corners loaded the fast model took the slow clock-to-output. The port
    # drivers are left out, since the chip's own drivers take their place.
    set ::imr_no_port_drivers 1
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
    set_clock_latency -source 0 [all_clocks]
    write_timing_model $out/$::env(HANDOFF_VIEW)
  }
  *.lef {
    set block [ord::get_db_block]

    # supply pins: the M8 and M9 straps, where the chip's grid lands
    # The database gives the supplies a pin wherever a strap or rail ends at
    # the die edge, which puts slivers of M1, M2 and M6 on the east edge.
    # They are dropped, because the east edge has no pins.
    foreach name {VDD VSS} {
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      $bpin setPlacementStatus FIRM
    }

    # The abstract obstructs every layer that holds a shape. The straps on M8
    # and M9 and the vias that reach them are taken out of this session, which
    # is never saved, so that M8 and M9 carry the pins and no obstruction.
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          if {"M8" in $layers || "M9" in $layers} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
    write_abstract_lef -bloat_occupied_layers $out/$::env(HANDOFF_VIEW)
  }
  default {
    error "unknown hand-off view $::env(HANDOFF_VIEW)"
  }
}
