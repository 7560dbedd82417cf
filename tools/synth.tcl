set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
# The standard cells come first because the first library sets the units. LVT leads, so flops and
# clock buffers are LVT, and the macros come last.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# REGISTERS
# Every register of the RTL keeps its own flop until the outline is frozen, so that the RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated by hand (u_icg in fse_clock_gate) and stay as written, also where
# an enable is constant.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
