# times in ps and loads in fF, the units of the kit's Liberty

# clocks
# The functional core period is 1000 ps, or the speed grade's when its set
# gives imr_core_period. The bounds on the crossings and on core_rst_n follow
# it in every mode.
if {![info exists imr_core_period]} {
  set imr_core_period 1000
}
if {$imr_mode in {shift capture}} {
  set core_period 10000
  set cfg_period 10000
} else {
  set core_period $imr_core_period
  set cfg_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test and memory test pins
# Where the RTL flops mbist_en at the pin (imr_mbist_en_timed), the tester may
# change it in func and mbist, so it is timed there like any input.
if {![info exists imr_mbist_en_timed]} {
  set imr_mbist_en_timed 0
}
switch $imr_mode {
  func {
    # functional mode: the tester holds test_mode low
    set_case_analysis 0 [get_ports test_mode]
    if {!$imr_mbist_en_timed} {
      # functional mode: the memories belong to the data path
      set_case_analysis 0 [get_ports mbist_en]
    }
    # functional mode: every scan flop takes its data input
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # memory test runs at speed with scan off
    set_case_analysis 0 [get_ports test_mode]
    if {!$imr_mbist_en_timed} {
      # memory test mode: the collars connect the macros to the March C- controller
      set_case_analysis 1 [get_ports mbist_en]
    }
    # memory test mode: every scan flop takes its data input
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift: reset synchronizers are bypassed and every clock gate is open
    set_case_analysis 1 [get_ports test_mode]
    # scan shift keeps the memories in functional mode
    set_case_analysis 0 [get_ports mbist_en]
    # scan shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # scan capture: test mode on, every scan flop takes its data input
    set_case_analysis 1 [get_ports test_mode]
    # scan capture keeps the memories in functional mode
    set_case_analysis 0 [get_ports mbist_en]
    # scan capture mode: the data inputs are captured
    set_case_analysis 0 [get_ports scan_en]
  }
  flow {
    # The layout flow times one constraint set, so it leaves the three mode
    # pins free: every path that func, mbist or shift selects is then timed
    # and repaired at the functional clock. Each pin is static within a mode
    # and changes only between modes, so no path starts at it, but for a
    # flopped mbist_en, which is timed.
    if {$imr_mbist_en_timed} {
      set_false_path -from [get_ports {test_mode scan_en}]
    } else {
      set_false_path -from [get_ports {test_mode mbist_en scan_en}]
    }
  }
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  # the macros have only a typical view, so they carry 10% instead of 5%
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  # same typical-only macro view, late side
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port drivers and loads
if {![info exists imr_no_port_drivers] || !$imr_no_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports rec_*]
set_load 10 [get_ports {cand_* sort_*}]
set_load 6 [get_ports {cfg_* test_mode scan_* mbist_* core_clk core_rst_n}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# west: reconstruction block, adjacent
set west_inputs [get_ports {rec_valid rec_data* rec_pos*}]
set_input_delay {*}$core_edge -max 400 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 400 [get_ports rec_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rec_ready]

# north: syntax parser, across the core
set north_inputs [get_ports {cand_valid cand_modes* cand_geom* sort_ready}]
set north_outputs [get_ports {cand_ready sort_valid sort_modes*}]
set_input_delay {*}$core_edge -max 500 $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs
set_output_delay {*}$core_edge -max 500 $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs

# south: register port on cfg_clk
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_edge -max 2750 $register_inputs
set_input_delay {*}$cfg_edge -min 0 $register_inputs
set_output_delay {*}$cfg_edge -max 2750 $register_outputs
set_output_delay {*}$cfg_edge -min 0 $register_outputs

# south: scan and memory test
set test_inputs [get_ports {test_mode scan_en scan_in* mbist_en mbist_start}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]
set_input_delay {*}$core_edge -max 550 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 550 $test_outputs
set_output_delay {*}$core_edge -min 0 $test_outputs

# resets
# core_rst_n asserts asynchronously into its synchronizer and the core handshake outputs, so it is bounded to one core period
set_max_delay -ignore_clock_latency $imr_core_period -from [get_ports core_rst_n]
# cfg_rst_n likewise into its synchronizer and cfg_ack, bounded to one cfg_clk period
set_max_delay -ignore_clock_latency 5000 -from [get_ports cfg_rst_n]
# reset assertion is asynchronous and its release passes two flops, so it has no hold check
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# crossings between core_clk and cfg_clk
if {$imr_mode ni {shift capture}} {
  # the clocks are asynchronous, and every path from cfg_clk ends in a synchronizer or in a word held under a synchronized request, so it is bounded to one core period
  set_max_delay -ignore_clock_latency $imr_core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  # the same holds for synchronized acknowledges and status words towards cfg_clk
  set_max_delay -ignore_clock_latency $imr_core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
}
if {$imr_mode in {func mbist}} {
  # a bounded crossing has no hold relation between the two clocks
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  # nor in the other direction
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
}
# The layout flow keeps hold between the two clocks: in scan shift and scan
# capture one tester clock drives both ports, so their trees must hold every
# path between them, and the flow's edges line up at zero as the tester's do.
