# Shared procedures of the flow stages

source [file join [file dirname [info script]] config.tcl]

set build $::env(BUILD)
set lib_dir $::env(LIB_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set quick [expr {[info exists ::env(QUICK)] ? $::env(QUICK) : 0}]

proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

# automotive copies, first Vt first, so its units are the session's
proc lib_files {corner} {
  global lib_dir vt_tags lib_groups macro_masters
  set files {}
  foreach vt $vt_tags {
    foreach group $lib_groups {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib
    }
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      fail "missing Liberty copy $file"
    }
  }
  return $files
}

proc read_libs {} {
  foreach lib [lib_files SS] {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  global threads kit
  set_thread_count $threads
  read_db $odb
  read_libs
  source $kit/setRC.tcl
}

# Read an SDC and stop on any name that matches nothing.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    fail "$sdc: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*not found} $output]
  if {$misses} {
    fail "$sdc: $misses names match nothing"
  }
}

# The test modes pulse both clocks from one tester waveform, so the stages also repair hold between the clocks,
# which the functional constraints waive.
proc time_hold_between_clocks {} {
  unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
  unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

# Nets of the clock trunk: the clk_core port's and those driven by clk_trunk_* buffers
proc trunk_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk_core] getNet]]
  foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# M5 under the trunk
# The detailed router changes the trunk's M6 track with short jogs on M5, which the trunk must not use. M5 is blocked
# under the M6 guides of the given trunk nets, apart from 1.5 um around every trunk pin. Returns the blocked boxes.
proc block_m5_under_trunk {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set reach [expr {round(1.5 * [$block getDefUnits])}]
  set windows {}
  foreach net [trunk_nets] {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set blocks {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m6} {
        continue
      }
      set box [$guide getBox]
      set spans [list [list [$box xMin] [$box xMax]]]
      foreach window $windows {
        lassign $window left bottom right top
        if {$top <= [$box yMin] || $bottom >= [$box yMax]} {
          continue
        }
        set kept {}
        foreach span $spans {
          lassign $span low high
          if {$right <= $low || $left >= $high} {
            lappend kept $span
            continue
          }
          if {$left > $low} {
            lappend kept [list $low $left]
          }
          if {$right < $high} {
            lappend kept [list $right $high]
          }
        }
        set spans $kept
      }
      foreach span $spans {
        lassign $span low high
        odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]
        lappend blocks [list $low [$box yMin] $high [$box yMax]]
      }
    }
  }
  return $blocks
}

# Trunk routes kept from the first global route
# Global routing picks each net's path on all layers together and assigns the layers afterwards, where a net's
# layer range gives way when its layers are full along the path. Routed again around the M5 blockage, three trunk
# legs of release 1.2 came out with 10 to 47 um runs on M3 and M4, although the first route had kept them to M6 and
# M7. The trunk's guides are therefore taken from the first route, checked, and written back at the end of the
# stage over whatever the later routes gave them.

# Pin boxes of a net, as a list of {xMin yMin xMax yMax}
proc net_pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Guides of a net, each as {layer via_layer xMin yMin xMax yMax congested term jumper}
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

# Guides of the trunk nets that lie off M6 and M7 outside pin access, which is a pin box widened by one gcell
# or 1.5 um, whichever is more. Returns one line for each. The nets are the trunk's unless given.
proc trunk_guides_off_layer {{nets {}}} {
  if {![llength $nets]} {
    set nets [trunk_nets]
  }
  set block [ord::get_db_block]
  set reach [expr {round(1.5 * [$block getDefUnits])}]
  set grid [$block getGCellGrid]
  if {$grid ne "NULL"} {
    set lines [$grid getGridX]
    if {[llength $lines] > 1} {
      set reach [expr {max($reach, [lindex $lines 1] - [lindex $lines 0])}]
    }
  }
  set off {}
  foreach net $nets {
    set windows [lmap box [net_pin_boxes $net] {
      lassign $box left bottom right top
      list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] [expr {$top + $reach}]
    }]
    foreach guide [net_guides $net] {
      lassign $guide layer via left bottom right top
      if {$layer in {M6 M7}} {
        continue
      }
      set near 0
      foreach window $windows {
        lassign $window low_x low_y high_x high_y
        if {$left >= $low_x && $bottom >= $low_y && $right <= $high_x && $top <= $high_y} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend off [format "%s %s %.2f x %.2f um at (%.2f, %.2f)" [$net getName] $layer \
          [expr {($right - $left) / double([$block getDefUnits])}] [expr {($top - $bottom) / double([$block getDefUnits])}] \
          [expr {$left / double([$block getDefUnits])}] [expr {$bottom / double([$block getDefUnits])}]]
      }
    }
  }
  return $off
}

# Pins and guides of every trunk net, by net name
proc trunk_routes {} {
  set routes {}
  foreach net [trunk_nets] {
    dict set routes [$net getName] [list [net_pin_boxes $net] [net_guides $net]]
  }
  return $routes
}

# Writes the kept guides back over those of the later routes. Stops if a trunk pin has moved since, since the kept
# guides would then miss it. Returns the names of the nets whose guides had changed.
proc restore_trunk_routes {routes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set changed {}
  dict for {name route} $routes {
    lassign $route pins guides
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "trunk net $name is gone since the first global route"
    }
    if {[net_pin_boxes $net] ne $pins} {
      fail "a pin of trunk net $name has moved since the first global route"
    }
    if {[net_guides $net] eq $guides} {
      continue
    }
    lappend changed $name
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    # A net lists its guides newest first, so they are made again in reverse order.
    foreach guide [lreverse $guides] {
      lassign $guide layer via left bottom right top congested term jumper
      set new [odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] \
        [odb::new_Rect $left $bottom $right $top] $congested]
      $new setIsConnectedToTerm $term
      $new setIsJumper $jumper
    }
    if {[net_guides $net] ne $guides} {
      fail "the guides of trunk net $name could not be written back"
    }
  }
  return $changed
}
