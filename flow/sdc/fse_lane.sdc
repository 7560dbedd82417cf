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
# The macros have only a typical view, so they take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# SCAN ENABLE
# The tester holds scan_en low outside shift, so the scan multiplexers and test enables stay off.
# In shift it is timed from its pin like any input, to every scan flop and clock gate, because it
# must settle before the first shift edge.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
# The top drives every port from a repeater and loads every output with one.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered inside, so the inside keeps 208 ps at an input (port buffer, the hold
# buffers that a zero minimum delay brings, wire and the scan flop's setup) and 150 ps at an output
# (clock to QN, inverter, buffer and wire). The top's hop between two port registers, up to about
# 360 um of wire and the skew between them, gets the other 450 ps of the 808.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set data_inputs [delete_from_list [all_inputs -no_clocks] $scan_inputs]
set data_outputs [delete_from_list [all_outputs] $scan_outputs]

# data ports
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 658 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan ports
# The chains run straight between the tile's south pins and the partitions, so outside a scan port
# lie the tile's budget and up to 400 ps of top wire. The tile's scan budget is 2.5 ns in shift and
# none in func, where scan carries no data.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 5000 $scan_inputs
  set_output_delay {*}$outside -max 5000 $scan_outputs
} else {
  set_input_delay {*}$outside -max 400 $scan_inputs
  set_output_delay {*}$outside -max 400 $scan_outputs
}
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
