# The outline is set here from the netlist rather than by the flow's
# utilization, because the flops grow into their scan twins after the
# floorplan, and the taps and port buffers come later. All are counted here.

# AREAS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set bank_area 0.0
set scan_growth 0.0
set bank_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
    incr bank_count
    set bank_master $master
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# PORT BUFFERS
# Placement puts one on every port but the clock and test_mode.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu)}]
set port_buffers [expr {([llength [$block getBTerms]] - 2) * $buffer_area}]

# OUTLINE
# Rows are 0.27 um and sites 0.054 um. Each row gets two end caps, one more
# pair where it meets each bank, and a tap about every 50 um.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set row 0.27
set site 0.054
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core [expr {($cell_area + $scan_growth + $port_buffers + $bank_area + $tap_total) / $utilization}]
  set width [expr {ceil(sqrt($core / $aspect) / $site) * $site}]
  set height [expr {ceil($width * $aspect / $row) * $row}]
  set rows [expr {round($height / $row)}]
  set bank_rows [expr {ceil(($bank_height + 2 * $halo_y) / $row)}]
  set taps [expr {$rows * (2 + ceil($width / 50.0)) + 2 * $bank_count * $bank_rows}]
  set tap_total [expr {$taps * $tap_area}]
}

# The banks keep their full height under a band of at least 8 um, and the
# rows below them hold the ingress, correlators and code registers.
set south_band [expr {$height - 8.0 - 2 * $halo_y - $bank_height}]
if {$south_band < $bank_height / 2} {
  utl::error FLW 901 "outline leaves only [format %.1f $south_band] um of rows below the banks"
}

# FROZEN OUTLINE
# The outline was fixed at the RTL freeze of release 1.0 from the rule above, and chip integration places
# the partition by it, so later releases keep it. The rule's own result is printed beside it, with the
# utilization that the frozen outline then has.
set rule_width [format %.3f $width]
set rule_height [format %.3f $height]
set width 146.178
set height 97.470
set filled [expr {100.0 * ($cell_area + $scan_growth + $port_buffers + $bank_area + $tap_total) / ($width * $height)}]
puts "outline: cells [format %.1f $cell_area] um2, scan growth [format %.1f $scan_growth] um2,\
  port buffers [format %.1f $port_buffers] um2, banks [format %.1f $bank_area] um2, taps about [format %.1f $tap_total] um2"
puts "outline: $width x $height um (frozen), [format %.1f $filled]% filled; the rule at $::env(CORE_UTILIZATION)%\
  gives $rule_width x $rule_height um"
if {$filled > 56.0} {
  utl::error FLW 902 "the frozen outline would be [format %.1f $filled]% filled"
}
set south_band [expr {$height - 8.0 - 2 * $halo_y - $bank_height}]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
unset ::env(CORE_UTILIZATION)
