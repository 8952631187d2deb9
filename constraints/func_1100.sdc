source [file join [file dirname [info script]] grade_1100.tcl]
source [file join [file dirname [info script]] func.sdc]
