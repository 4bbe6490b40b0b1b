# Post-route repair of dmvd
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners $build/8_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
time_hold_between_clocks
set block [ord::get_db_block]
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
set reports $build/reports

# Parasitics
# They are extracted in a session of their own, since extraction drops the router's patches from the wires that the
# detailed router then has to keep.
read_spef $build/8_route.spef
unset_case_analysis [get_ports {scan_en test_mode}]

set before [sta::max_slew_violation_count]
utl::redirectFileBegin $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -violators
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
utl::redirectFileEnd
puts "before repair: $before slew violations"

# Repair
# Cells that the repair leaves alone are locked while the new and resized ones are legalized, and every net on a
# new, resized or moved cell loses its wires, so the detailed router routes it afresh and keeps all other wires.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $signal_layers -clock M6-M7
global_route -start_incremental

# Clock balance on extracted parasitics
# The tree stage balances its roots on placement estimates, which left the two large ungated branches 13 ps early
# against the datapath gate's tree in run P7. Each root (branch buffer, clock gate, SRAM hub) whose sinks' mean
# arrival at SS lies more than 5 ps below the mean of all core sinks gets delay buffers ahead of it, one for each
# 15 ps missing. The latest sinks sit inside the datapath gate's tree, so the insertion delay does not grow.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {![string match ICG* $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set roots $name [list [$inst findITerm CLK] [tree_sinks [[$inst findITerm GCLK] getNet]]]
  } elseif {[regexp {^clk_(branch|sram_hub)_} $name]} {
    dict set roots $name [list [$inst findITerm A] [tree_sinks [[$inst findITerm Y] getNet]]]
  }
}
set total 0.0
set count 0
set means {}
dict for {name root} $roots {
  set sum 0.0
  foreach iterm [lindex $root 1] {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  set sinks [llength [lindex $root 1]]
  if {$sinks} {
    dict set means $name [expr {$sum / $sinks}]
    set total [expr {$total + $sum}]
    incr count $sinks
  }
}
set target [expr {$total / $count}]
puts [format "clock balance target: %.1f ps over %d sinks" $target $count]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delay_count 0
dict for {name mean} $means {
  set missing [expr {$target - $mean}]
  puts [format "clock root %-32s %6.1f ps" $name $mean]
  if {$missing <= 5.0} {
    continue
  }
  set pin [lindex [dict get $roots $name] 0]
  set box [[$pin getInst] getBBox]
  for {set step 0} {$step < max(1, round($missing / 15.0))} {incr step} {
    set inst [odb::dbInst_create $block $delay_master clk_eco_delay_$delay_count]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$pin getNet]
    set output [odb::dbNet_create $block clk_eco_delay_${delay_count}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
    incr delay_count
  }
}
puts "clock balance buffers: $delay_count"

repair_design -slew_margin 10 -cap_margin 10

# Hold margin
# Flat timing at the chip level reads hold inside a block a few ps worse than the block alone, so the block keeps
# 10 ps at FF, as the earlier stages do.
repair_timing -hold -hold_margin 10

set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

proc clear_wires {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set cleared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      incr cleared [clear_wires [$iterm getNet]]
    }
  }
}
puts "nets to route again: $cleared"
global_route -end_incremental -allow_congestion

# M5 under the rerouted trunk
# A trunk leg whose load changed has new guides, which the blockage made at global route does not cover. M5 is
# blocked under them too, and the other nets with M5 wires there lose their wires.
set rerouted {}
foreach net [trunk_nets] {
  if {[$net getWire] eq "NULL"} {
    lappend rerouted $net
  }
}
set blocks [block_m5_under_trunk $rerouted]
set m5 [[ord::get_db_tech] findLayer M5]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || ![llength $blocks]} {
    continue
  }
  # Only nets whose pins come within 10 um of a block can have wires in it.
  set bbox [$net getTermBBox]
  set margin [expr {10 * [$block getDefUnits]}]
  set near 0
  foreach area $blocks {
    lassign $area left bottom right top
    if {[$bbox xMin] - $margin < $right && [$bbox xMax] + $margin > $left &&
        [$bbox yMin] - $margin < $top && [$bbox yMax] + $margin > $bottom} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  set hit 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        if {[$via getBottomLayer] ne $m5 && [$via getTopLayer] ne $m5} {
          continue
        }
      } elseif {[$box getTechLayer] ne $m5} {
        continue
      }
      foreach area $blocks {
        lassign $area left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    incr cleared [clear_wires $net]
    incr crossing
  }
}
puts "trunk legs routed again: [llength $rerouted], M5 blocks under them: [llength $blocks], nets moved off M5: $crossing"
# Their guides are new and are not replaced, so any part off M6 and M7 is listed here; the trunk layer check
# after the final stage judges the wires.
if {[llength $rerouted]} {
  set off [trunk_guides_off_layer $rerouted]
  puts "guides of the trunk legs routed again off M6 and M7: [llength $off]"
  foreach line $off {
    puts "  $line"
  }
}

# Wires that end on a pin past its access points
# The router leaves a wire split where a routing window ends. If the split lies on the M2 pin of a scan flop beyond
# the pin's last access track, the incremental run finds the pin from the next window, which holds none of its access
# points, and stops with DRT-1231. Such nets lose their wires and are routed afresh.
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
  fail "no gcell grid in the routed database"
}
set gcell_lines [$gcells getGridX]
lassign [[$block findTrackGrid [$tech findLayer M3]] getGridPatternX 0] track_start track_count track_step
foreach box [[$tech findVia VIA23] getBoxes] {
  if {[$box getTechLayer] eq $m2} {
    set enclosure [expr {[$box getDX] / 2}]
  }
}

proc has_track {low high} {
  global track_start track_step
  set first [expr {$track_start + $track_step * int(ceil(double($low - $track_start) / $track_step))}]
  return [expr {$first <= $high}]
}

proc m2_points {net} {
  global m2
  set points {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    if {[odb::dbWirePath_layer_get $path] eq $m2} {
      set point [odb::dbWirePath_point_get $path]
      dict set points [list [$point getX] [$point getY]] 1
    }
    while {[$paths getNextShape $shape]} {
      if {![[odb::dbWirePathShape_shape_get $shape] isVia] && [odb::dbWirePathShape_layer_get $shape] eq $m2} {
        set point [odb::dbWirePathShape_point_get $shape]
        dict set points [list [$point getX] [$point getY]] 1
      }
    }
  }
  return $points
}

set split_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer ne $m2} {
        continue
      }
      set left [$box xMin]
      set right [$box xMax]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach line $gcell_lines {
        if {$line <= $left || $line >= $right || ([has_track [expr {$left + $enclosure}] $line] &&
            [has_track $line [expr {$right - $enclosure}]])} {
          continue
        }
        if {[dict exists [m2_points $net] [list $line $y]]} {
          dict set split_nets [$net getName] [$iterm getName]
        }
      }
    }
  }
}
dict for {name pin} $split_nets {
  incr cleared [clear_wires [$block findNet $name]]
  puts "wire split on $pin, net $name is routed again"
}
puts "nets split on a pin: [dict size $split_nets]"

# Detailed route
set_routing_layers -signal $signal_layers -clock M6-M7
file delete -force $reports/eco_drc.rpt
if {$cleared > 0 && [catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  fail "detailed route: $message"
}

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "router violations: $markers"

save_stage 8_eco
