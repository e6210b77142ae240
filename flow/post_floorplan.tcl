source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] scan.tcl]
