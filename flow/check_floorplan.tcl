# Floorplan check of dmvd against the targets
source [file join [file dirname [info script]] common.tcl]

set placed [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/5_place.odb"}]
set floorplan [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/2_floorplan.odb"}]

set target_utilization 0.53
set target_aspect 1.5
set top_signal_target M7
set strap_targets {M8 M9}

set misses 0
proc verdict {name ok detail} {
  global misses
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Settings
verdict settings:utilization [near $utilization $target_utilization 0.001] "flow uses $utilization"
verdict settings:aspect [near $aspect $target_aspect 0.001] "flow uses $aspect"
verdict settings:routing [regexp {^M([1-7])-M([1-7])$} $signal_layers] "signals on $signal_layers, clocks on $clock_layers"
verdict settings:straps [expr {$rail_layer eq "M1"}] "rails on $rail_layer, straps on M8 and M9"

# Utilization at the floorplan
if {![file exists $floorplan] || ![file exists $placed]} {
  puts "FAIL inputs: $floorplan or $placed is missing"
  exit 1
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && ![string match TIE* [$master getName]]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set floorplan_utilization [expr {$area / $core_area}]
# The outline is fixed at RTL freeze, so a later netlist may fill it up to 1.5 points more or less, as the outline
# target allows.
verdict utilization [near $floorplan_utilization $target_utilization 0.015] \
  [format "%.1f%% of the core at the floorplan" [expr {100 * $floorplan_utilization}]]

# Placed design
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
verdict aspect [near [expr {$die_width / $die_height}] $target_aspect 0.015] \
  [format "die %.2f x %.2f um" $die_width $die_height]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

# Macros
set banks {}
set lists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {(\d+)} [$inst getName] -> number]} {
    continue
  }
  if {$master eq "fakeram_256x64"} {
    dict set banks $number $inst
  } elseif {$master eq "fakeram7_64x256"} {
    dict set lists $number $inst
  }
}
verdict macros:count [expr {[dict size $banks] == 12 && [dict size $lists] == 2}] \
  "[dict size $banks] window banks, [dict size $lists] candidate banks"

set cluster_box(0) {}
set cluster_box(1) {}
dict for {number inst} $banks {
  set box [$inst getBBox]
  set cluster [expr {$number < 6 ? 0 : 1}]
  set orientation [$inst getOrient]
  set wanted [expr {$cluster ? "R0" : "MY"}]
  verdict macros:bank$number:orientation [expr {$orientation eq $wanted}] "$orientation, wanted $wanted"
  verdict macros:bank$number:status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  set x_max [microns [$box xMax]]
  set y_max [microns [$box yMax]]
  if {$cluster == 0} {
    set side_ok [expr {$x_max < $centre}]
  } else {
    set side_ok [expr {$x > $centre}]
  }
  verdict macros:bank$number:side $side_ok [format "x %.2f to %.2f um" $x $x_max]
  lappend cluster_box($cluster) [list $x $y $x_max $y_max]
}
foreach cluster {0 1} name {west east} {
  set boxes $cluster_box($cluster)
  if {![llength $boxes]} {
    continue
  }
  set xs [lsort -real -unique [lmap box $boxes {lindex $box 0}]]
  set ys [lsort -real -unique [lmap box $boxes {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  verdict macros:$name:shape [expr {[llength $xs] == 3 && [llength $ys] == 2}] "[llength $xs] columns, [llength $ys] rows"
  verdict macros:$name:north [near $top $core_top 0.1] [format "top at %.2f um, core top %.2f um" $top $core_top]
  if {$cluster == 0} {
    set edge [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    verdict macros:$name:flush [near $edge $core_left 0.1] [format "west side at %.2f um" $edge]
  } else {
    set edge [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    verdict macros:$name:flush [near $edge $core_right 0.1] [format "east side at %.2f um" $edge]
  }
  set width [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]
  set gaps {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    lappend gaps [format %.2f [expr {$right - $left - $width}]]
  }
  set gaps_ok [expr {[llength $gaps] == 2}]
  foreach gap $gaps {
    set gaps_ok [expr {$gaps_ok && [near $gap $bank_channel 1.0]}]
  }
  verdict macros:$name:channels $gaps_ok "channels of $gaps um"
}

if {[dict size $lists] == 2} {
  set west [dict get $lists [lindex [lsort -integer [dict keys $lists]] 0]]
  set east [dict get $lists [lindex [lsort -integer [dict keys $lists]] 1]]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [expr {[microns [$east_box xMin]] - [microns [$west_box xMax]]}]
  verdict macros:lists:orientation [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
    "west [$west getOrient], east [$east getOrient]"
  verdict macros:lists:south [expr {[near [microns [$west_box yMin]] $core_bottom 0.1] && [near [microns [$east_box yMin]] $core_bottom 0.1]}] \
    [format "bottoms at %.2f and %.2f um" [microns [$west_box yMin]] [microns [$east_box yMin]]]
  verdict macros:lists:east_of_centre [expr {[microns [$west_box xMin]] >= $centre}] \
    [format "west bank from %.2f um, centre %.2f um" [microns [$west_box xMin]] $centre]
  verdict macros:lists:channel [near $gap $cand_channel 2.0] [format "%.2f um apart" $gap]
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend overlaps "[$inst getName] outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros:legal [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? [lrange $overlaps 0 3] : "inside the core, no overlaps"}]

# Halos
set halo_dbu [expr {round($macro_halo * $dbu) - 1}]
set intrusions {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_dbu && [$row_box xMin] < [$box xMax] + $halo_dbu &&
        [$row_box yMax] > [$box yMin] - $halo_dbu && [$row_box yMin] < [$box yMax] + $halo_dbu} {
      lappend intrusions "[$row getName] at [$inst getName]"
    }
  }
}
verdict halos:rows [expr {![llength $intrusions]}] \
  [expr {[llength $intrusions] ? "[llength $intrusions] rows: [lrange $intrusions 0 3]" : "no row within $macro_halo um of a macro"}]

# Taps
set tap_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far_rows {}
set limit [expr {$tap_limit * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps [expr {[dict exists $tap_rows [$box yMin]] ? [lsort -integer [dict get $tap_rows [$box yMin]]] : {}}]
  set points [concat [list [$box xMin]] $taps [list [$box xMax]]]
  set worst 0
  if {![llength $taps]} {
    set worst [$box dx]
  } else {
    set worst [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
      set worst [expr {max($worst, ($right - $left) / 2)}]
    }
  }
  if {$worst > $limit} {
    lappend far_rows [$row getName]
  }
}
verdict taps:rows [expr {![llength $far_rows]}] \
  [expr {[llength $far_rows] ? "[llength $far_rows] rows: [lrange $far_rows 0 3]" : "every row point within $tap_limit um of a tap in its row"}]

# Pins
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set west_edge [expr {$core_left + 3 * ($bank_channel + 16.72)}]
set east_edge [expr {$core_right - 3 * ($bank_channel + 16.72)}]
set cluster_bottom [expr {$core_top - 2 * 42.0}]
set misplaced {}
set cand_top 0.0
set mv_bottom $die_height
set top_layer_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {![llength $box]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > 7} {
    set top_layer_ok 0
  }
  if {[string match win_* $name]} {
    set ok [expr {[near $y1 $die_height 0.01] && $x > $west_edge && $x < $east_edge}]
  } elseif {[string match cand_* $name] || [string match mv_* $name]} {
    set ok [expr {[near $x1 $die_width 0.01] && $y < $cluster_bottom}]
    if {[string match cand_* $name]} {
      set cand_top [expr {max($cand_top, $y)}]
    } else {
      set mv_bottom [expr {min($mv_bottom, $y)}]
    }
  } else {
    set ok [expr {($y0 < 0.01 && $x < 0.25 * $die_width) || ($x0 < 0.01 && $y < 0.35 * $die_height)}]
  }
  if {!$ok} {
    lappend misplaced [format "%s at (%.2f, %.2f)" $name $x $y]
  }
}
verdict pins:sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins: [lrange $misplaced 0 3]" : "every pin on its edge"}]
verdict pins:east_order [expr {$cand_top < $mv_bottom}] [format "candidates up to %.2f um, results from %.2f um" $cand_top $mv_bottom]

# Routing layers
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
verdict routing:layers [expr {$min_level >= 1 && $max_level <= 7 && $max_level > 0 && $top_layer_ok}] \
  "signals on levels $min_level to $max_level, pins at or below M7: $top_layer_ok"

# Supply straps
set strap_layers {}
set rail_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # via stacks carry min-area patches on the layers they pass
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
        dict set rail_layers $layer 1
      } else {
        dict set strap_layers $layer 1
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
set rail_layers [lsort [dict keys $rail_layers]]
verdict power:straps [expr {$strap_layers eq $strap_targets}] "straps on $strap_layers"
verdict power:rails [expr {$rail_layers eq "M1"}] "rails on $rail_layers"

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: all passed"
