# Top before global placement

source [file join [file dirname [info script]] crossing.tcl]
spread_crossing
