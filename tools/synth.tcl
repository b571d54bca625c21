# Synthesis for the flow

set_thread_count $::env(NUM_CORES)

# libraries at the slow corner, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef -library $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# netlist rules
# Keep every register of the text, so the reset check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -per_port -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}
set_port_buffer -none

# sources and constraints
set options {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend options -blackbox $module
}
foreach folder [expr {[info exists ::env(VERILOG_INCLUDE_DIRS)] ? $::env(VERILOG_INCLUDE_DIRS) : ""}] {
    lappend options -include $folder
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions -unit_per_file {*}$options {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# build and write
synthesize -stages $::env(RESULTS_DIR)/1_2_stages
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
