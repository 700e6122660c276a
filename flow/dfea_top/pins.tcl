source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set die_top [expr {$die_height / double($dbu)}]

# M5 tracks in [low, high) that keep 0.06 um clear of the strip's M5 pairs, each 0.312 um wide from first
# and every pitch after it.
proc free_tracks {low high first pitch} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clear [expr {round(0.06 * $dbu)}]
  set blocked [expr {round(0.312 * $dbu) + 2 * $clear}]
  set layer [[ord::get_db_tech] findLayer M5]
  lmap x [[[ord::get_db_block] findTrackGrid $layer] getGridX] {
    if {$x < $low || $x >= $high || ($x - $first + $clear) % $pitch <= $blocked} continue
    set x
  }
}

# Places the pins in order on every second free track at height top, centred on centre.
proc place_group {pins centre top first pitch} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $pins]
  set tracks [free_tracks [expr {$centre - $count * $dbu}] [expr {$centre + $count * $dbu}] $first $pitch]
  set index [expr {[llength $tracks] / 2 - $count}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list [expr {[lindex $tracks $index] / double($dbu)}] $top] \
      -pin_size {0.024 0.2} -force_to_die_boundary
    incr index 2
  }
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set parts [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfea_part"} continue
  set inst
}]

# PHY AND PARTITION SCAN PORTS
# Each port that meets a partition pin sits on the die edge straight across from it, on the same layer and
# track: PHY ports under the south pins, the partitions' scan ports above their north pins.
foreach inst $parts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set ports [$net getBTerms]
    if {[llength $ports] != 1} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {[$box getDX] / double($dbu)}]
    set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$pin_shape getTechLayer] getName]
    set name [[lindex $ports 0] getName]
    if {[$box yMin] == $part_y0} {
      set y 0.1
    } elseif {[regexp {^scan_(in|out)\[} $name]} {
      set y [expr {$die_top - 0.1}]
    } else {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.2] \
      -force_to_die_boundary
  }
}

# CLOCK AND RESET
# core_clk enters at the southwest corner on M7, where the clock trunk starts up the west margin.
place_pin -pin_name core_clk -layer M7 -location {6.0 0.2} -pin_size {0.16 0.4} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location {8.0 0.1} -pin_size {0.024 0.2} -force_to_die_boundary

# NORTH EDGE
# The memory controller's handshake sits at the west end, the shared test controls and the top's own
# chains at the middle, APB to the west of the middle and JTAG to the east.
set first [expr {$part_x0 + $part_m5_offset - 60}]
set middle [expr {$die_width / 2}]
set mc_pins {mc_req_valid mc_req_ready mc_req_op[0] mc_req_op[1] mc_req_step[0] mc_req_step[1] mc_req_step[2]
  mc_req_step[3] mc_req_step[4] mc_rsp_valid mc_rsp_ready mc_rsp_status[0] mc_rsp_status[1] mc_win_open}
set top [expr {$die_top - 0.1}]
place_group $mc_pins [expr {$part_x0 + round(8.0 * $dbu)}] $top $first $part_m5_pitch

set test_pins [list scan_en test_mode {*}[bus scan_in 64 67] {*}[bus scan_out 64 67]]
place_group $test_pins $middle $top $first $part_m5_pitch

set apb_pins [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 0 11] {*}[bus apb_pwdata 0 31]]
lappend apb_pins {*}[bus apb_prdata 0 31] apb_pready apb_pslverr
place_group $apb_pins [expr {$middle - round(60.0 * $dbu)}] $top $first $part_m5_pitch

set jtag_pins {tck trst_n jtag_tms jtag_tdi jtag_tdo}
place_group $jtag_pins [expr {$middle + round(20.0 * $dbu)}] $top $first $part_m5_pitch

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 5 "port [$bterm getName] has no place on the edge"
  }
}
