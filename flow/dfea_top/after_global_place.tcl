source [file join [file dirname [info script]] scan_enable_buffer.tcl]
source [file join [file dirname [info script]] datapath_placement.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
