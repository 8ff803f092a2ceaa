source [file join [file dirname [info script]] spare_groups.tcl]
source [file join [file dirname [info script]] supplies.tcl]
