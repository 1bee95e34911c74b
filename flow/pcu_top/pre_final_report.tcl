# Before the final report and the written netlist
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] net_names.tcl]
