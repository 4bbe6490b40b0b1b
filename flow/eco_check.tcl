# Timing of dmvd after the post-route repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners $build/8_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
time_hold_between_clocks
read_spef $build/8_eco.spef
set reports $build/reports

utl::redirectFileBegin $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -violators
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1
}
utl::redirectFileEnd

utl::redirectFileBegin $reports/eco_summary.txt
foreach corner {SS FF} {
  puts "corner $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "corner $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
puts [format "slew violations: %d" [sta::max_slew_violation_count]]
utl::redirectFileEnd
