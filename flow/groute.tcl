# Global route of dmvd
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners $build/6_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
time_hold_between_clocks
set block [ord::get_db_block]
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]

# Layers
# Non-leaf clock nets, which are the trunk and the upper tree levels, are held to M6 and M7.
set_routing_layers -signal $signal_layers -clock M6-M7
set_global_routing_layer_adjustment $signal_layers 0.25

# Global route
set reports $build/reports
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Trunk routes
# The trunk keeps the guides of this first route to the end of the stage (see the trunk routes in the shared procedures).
# Where a leg runs up a macro's pin channel, the router can give its layer range way and put it on M3 to M5 for tens of
# um. Each such guide is then blocked on its layer, gcell by gcell outside the net's pin access, and the first route
# is repeated, at most three times. The blockages are removed before the next route.
proc off_layer_gcells {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines [$grid getGridX]
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set reach [expr {max(round(1.5 * [$block getDefUnits]), $step)}]
  set cells {}
  foreach net [trunk_nets] {
    set windows [lmap box [net_pin_boxes $net] {
      lassign $box left bottom right top
      list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] [expr {$top + $reach}]
    }]
    foreach guide [net_guides $net] {
      lassign $guide layer via left bottom right top
      if {$layer in {M6 M7}} {
        continue
      }
      for {set x $left} {$x < $right} {incr x $step} {
        for {set y $bottom} {$y < $top} {incr y $step} {
          set cell [list $layer $x $y [expr {min($x + $step, $right)}] [expr {min($y + $step, $top)}]]
          set open 1
          foreach window $windows {
            lassign $window low_x low_y high_x high_y
            if {[lindex $cell 3] > $low_x && $x < $high_x && [lindex $cell 4] > $low_y && $y < $high_y} {
              set open 0
              break
            }
          }
          if {$open && $cell ni $cells} {
            lappend cells $cell
          }
        }
      }
    }
  }
  return $cells
}

set tech [ord::get_db_tech]
set closures {}
for {set attempt 1} {1} {incr attempt} {
  set off [trunk_guides_off_layer]
  if {![llength $off]} {
    break
  }
  if {$attempt > 3} {
    fail "the first global route takes the trunk off M6 and M7 after three attempts: [join $off {; }]"
  }
  set cells [off_layer_gcells]
  puts "first route $attempt: [llength $off] trunk guides off M6 and M7, [llength $cells] gcells blocked"
  foreach line $off {
    puts "  $line"
  }
  foreach cell $cells {
    lassign $cell layer left bottom right top
    lappend closures [odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top]
  }
  global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
}
set trunk_routes [trunk_routes]
foreach closure $closures {
  odb::dbObstruction_destroy $closure
}
puts "trunk guides kept from the first route: [dict size $trunk_routes] nets, all on M6 and M7 outside pin access"

# M5 under the trunk
# The design is routed again around the blockage.
set blocked 0
foreach box [block_m5_under_trunk [trunk_nets]] {
  lassign $box low bottom high top
  incr blocked [expr {$high - $low}]
}
puts [format "M5 blocked under the trunk: %.1f um" [expr {$blocked / double([$block getDefUnits])}]]
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
set off [trunk_guides_off_layer]
puts "trunk guides of this route off M6 and M7, replaced at the end of the stage: [llength $off]"
foreach line $off {
  puts "  $line"
}
grt::write_segments $build/7_groute.segments

# Die, layers and macro blockages for the congestion picture
set dbu [$block getDefUnits]
set die [$block getDieArea]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend layers [format {{"name": "%s", "direction": "%s", "pitch": %d}} $name [$layer getDirection] [$layer getPitch]]
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set name [[$obstruction getTechLayer] getName]
    if {[string match M* $name] && [lsearch $blocked "\"$name\""] < 0} {
      lappend blocked "\"$name\""
    }
  }
  set box [$inst getBBox]
  lappend macros [format {{"box": [%d, %d, %d, %d], "layers": [%s]}} [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $blocked ", "]]
}
set json [open $build/7_groute.json w]
puts $json [format {{"dbu": %d, "die": [%d, %d, %d, %d], "adjustment": 0.25, "layers": [%s], "macros": [%s]}} \
  $dbu [$die xMin] [$die yMin] [$die xMax] [$die yMax] [join $layers ", "] [join $macros ", "]]
close $json

# Timing at global route
# Repairs are routed again incrementally, so no net is left without guides.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt -allow_congestion
estimate_parasitics -global_routing

# The first repair judges new nets by their placement estimate, and some come out of the incremental route longer,
# around macros or congestion. Two more rounds judge them by their global routes.
for {set round 2} {$round <= 3} {incr round} {
  puts [format "repair round %d: %d slew violations before" $round [sta::max_slew_violation_count]]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt -allow_congestion
  estimate_parasitics -global_routing
}
puts [format "after repair: %d slew violations" [sta::max_slew_violation_count]]

# Trunk routes written back
# Parasitics at this stage still follow the later routes of these nets; the detailed router follows the guides.
set changed [restore_trunk_routes $trunk_routes]
puts "trunk guides written back: [llength $changed] of [dict size $trunk_routes] nets had changed ([join $changed {, }])"
set off [trunk_guides_off_layer]
if {[llength $off]} {
  fail "trunk guides off M6 and M7 after they were written back: [join $off {; }]"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

# Reports
utl::redirectFileBegin $reports/groute_timing.txt
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1
}
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

utl::redirectFileBegin $reports/groute_summary.txt
foreach corner {SS FF} {
  puts "corner $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "corner $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
puts [format "slew violations: %d" [sta::max_slew_violation_count]]
utl::redirectFileEnd

save_stage 7_groute
