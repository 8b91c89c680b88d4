set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# north and register pins stay over the logic region, west of the RAM columns
set band_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set band_west [expr {min($band_west, [[$inst getBBox] xMin])}]
  }
}
set logic_east [expr {$band_west / double($dbu) - 2.0}]

# interfaces by edge
set_io_pin_constraint -pin_names {rec_*} -region left:*
set_io_pin_constraint -pin_names {cand_* sort_*} -region top:2-$logic_east
set_io_pin_constraint -pin_names {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} -region bottom:2-$logic_east
set_io_pin_constraint -pin_names {test_mode scan_* mbist_* core_clk cfg_clk core_rst_n cfg_rst_n} -region bottom:*
