# Worst paths of one mode at one corner, for worst_paths.py
set repo [file normalize [file join [file dirname [info script]] ../..]]
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) $repo/build/dmvd
}
if {![info exists ::env(LIB_DIR)]} {
  set ::env(LIB_DIR) $::env(BUILD)/lib
}
source $repo/flow/common.tcl

set odb $::env(ODB)
set corner $::env(CORNER)
set mode $::env(MODE)
set delay $::env(DELAY)
set count $::env(COUNT)
set paths_file $::env(PATHS)
set sdc $repo/constraints/$mode.sdc
if {![file isfile $odb]} {
  fail "no database $odb"
}
if {![file isfile $sdc]} {
  fail "no constraints $sdc"
}
if {$delay ni {max min}} {
  fail "DELAY must be max or min, not $delay"
}

# Design and parasitics
read_db $odb
foreach lib [lib_files $corner] {
  read_liberty $lib
}
source $kit/setRC.tcl
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "no SPEF $spef"
  }
  # A SPEF of another netlist is read with warnings only, so any warning of the reader stops the report.
  utl::redirectStringBegin
  set failed [catch {read_spef $spef} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    set errors [regexp -all -inline -line {^\[ERROR STA-[0-9]+\] .*$} $output]
    fail "$spef can't be read: [expr {[llength $errors] ? [lindex $errors end] : $message}]"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*$} $output]
  if {[llength $warnings]} {
    fail "$spef does not match $odb, [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  set parasitics "spef $spef"
} elseif {$estimate in {placement global_routing}} {
  estimate_parasitics -$estimate
  set parasitics "estimated from $estimate"
} else {
  fail "no SPEF given and no estimate chosen"
}

# Mode, as after the tree
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
sta::find_timing -full_update

# Paths
# The timer's text is kept as it is, because the path objects here start at the register output and so do
# not give the launch clock latency. Warnings of the update above stay in the log, out of this file.
set out [open $paths_file w]
puts $out "mode\t$mode"
puts $out "corner\t$corner"
puts $out "delay\t$delay"
puts $out "parasitics\t$parasitics"
puts $out "report"
close $out
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins} -digits 2 >> $paths_file
set out [open $paths_file a]
puts $out "end"
close $out
