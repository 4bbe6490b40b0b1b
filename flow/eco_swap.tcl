# Post-route cell swaps of dmvd
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners $build/8_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
time_hold_between_clocks
read_spef $build/8_eco.spef
unset_case_analysis [get_ports {scan_en test_mode}]
set reports $build/reports

# The last slew and hold misses of the routed database are mended by swapping a cell for its twin of another
# threshold voltage. The twins share one footprint and pin layout, so no wire moves and the extraction of the
# post-route stage stays valid for the swapped database.
set vt_order {R L SL}
set hold_target 5.0

proc twin {master step} {
  global vt_order dont_use
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set name $base[lindex $vt_order $index]
  foreach pattern $dont_use {
    if {[string match $pattern $master] || [string match $pattern $name]} {
      return ""
    }
  }
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

proc driver_of {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {![llength $net]} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc slew_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  return [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text]
}

proc hold_misses {} {
  global hold_target
  utl::redirectStringBegin
  report_checks -path_delay min -scenes FF -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 2
  set text [utl::redirectStringEnd]
  set misses {}
  set row {^(\S+)(?: \([^)]*\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:VIOLATED|MET)\)}
  foreach {line pin slack} [regexp -all -inline -line $row $text] {
    lappend misses $pin $slack
  }
  return $misses
}

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

set log [open $reports/eco_swap.txt w]
set slew_before [sta::max_slew_violation_count]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $log [format "before: %d slew violations, worst hold %.1f ps, worst setup %.1f ps" $slew_before $hold_before \
  [setup_slack]]

# Slew: the driver of a net over the limit becomes faster
set faster {}
for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  foreach pin [slew_pins] {
    set cell [driver_of $pin]
    if {$cell ne "" && [lsearch -exact $drivers [get_full_name $cell]] < 0} {
      lappend drivers [get_full_name $cell]
    }
  }
  if {![llength $drivers]} {
    break
  }
  foreach name $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set swap [twin $master 1]
    if {$swap eq ""} {
      puts $log "slew: $name $master has no faster twin"
      continue
    }
    replace_cell $cell $swap
    lappend faster $name
    puts $log "slew: $name $master -> $swap"
  }
}

# Hold: a buffer or inverter on the path to an endpoint under the target becomes slower, nearest the endpoint first.
# The walk stops at any other cell and never enters the clock tree. A swap that leaves the endpoint no better, or
# costs setup or slew, is taken back.
for {set round 1} {$round <= 4} {incr round} {
  set misses [hold_misses]
  if {![llength $misses]} {
    break
  }
  foreach {pin slack} $misses {
    set current $pin
    for {set level 0} {$level < 4} {incr level} {
      set cell [driver_of $current]
      if {$cell eq ""} {
        break
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV|HB)} $master] || [string match clk* $name]} {
        break
      }
      set swap [twin $master -1]
      set input [lindex [get_pins -quiet -of_objects $cell -filter "direction==input"] 0]
      if {$swap ne "" && [lsearch -exact $faster $name] < 0} {
        set slews [sta::max_slew_violation_count]
        replace_cell $cell $swap
        set after [get_property [get_pins $pin] slack_min]
        if {$after > $slack && [setup_slack] > 0.0 && [sta::max_slew_violation_count] <= $slews} {
          puts $log [format "hold: %s %s -> %s for %s (%.2f -> %.2f ps)" $name $master $swap $pin $slack $after]
          break
        }
        replace_cell $cell $master
      }
      if {$input eq ""} {
        break
      }
      set current [get_full_name $input]
    }
  }
}

set slew_after [sta::max_slew_violation_count]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $log [format "after: %d slew violations, worst hold %.1f ps, worst setup %.1f ps" $slew_after $hold_after \
  [setup_slack]]
close $log
puts "swap: slew violations $slew_before -> $slew_after, worst hold [format %.1f $hold_before] -> [format %.1f $hold_after] ps"

set_case_analysis 0 [get_ports {scan_en test_mode}]
save_stage 8_eco
