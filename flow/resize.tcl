# Design repair and detailed placement of dmvd
source [file join [file dirname [info script]] common.tcl]
load_stage $build/5_2_stitch.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]

# Design repair
# Every switching port gets a buffer of its own before the nets are repaired.
buffer_ports
estimate_parasitics -placement
repair_design
global_connect
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Detailed placement
# optimize_mirroring is left out, because it visits cells in the order of a table keyed by object address and so
# mirrors other cells from one run to the next.
if {!$quick} {
  detailed_placement
  check_placement
}
estimate_parasitics -placement

# Constraint checks
utl::redirectStringBegin
set failed [catch {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks} message]
set setup_report [utl::redirectStringEnd]
if {$failed} {
  fail "check_setup: $message"
}
puts $setup_report
if {[string trim $setup_report] ne ""} {
  fail "check_setup found problems"
}

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

# Reports
set reports $build/reports
file mkdir $reports
set timing [open $reports/place_timing.txt w]
close $timing
utl::redirectFileBegin $reports/place_timing.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

set cell_area 0.0
set macro_area 0.0
set cells 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "placement: %s" [expr {$quick ? "global only" : "detailed"}]]
puts $summary [format "cells: %d, cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts $summary [format "utilization: %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS: %.1f ps, TNS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "slew violations: %d" [sta::max_slew_violation_count]]
close $summary

save_stage 5_place
