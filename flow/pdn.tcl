# Power grid of dmvd
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
read_db $build/3_scan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps on M8 and M9 only, so that M1 to M7 stay free for signals. Rails reach M9 through via stacks.
# The M8 straps come afterwards, because pdngen takes M8 for the layer that the rails must reach.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# End straps
# A rail end fed from one side drops as much as a rail twice as long between two stacks. So a rail end more than half
# a strap pitch from a strap of its net, beside a macro, in a bank channel or at the core edge, gets a strap of its
# own, as near the end as the other net's straps allow. pdngen centres the first strap of a pair, a VSS one, on the
# offset.
# The regular straps are centred on multiples of 0.108 um, the site width times two and the M1 pitch times three,
# and so is an end strap, moved inwards. Off that grid its stack's V1 cuts came within 30 nm, corner to corner, of
# the cuts on the pins of the cells beside it.
set strap_grid 0.108
proc snap_inwards {x inwards} {
  global strap_grid
  if {$inwards > 0} {
    return [expr {ceil($x / $strap_grid - 1e-6) * $strap_grid}]
  }
  return [expr {floor($x / $strap_grid + 1e-6) * $strap_grid}]
}
set centres {VSS {} VDD {}}
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
  dict lappend centres VSS $x
  dict lappend centres VDD [expr {$x + $strap_pitch / 2.0}]
}
set clearance [expr {$strap_width + $strap_gap}]
set reach [expr {$strap_pitch / 2.0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  foreach net_name {VDD VSS} other {VSS VDD} {
    foreach end [list $left $right] inwards {1 -1} {
      set fed 0
      foreach x [dict get $centres $net_name] {
        if {$x + $strap_width / 2.0 >= $left && $x - $strap_width / 2.0 <= $right && abs($x - $end) <= $reach} {
          set fed 1
        }
      }
      if {$fed} {
        continue
      }
      # pdngen wants a whole strap width between the offset and the core edge
      set x [expr {min(max($end + $inwards * $strap_width / 2.0, $core_left + $strap_width), $core_right - $strap_width)}]
      set x [snap_inwards $x $inwards]
      foreach y [lsort -real [expr {$inwards > 0 ? "-increasing" : "-decreasing"}] [dict get $centres $other]] {
        if {abs($x - $y) < $clearance} {
          set x [snap_inwards [expr {$y + $inwards * $clearance}] $inwards]
        }
      }
      add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$x - $core_left}] \
        -number_of_straps 1 -nets $net_name
      dict lappend centres $net_name $x
      puts [format "end strap: %s at %.3f um" $net_name $x]
    }
  }
}

# Default via arrays break the cut spacing from V6 up, so every stack gets a wider cut pitch. Four cuts a level keep
# the M5 pads at 366 nm: five made them 480 nm, which M5 forbids as an even multiple of its minimum width.
add_pdn_connect -grid core -layers [list $rail_layer M9] -cut_pitch $cut_pitch -max_columns 4

# Macro grid
# The SRAM supply stripes are horizontal on M4, so they are joined straight to the M9 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch -max_columns 4

pdngen

# M8 straps
# Each strap lies on a rail of its own net and is narrow enough to clear the stacks on the neighbouring rails of the
# other net. VDD rails lie on odd row edges when the first row is R0, and the two nets are an odd number of rows apart.
set tech [ord::get_db_tech]
set row_height 0.27
set first_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]] 0 1]
set vdd_edge [expr {2 * round($m8_strap_offset / (2 * $row_height)) + ([$first_row getOrient] eq "R0" ? 1 : 0)}]
set vss_edge [expr {$vdd_edge + round($strap_pitch / 2.0 / $row_height) + 1}]
# Over the macros the straps stop a halo short of the macro, since the macro grid's own stacks reach M9 there and
# their M8 pads would touch a strap of the other net.
set half [expr {round($m8_strap_width / 2.0 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
proc strap_spans {low high} {
  global block core halo
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] + $halo <= $low || [$box yMin] - $halo >= $high} {
      continue
    }
    set cut_left [expr {[$box xMin] - $halo}]
    set cut_right [expr {[$box xMax] + $halo}]
    set kept {}
    foreach span $spans {
      lassign $span left right
      if {$cut_right <= $left || $cut_left >= $right} {
        lappend kept $span
        continue
      }
      if {$cut_left > $left} {
        lappend kept [list $left $cut_left]
      }
      if {$cut_right < $right} {
        lappend kept [list $cut_right $right]
      }
    }
    set spans $kept
  }
  return $spans
}
foreach net_name {VDD VSS} edge [list $vdd_edge $vss_edge] {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set y [expr {[$core yMin] + round($edge * $row_height * $dbu)}]} {$y < [$core yMax]} {incr y [expr {round($strap_pitch * $dbu)}]} {
    foreach span [strap_spans [expr {$y - $half}] [expr {$y + $half}]] {
      lassign $span left right
      if {$right - $left >= round($strap_pitch * $dbu / 2.0)} {
        odb::dbSBox_create $wire [$tech findLayer M8] $left [expr {$y - $half}] $right [expr {$y + $half}] STRIPE
      }
    }
  }
}
pdngen -reset
define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $cut_pitch
pdngen

# Stack pads on M6
# The generated M5-M6 via has a single cut and an M6 pad grown to 54 nm for the minimum area, and pdngen fills the
# notch to the M6 pad of the via above. A 54 nm pad counts as wide metal and keeps M6 wires 72 nm away, which closes
# every M6 track between the rails in about a third of the rows. The kit's VIA56 has the same cut and fits inside the
# 32 nm pad of the via above, so it replaces the generated via and the M6 filler goes.
set via56 [$tech findVia VIA56]
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stacks {}
    set fills {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [string match via5_6_* [$via getName]]} {
          dict set stacks [$sbox getViaXY] $sbox
        }
      } elseif {[$sbox getWireShapeType] eq "DRCFILL" && [[$sbox getTechLayer] getName] eq "M6"} {
        lappend fills $sbox
      }
    }
    foreach sbox $fills {
      if {[dict exists $stacks [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]]} {
        odb::dbSBox_destroy $sbox
      }
    }
    dict for {centre sbox} $stacks {
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $via56 {*}$centre $type
      incr replaced
    }
  }
}
puts "M5-M6 stack vias replaced by VIA56: $replaced"

# Supply checks
# No M8 shape of one supply net may touch one of the other: the straps are added by hand, next to pdngen's stacks.
proc m8_boxes {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set x [lindex [$sbox getViaXY] 0]
        set y [lindex [$sbox getViaXY] 1]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M8"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}
set straps {VDD {} VSS {}}
set pads {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach box [m8_boxes $net_name] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > round($strap_pitch * $dbu / 2.0)} {
      dict lappend straps $net_name $box
    } else {
      dict lappend pads $net_name $box
    }
  }
}
set touches {}
foreach net_name {VDD VSS} other {VSS VDD} {
  foreach strap [dict get $straps $net_name] {
    lassign $strap sx0 sy0 sx1 sy1
    foreach box [concat [dict get $pads $other] [dict get $straps $other]] {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $sx1 && $x1 >= $sx0 && $y0 <= $sy1 && $y1 >= $sy0} {
        lappend touches [format "%s at %.3f %.3f" $net_name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
      }
    }
  }
}
if {[llength $touches]} {
  fail "[llength $touches] M8 straps touch the other supply net: [lrange $touches 0 4]"
}
puts "M8 straps: [llength [dict get $straps VDD]] VDD, [llength [dict get $straps VSS]] VSS, none touching the other net"

# Long M9 edges of the two nets must be 1 um apart.
set m9_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend m9_straps [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set close {}
foreach first $m9_straps {
  lassign $first net_a ax0 ay0 ax1 ay1
  foreach second $m9_straps {
    lassign $second net_b bx0 by0 bx1 by1
    if {$net_a eq "VDD" && $net_b eq "VSS" && $ay0 < $by1 && $by0 < $ay1
        && $ax0 < $bx1 + $dbu && $bx0 < $ax1 + $dbu} {
      lappend close [format "%.3f and %.3f" [expr {$ax0 / double($dbu)}] [expr {$bx0 / double($dbu)}]]
    }
  }
}
if {[llength $close]} {
  fail "[llength $close] M9 straps less than 1 um from one of the other net: [lrange $close 0 4]"
}

# Every rail end must lie within half a strap pitch of a stack of its net.
set dead_ends {}
foreach net_name {VDD VSS} {
  set rails {}
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq $rail_layer} {
          lappend stacks [$sbox getViaXY]
        }
      } elseif {[[$sbox getTechLayer] getName] eq $rail_layer} {
        lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set xs {}
    foreach stack $stacks {
      lassign $stack x y
      if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
        lappend xs $x
      }
    }
    set xs [lsort -integer $xs]
    if {![llength $xs]} {
      lappend dead_ends [format "%s rail at y %.3f without a stack" $net_name [expr {($y0 + $y1) / 2.0 / $dbu}]]
      continue
    }
    foreach length [list [expr {[lindex $xs 0] - $x0}] [expr {$x1 - [lindex $xs end]}]] end [list $x0 $x1] {
      if {$length > round($reach * $dbu)} {
        lappend dead_ends [format "%s %.3f um at %.3f %.3f" $net_name [expr {$length / double($dbu)}] \
          [expr {$end / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      }
    }
  }
}
if {[llength $dead_ends]} {
  fail "[llength $dead_ends] rail ends lie more than $reach um from a stack: [lrange $dead_ends 0 4]"
}
puts "rail ends: every one within $reach um of a stack"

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

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

save_stage 4_pdn
