# BANKS BY NIBBLE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_bank_(\d+)} [$inst getName] -> nibble]} {
    utl::error FLW 910 "macro [$inst getName] is not a nibble's bank"
  }
  lappend banks [list $nibble $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 5} {
  utl::error FLW 911 "expected five banks, found [llength $banks]"
}

# PLACEMENT
# One bank per nibble column, west to east, at the east side of its column so
# that its west pin edge faces the column's flush logic. The bank's top halo
# ends on a row edge at least 8 um below the north edge.
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row 0.27
set site 0.054
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set column [expr {$core_width / 5}]
set band_bottom [expr {floor(($core_top - 8.0) / $row) * $row}]

foreach entry $banks {
  lassign $entry nibble inst
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {floor((($nibble + 1) * $column - $halo_x - $width) / $site) * $site}]
  set y [expr {$band_bottom - $halo_y - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM

  # The halo is a hard blockage too, because the global placer does not see
  # the cut rows.
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
  puts "bank [$inst getName] at ([format %.3f $x], [format %.3f $y]) R0"
}
