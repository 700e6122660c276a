source [file join [file dirname [info script]] outline.tcl]

# PARTITION ROW
# u_part_0 to u_part_7 stand west to east in one row along the south edge, all in R0, so that every
# partition keeps the PHY lane order on its south edge.
set parts [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dfea_part"} continue
  $inst getName
}]]
if {[llength $parts] != 8} {
  utl::error FLW 2 "expected eight dfea_part instances, found [llength $parts]"
}
foreach name $parts {
  set index [string range $name [string last _ $name]+1 end]
  set x [expr {($part_x0 + $index * $part_pitch) / double($dbu)}]
  place_macro -macro_name $name -location [list $x [expr {$part_y0 / double($dbu)}]] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
