# Top after global placement

source [file join [file dirname [info script]] .. common supplies.tcl]
source [file join [file dirname [info script]] crossing.tcl]
fence_crossing
