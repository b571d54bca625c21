# Davos-CTR top, scan shift

# Every scanned clock shifts at 25 MHz. The TAP is not scanned and keeps its own clock.
set clk_period 40.0
set reg_clk_period 40.0
set tck_period 50.0
set test_share 0.1

# The flow reads a copy of this file elsewhere, so it names the folder of the other two.
set sdc_dir [file dirname [info script]]
if {![file exists [file join $sdc_dir clocks.sdc]]} {
  set sdc_dir $::env(TOP_SDC_DIR)
}
source [file join $sdc_dir clocks.sdc]

# Hold test mode and scan enable, so that every chain shifts and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Hold the resets inactive, since a reset during shift would clear the chains. The reset bypass is then constant
# here too, and make davos_ctr-reset-bypass times it with scan enable at 0 and the resets free.
set_case_analysis 1 [get_ports {rst_n reg_rst_n trst_n}]

source [file join $sdc_dir interfaces.sdc]
