# DEF of the placed dmvd for its picture
source [file join [file dirname [info script]] common.tcl]
read_db $build/5_place.odb
write_def $build/5_place.def
