# Trunk wires of dmvd routed again where they leave M6 and M7
# The M5 blockage under the trunk leaves 1.5 um around every trunk pin open, so that each buffer's stack reaches M6.
# Trunk buffers stand close together, and the detailed router can jog one leg on M5 inside the opening of another
# leg's pin, where the specification's pin access, which counts only a net's own pins, does not cover it. The release
# 1.3 run had one such jog, 0.13 um of M5 on clk_trunk_6_out, 2.2 um from its own pin. This stage finds each wire
# segment of a trunk net below M6 with an end outside 1.5 um of the net's own pin boxes, blocks that layer over the
# segment, moves other nets off the new blockage, and routes those nets again. It stops if a segment remains after
# three rounds.
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
read_db $build/8_eco.odb
read_libs
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set reports $build/reports
set trunk_layer_names {M6 M7}
set reach [expr {round(1.5 * $dbu)}]
set margin [expr {round(0.1 * $dbu)}]

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Wire segments of the trunk off M6 and M7 with an end outside the net's own pin access.
# Returns {net layer xMin yMin xMax yMax} for each.
proc trunk_segments_off_layer {} {
  global reach trunk_layer_names
  set found {}
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "trunk net [$net getName] has no wire"
    }
    set windows [lmap box [net_pin_boxes $net] {
      lassign $box left bottom right top
      list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] [expr {$top + $reach}]
    }]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [odb::dbWirePath_point_get $path]
      set x [$point getX]
      set y [$point getY]
      while {[$paths getNextShape $shape]} {
        set db_shape [odb::dbWirePathShape_shape_get $shape]
        set end [odb::dbWirePathShape_point_get $shape]
        set end_x [$end getX]
        set end_y [$end getY]
        if {![$db_shape isVia] && ($end_x != $x || $end_y != $y)} {
          set layer [[odb::dbWirePathShape_layer_get $shape] getName]
          if {$layer ni $trunk_layer_names && !([inside_any $x $y $windows] && [inside_any $end_x $end_y $windows])} {
            lappend found [list $net $layer [expr {min($x, $end_x)}] [expr {min($y, $end_y)}] \
              [expr {max($x, $end_x)}] [expr {max($y, $end_y)}]]
          }
        }
        set x $end_x
        set y $end_y
      }
    }
  }
  return $found
}

# Nets other than the given ones with a wire shape or via on the layer inside one of the boxes
proc nets_in_boxes {layer boxes skip} {
  global block
  set hits {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || $net in $skip} {
      continue
    }
    set bbox [$net getTermBBox]
    set near 0
    foreach area $boxes {
      lassign $area left bottom right top
      if {[$bbox xMin] - 10000 < $right && [$bbox xMax] + 10000 > $left &&
          [$bbox yMin] - 10000 < $top && [$bbox yMax] + 10000 > $bottom} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set hit 0
    $paths begin [$net getWire]
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} {
            continue
          }
        } elseif {[$box getTechLayer] ne $layer} {
          continue
        }
        foreach area $boxes {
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
      lappend hits $net
    }
  }
  return $hits
}

set_routing_layers -signal $signal_layers -clock M6-M7
set round 0
while {1} {
  set segments [trunk_segments_off_layer]
  puts "round $round: trunk segments off M6 and M7 outside pin access: [llength $segments]"
  foreach segment $segments {
    lassign $segment net layer left bottom right top
    puts [format "  %s %s (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] $layer \
      [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
  }
  if {![llength $segments]} {
    break
  }
  incr round
  if {$round > 3} {
    fail "trunk segments off M6 and M7 remain after three rounds"
  }
  # Blockage over each segment, 0.1 um beyond it on every side
  set trunk {}
  set boxes_by_layer {}
  foreach segment $segments {
    lassign $segment net layer left bottom right top
    set box [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    dict lappend boxes_by_layer $layer $box
    if {$net ni $trunk} {
      lappend trunk $net
    }
  }
  set moved 0
  dict for {layer boxes} $boxes_by_layer {
    foreach net [nets_in_boxes [$tech findLayer $layer] $boxes $trunk] {
      odb::dbWire_destroy [$net getWire]
      incr moved
    }
  }
  foreach net $trunk {
    odb::dbWire_destroy [$net getWire]
  }
  puts "round $round: [llength $trunk] trunk nets and $moved other nets routed again"
  file delete -force $reports/trunk_drc.rpt
  if {[catch {detailed_route -output_drc $reports/trunk_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    fail "detailed route: $message"
  }
  set markers 0
  if {[file exists $reports/trunk_drc.rpt]} {
    set file [open $reports/trunk_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  puts "round $round: router violations: $markers"
  if {$markers} {
    fail "the detailed route of round $round left $markers router violations"
  }
}
save_stage 8_trunk
