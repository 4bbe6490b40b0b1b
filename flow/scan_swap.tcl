# Scan flops for dmvd
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]:[$mterm getIoType]
    }
  }
  return [lsort $pins]
}

# Scan masters
# SDFH has QN only, like DFFHQN, and with SE low it stores D, so D, CLK and QN move over unchanged.
set swaps {}
foreach {flop scan} $scan_flop_map {
  foreach vt $vt_tags {
    set old [$db findMaster ${flop}_ASAP7_75t_$vt]
    set new [$db findMaster ${scan}_ASAP7_75t_$vt]
    if {$old eq "NULL" || $new eq "NULL"} {
      fail "missing master ${flop} or ${scan} in Vt $vt"
    }
    if {[signal_pins $old] ne {CLK:INPUT D:INPUT QN:OUTPUT}} {
      fail "[$old getName] has pins [signal_pins $old]"
    }
    if {[signal_pins $new] ne {CLK:INPUT D:INPUT QN:OUTPUT SE:INPUT SI:INPUT}} {
      fail "[$new getName] has pins [signal_pins $new]"
    }
    dict set swaps [$old getName] $new
  }
}

# Test enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  fail "no scan_en port"
}
set enable [$enable_port getNet]

# Swap
# Until the chains are stitched, each SI takes the flop's own QN, which costs no cell.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  if {![dict exists $swaps $old_master]} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $swaps $old_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  if {[dict get $nets QN] eq "NULL"} {
    fail "$name drives nothing"
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setOrient $orientation
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr count
}
puts "scan flops: $count swapped"

set left {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  fail "flops left unswapped: [lrange $left 0 9]"
}

save_stage 3_scan
