# Davos-CTR top, functional mode

# the core clock at the speed grade's period, which clocks.sdc sets
set clk_period grade
set reg_clk_period 37.037
set tck_period 50.0
set test_share 0.1

# The flow reads a copy of this file elsewhere, so it names the folder of the other two.
set sdc_dir [file dirname [info script]]
if {![file exists [file join $sdc_dir clocks.sdc]]} {
  set sdc_dir $::env(TOP_SDC_DIR)
}
source [file join $sdc_dir clocks.sdc]

# Hold test mode off, so that each raw reset reaches its registers only through its synchronizer. No sign-off
# mode times the test-mode reset bypass, since shift holds the resets inactive: make davos_ctr-reset-bypass times
# it flat, with test mode at 1, scan enable at 0 and the resets free.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan enable off too. The flow leaves it free, so that the shift paths get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set_case_analysis 0 [get_ports scan_en]
}
source [file join $sdc_dir interfaces.sdc]
