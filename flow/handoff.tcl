source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1

if {$::env(HANDOFF_VIEW) eq "sdc"} {
  # constraints of one mode, written out with every variable resolved
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/[file tail $::env(HANDOFF_SDC)]
} else {
  # Timing models are written one corner a session, because with both corners
  # loaded the fast model took the slow clock-to-output. The port drivers are
  # left out, since the chip's own drivers take their place.
  set ::imr_no_port_drivers 1
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  set_clock_latency -source 0 [all_clocks]
  write_timing_model $out/$::env(HANDOFF_VIEW)
}

# the abstract comes with the slow session
if {$::env(HANDOFF_VIEW) eq "imr_ss.lib"} {
  write_abstract_lef -bloat_occupied_layers $out/imr.lef
}
