# Clock trees of dmvd
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners $build/5_place.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
set_routing_layers -signal $signal_layers -clock $clock_layers

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_end_master [$db findMaster BUFx24_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer placed at a point, driving a new net of the same name with _out appended
proc add_buffer {name master x y input} {
  global block
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# SRAM clock pins
# They leave the port net now and get leaf buffers of their own once the tree stands, so the tree builder
# does not gather them into one macro tree.
set core_net [[$block findBTerm clk_core] getNet]
set srams {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend srams $iterm
  }
}
foreach iterm $srams {
  $iterm disconnect
}
puts "SRAM clock pins held back: [llength $srams]"

# Branch groups
# Ungated sinks go to the branch buffer of their quarter of the die. The clock gates hang on the trunk's end
# directly, so the gated trees start one buffer earlier and make up for the gate's own delay.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set quarters {}
set gates {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
    continue
  }
  lassign [center $inst] x y
  set quarter [expr {$y < $middle_y ? "south" : "north"}][expr {$x < $middle_x ? "west" : "east"}]
  dict lappend quarters $quarter $iterm
}

set branches {}
dict for {quarter pins} $quarters {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  dict set branches $quarter [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $pins]
  puts "branch $quarter: $count sinks"
}
# The netlist's ICGx1 gates take 40 to 50 ps at SS, so each is sized up to an SLVT ICGx4 before it drives its tree.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach iterm $gates {
  [$iterm getInst] swapMaster $gate_master
}
foreach iterm $gates {
  set inst [$iterm getInst]
  puts "clock gate [$inst getName] with [llength [[[$inst findITerm GCLK] getNet] getITerms]] pins"
}

# Trunk
# Three placed SLVT trunk buffers lead from the south-west port to the mean of the branch points and clock gates.
# Non-leaf clock nets are held to M6 and M7 at global route.
set points {}
dict for {label branch} $branches {
  lappend points [lrange $branch 0 1]
}
foreach iterm $gates {
  lappend points [center [$iterm getInst]]
}
set sum_x 0
set sum_y 0
foreach point $points {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set end_x [expr {$sum_x / [llength $points]}]
set end_y [expr {$sum_y / [llength $points]}]
lassign [pin_center [lindex [$core_net getBTerms] 0]] port_x port_y
foreach iterm [$core_net getITerms] {
  $iterm disconnect
}
set trunk_points [list \
  [list [expr {$port_x + [um 4]}] [expr {$port_y + [um 4]}]] \
  [list [expr {($port_x + $end_x) / 2}] [expr {($port_y + $end_y) / 2}]] \
  [list $end_x $end_y]]
set input $core_net
set index 0
foreach point $trunk_points master [list $trunk_master $trunk_master $trunk_end_master] {
  set inst [add_buffer clk_trunk_$index $master {*}$point $input]
  set input [output_net $inst]
  incr index
}
set trunk_end $input

# Trunk legs
# The trunk's end drives one leg to each branch buffer and clock gate. A leg starts with a repeater close to the
# end buffer, so its net stays compact, and gets another every 90 um on the way, which keeps the clock transition
# within its limit.
proc leg {target_x target_y} {
  global end_x end_y trunk_end trunk_master index
  set first [um 25]
  set step [um 90]
  set dx [expr {abs($target_x - $end_x)}]
  set total [expr {$dx + abs($target_y - $end_y)}]
  if {$total <= $step} {
    return $trunk_end
  }
  set count [expr {int(ceil(double($total - $first) / $step))}]
  set spacing [expr {double($total - $first) / $count}]
  set input $trunk_end
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {round($first + $k * $spacing)}]
    if {$along <= $dx} {
      set x [expr {$end_x + ($target_x > $end_x ? $along : -$along)}]
      set y $end_y
    } else {
      set x $target_x
      set rest [expr {$along - $dx}]
      set y [expr {$end_y + ($target_y > $end_y ? $rest : -$rest)}]
    }
    set inst [add_buffer clk_trunk_$index $trunk_master $x $y $input]
    incr index
    set input [output_net $inst]
  }
  return $input
}

# Branch buffers
set branch_insts {}
dict for {label branch} $branches {
  lassign $branch x y pins
  set inst [add_buffer clk_branch_$label $branch_master $x $y [leg $x $y]]
  foreach iterm $pins {
    $iterm connect [output_net $inst]
  }
  dict set branch_insts $label $inst
}
foreach iterm $gates {
  set inst [$iterm getInst]
  $iterm connect [leg {*}[center $inst]]
  dict set branch_insts [lindex [split [$inst getName] .] end-1] $inst
}

# SRAM hubs
# The six banks of each window cluster, and the two candidate banks, share a hub buffer in their pin channels, fed
# by a leg of its own from the trunk's end, so no clock gate can stop an SRAM clock. Each macro clock pin gets a
# leaf buffer beside the pin, so the long wire is the hub's into small inputs and not one into the 25 fF macro pin.
proc beside_pin {iterm master} {
  global dbu
  lassign [pin_center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(1.5 * $dbu)}]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  }
  return [list $x [expr {$y - round(1.0 * $dbu)}]]
}

set sram_groups {}
foreach iterm $srams {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_win_bank_(\d+)} $name -> bank]} {
    set group [expr {$bank < 6 ? "l0" : "l1"}]
  } else {
    set group cand
  }
  dict lappend sram_groups $group $iterm
}
dict for {group pins} $sram_groups {
  set spots {}
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    set spot [beside_pin $iterm $leaf_master]
    lappend spots $spot
    incr sum_x [lindex $spot 0]
    incr sum_y [lindex $spot 1]
  }
  set mean_x [expr {$sum_x / [llength $pins]}]
  set mean_y [expr {$sum_y / [llength $pins]}]

  # The hub takes the channel spot nearest the group's middle, a little below that leaf.
  set hub_spot ""
  foreach spot $spots {
    set distance [expr {abs([lindex $spot 0] - $mean_x) + abs([lindex $spot 1] - $mean_y)}]
    if {$hub_spot eq "" || $distance < $best} {
      set hub_spot $spot
      set best $distance
    }
  }
  lassign $hub_spot hub_x hub_y
  set hub_y [expr {$hub_y - [um 3]}]
  set hub [add_buffer clk_sram_hub_$group $branch_master $hub_x $hub_y [leg $hub_x $hub_y]]
  dict set branch_insts sram_$group $hub
  foreach iterm $pins spot $spots {
    set name [string range [lindex [split [[$iterm getInst] getName] .] 0] 2 end]
    set leaf [add_buffer clk_sram_$name $leaf_master {*}$spot [output_net $hub]]
    $iterm connect [output_net $leaf]
    dict set sram_leaves $name $leaf
  }
  puts "SRAM hub $group: [llength $pins] leaves"
}

# Leaf trees
# The tree builder works below the branch buffers and clock gates only, so the trunk stays as placed.
set tree_nets {}
dict for {label inst} $branch_insts {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[llength [[output_net $inst] getITerms]] > 2} {
    lappend tree_nets [[output_net $inst] getName]
  }
}
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
puts "tree nets: $tree_nets"

set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -dont_use_dummy_load
detailed_placement

# Sinks below a net, through tree buffers, stopping at clock gates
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

# Root pin of a branch: a buffer's input or a clock gate's clock
proc root_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Mean arrival at the sinks below each branch root
proc branch_means {} {
  global branch_insts
  estimate_parasitics -placement
  set means {}
  dict for {label inst} $branch_insts {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins [tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      set pins [tree_sinks [output_net $inst]]
    }
    set total 0.0
    foreach iterm $pins {
      set total [expr {$total + [pin_arrival $iterm]}]
    }
    if {[llength $pins]} {
      dict set means $label [expr {$total / [llength $pins]}]
    }
  }
  return $means
}

set_propagated_clock [all_clocks]

# Branch balance
# Every branch is brought to the latest branch's mean insertion delay with buffers ahead of its root, about one
# buffer for each 20 ps missing, and measured again. The target is the first round's latest mean and stays
# fixed, since a branch that overshoots would otherwise pull every other one up in the next round.
set delay_count 0
set latest 0.0
dict for {label mean} [branch_means] {
  set latest [expr {max($latest, $mean)}]
}
puts [format "balance target: %.1f ps" $latest]
for {set round 0} {$round < 6} {incr round} {
  set means [branch_means]
  set added 0
  dict for {label mean} $means {
    puts [format "round %d: %-24s %6.1f ps" $round $label $mean]
    if {$latest - $mean < 15.0} {
      continue
    }
    set root [dict get $branch_insts $label]
    set pin [root_pin $root]
    lassign [center $root] x y
    for {set step 0} {$step < max(1, round(($latest - $mean) / 20.0))} {incr step} {
      set inst [add_buffer clk_delay_$delay_count $delay_master $x $y [$pin getNet]]
      $pin disconnect
      $pin connect [output_net $inst]
      incr delay_count
      incr added
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
}
puts "delay buffers: $delay_count"

# SRAM leaf balance
# Leaves of one hub differ only by their wires. One that is early against the balanced branches gets a buffer ahead
# of it.
set target $latest
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {name leaf} $sram_leaves {
    set pin [$leaf findITerm A]
    set arrival [pin_arrival [lindex [tree_sinks [output_net $leaf]] 0]]
    puts [format "SRAM round %d: %-16s %6.1f ps against %6.1f ps" $round $name $arrival $target]
    if {$target - $arrival > 10.0} {
      lassign [center $leaf] x y
      set delay [add_buffer clk_delay_$delay_count $delay_master $x $y [$pin getNet]]
      $pin disconnect
      $pin connect [output_net $delay]
      incr delay_count
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
}

# Timing repair after the tree
# The constraints are read again with the tree built, so the port budgets count from the mean clock arrival.
# Both test inputs stay free, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_constraints $::env(SDC)
time_hold_between_clocks
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Reports
set reports $build/reports
utl::redirectFileBegin $reports/cts_timing.txt
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1
}
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

utl::redirectFileBegin $reports/cts_summary.txt
foreach corner {SS FF} {
  puts "corner $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "corner $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
puts [format "slew violations: %d" [sta::max_slew_violation_count]]
puts "delay buffers: $delay_count"
dict for {label mean} [branch_means] {
  puts [format "branch %-24s mean insertion %6.1f ps" $label $mean]
}
utl::redirectFileEnd

save_stage 6_cts
