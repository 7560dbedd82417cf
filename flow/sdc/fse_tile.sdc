set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 833 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
# The tester holds scan_en low outside shift, so the scan multiplexers and test enables stay off.
# In shift it is timed from its pin like any input, to every scan flop and clock gate, because it
# must settle before the first shift edge.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports ev_ready]
set_load 10 [get_ports {res_valid res_data*}]
set_load 10 [get_ports scan_out*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge, memory port
set west_inputs [get_ports {ev_valid ev_data* rst_n}]
set_input_delay {*}$outside -max 330 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 330 [get_ports ev_ready]
set_output_delay {*}$outside -min 0 [get_ports ev_ready]

# east edge, writeback router
set_input_delay {*}$outside -max 375 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 375 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# south edge, scan
set scan_budget [expr {$mode eq "shift" ? 2500 : 330}]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "func"} {
  # The tester reads scan_out only while shifting, at 100 MHz, so in func the chain ends' paths to
  # the south pins are never sampled at 1.2 GHz; shift mode times them.
  set_false_path -to [get_ports scan_out*]
  # A chain's first flop takes scan_in only while scan_en is 1, which case analysis rules out in
  # func; the scan flops' setup checks on their scan inputs do not follow scan_en, so they are cut.
  # Their hold checks stay, so that the flow repairs hold at the scan inputs.
  set_false_path -setup -from [get_ports scan_in*]
}

# FLAT HOLD MARGIN
# Flat timing counts the budgets from the mean arrival over every register of the tile, and the
# partitions' registers are clocked ahead of the top's, so some input paths into late top registers
# need more hold than the top alone shows. The flow alone sets this margin; sign-off reads the budgets.
if {[info exists ::port_hold_margin]} {
  dict for {ports margin} $::port_hold_margin {
    set_input_delay {*}$outside -min [expr {-$margin}] [get_ports $ports]
  }
}
