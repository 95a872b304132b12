# Top before global placement

source [file join [file dirname [info script]] stages.tcl]
place_stages spread
