# Fill and final database of dmvd
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
read_db $build/8_trunk.odb
read_libs

# Filler cells
# Decap cells carry M1 shapes that can break spacing to the routed wires, so only plain fillers go in after routing.
# Each Vt has its own implant, so a gap is filled in the flavour of its neighbours.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Final views
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "saved $build/final.odb"
