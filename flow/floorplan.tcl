# Floorplan of dmvd
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# Views and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libs
read_verilog $build/1_synth.v
link_design $design
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline
# The die is exactly 3:2 and the core is inset by the margin on every side. The height is the one fixed at RTL
# freeze, a whole number of row pairs, and the netlist's cells are counted only for the utilization line.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin $core_margin
set height $die_height
set width [expr {$height * $aspect}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $width $height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts [format "utilization: %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Tracks and routing layers
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Tie cells
foreach tie [list $tie_low $tie_high] {
  set tie_cell [get_lib_cells */[lindex $tie 0]]
  set tie_lib [get_name [get_property [lindex $tie_cell 0] library]]
  repair_tie_fanout -separation 2 $tie_lib/[lindex $tie 0]/[lindex $tie 1]
}

# Macros by bank number
set banks {}
set lists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {(\d+)} [$inst getName] -> number]} {
    continue
  }
  if {$master eq "fakeram_256x64"} {
    lappend banks [list $number [$inst getName]]
  } elseif {$master eq "fakeram7_64x256"} {
    lappend lists [list $number [$inst getName]]
  }
}
set banks [lsort -integer -index 0 $banks]
set lists [lsort -integer -index 0 $lists]
if {[llength $banks] != 12 || [llength [lsort -unique -index 0 $banks]] != 12} {
  fail "expected window banks 0 to 11, found: $banks"
}
if {[llength $lists] != 2 || [llength [lsort -unique -index 0 $lists]] != 2} {
  fail "expected candidate banks 0 and 1, found: $lists"
}

# place_macro puts the pins on tracks, which can move a macro past the core edge by a fraction of a pitch.
# It is then moved back inside by whole M4 and M5 pitches, which keeps its pins on tracks.
proc place_on_track {name x y orientation {ceiling {}}} {
  global block core
  if {$ceiling eq ""} {
    set ceiling [$core yMax]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pitch [expr {round(0.048 * [$block getDefUnits])}]
  set shift_x [expr {min(0, [$core xMax] - [$box xMax]) + max(0, [$core xMin] - [$box xMin])}]
  set shift_y [expr {min(0, $ceiling - [$box yMax]) + max(0, [$core yMin] - [$box yMin])}]
  set step_x [expr {$pitch * int(ceil(abs($shift_x) / double($pitch))) * ($shift_x < 0 ? -1 : 1)}]
  set step_y [expr {$pitch * int(ceil(abs($shift_y) / double($pitch))) * ($shift_y < 0 ? -1 : 1)}]
  if {$step_x || $step_y} {
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left + $step_x}] [expr {$bottom + $step_y}]
  }
  return [[$inst getBBox] yMin]
}

# Window banks
# L0 banks form the north-west cluster, mirrored so that their pins face east,
# and L1 banks the north-east one facing west. Columns keep a channel on the pin side.
set bank_master [[$block findInst [lindex $banks 0 1]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set column_pitch [expr {$bank_width + $bank_channel}]
# The lower row hangs from the actual bottom of the bank above it, a gap below, so that the wires leaving the
# upper bank's lowest pins keep their spacing to the lower bank. The gap is a whole number of M4 pitches.
set ceilings {}
set row_gap [expr {round($bank_row_gap * $dbu)}]
foreach entry $banks {
  lassign $entry number name
  set column [expr {$number % 3}]
  set row [expr {($number % 6) / 3}]
  set cluster [expr {$number / 6}]
  set ceiling [expr {$row ? [dict get $ceilings $cluster,$column] - $row_gap : [$core yMax]}]
  set y [expr {$ceiling / double($dbu) - $bank_height}]
  if {$cluster == 0} {
    set x [expr {$core_left + $column * $column_pitch}]
    set orientation MY
  } else {
    set x [expr {$core_right - $bank_width - (2 - $column) * $column_pitch}]
    set orientation R0
  }
  dict set ceilings $cluster,$column [place_on_track $name $x $y $orientation $ceiling]
}
set west_cluster_right [expr {$core_left + 3 * $column_pitch}]
set east_cluster_left [expr {$core_right - 3 * $column_pitch}]
set cluster_bottom [expr {$core_top - 2 * $bank_height - $bank_row_gap}]

# Candidate banks
# Both sit on the south edge east of the centre and face each other across a channel.
set list_master [[$block findInst [lindex $lists 0 1]] getMaster]
set list_width [expr {[$list_master getWidth] / double($dbu)}]
set west_x [expr {($core_left + $core_right) / 2.0 + $cand_offset}]
place_on_track [lindex $lists 0 1] $west_x $core_bottom MY
place_on_track [lindex $lists 1 1] [expr {$west_x + $list_width + $cand_channel}] $core_bottom R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows and taps
# Rows are cut around every macro by the halo, which is also the keep-out for placement.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc place_pin_row {names side start step} {
  global width height pin_layer_vertical pin_layer_horizontal
  set position $start
  foreach name $names {
    if {$side in {top bottom}} {
      set x [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
      set y [expr {$side eq "top" ? $height : 0}]
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      set x [expr {$side eq "right" ? $width : 0}]
      set y [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Window port in the middle of the north edge
set names [concat [port_names win_valid] [port_names win_ready] [port_names win_data*]]
set span_start [expr {$west_cluster_right + $pin_corner_keepout}]
set span [expr {$east_cluster_left - $pin_corner_keepout - $span_start}]
place_pin_row $names top $span_start [expr {$span / [llength $names]}]

# Candidates and results on the east edge below the L1 cluster
set cand_names [concat [port_names cand_valid] [port_names cand_ready] [port_names cand_data*]]
set mv_names [concat [port_names mv_valid] [port_names mv_ready] [port_names mv_data*]]
set span_start [expr {$core_bottom + $pin_corner_keepout}]
set span [expr {$cluster_bottom - $pin_corner_keepout - $span_start}]
set step [expr {$span / ([llength $cand_names] + [llength $mv_names])}]
place_pin_row $cand_names right $span_start $step
place_pin_row $mv_names right [expr {$span_start + [llength $cand_names] * $step}] $step

# Clocks, resets, test and register port at the south-west corner
set names [concat [port_names clk_core] [port_names clk_reg] [port_names rst_*] \
  [port_names test_mode] [port_names scan_en] [port_names scan_in*] [port_names scan_out*]]
place_pin_row $names bottom $pin_corner_keepout 0.384
place_pin_row [port_names reg_*] left $pin_corner_keepout 0.384

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  fail "pins without a place: $unplaced"
}

# Macro legality
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

save_stage 2_floorplan
