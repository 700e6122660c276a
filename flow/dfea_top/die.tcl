source [file join [file dirname [info script]] outline.tcl]

# DIE AND CORE
# The die and core follow the partition's abstract, so they are set here and not in the configuration.
set ::env(DIE_AREA) [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set ::env(CORE_AREA) [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] { expr {$value / double($dbu)} }]
puts "dfea_top die $::env(DIE_AREA), core $::env(CORE_AREA), channel [expr {$channel / double($dbu)}] um"
