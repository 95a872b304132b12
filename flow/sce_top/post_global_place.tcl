# Top after global placement

source [file join [file dirname [info script]] .. common supplies.tcl]
source [file join [file dirname [info script]] stages.tcl]
place_stages fence
