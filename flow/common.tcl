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

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}
