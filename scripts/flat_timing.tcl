# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]

# check the annotation
set report_dir [setting FLAT_REPORT_DIR $repo/build/flat]
file mkdir $report_dir
set report $report_dir/timing_${mode}_$corner.rpt
report_parasitic_annotation > $report_dir/annotation_${mode}_$corner.rpt

# report the worst paths of each side
puts "FLAT: writing $report"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# judge setup, hold, recovery and removal
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "FLAT: %s %s setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $mode $corner $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
  puts "FLAT: FAIL, negative slack in $mode at $corner"
  exit 1
}
puts "FLAT: PASS $mode $corner"
