# Pins go in after the power grid, so that they can keep clear of the M5
# straps, which reach the die edge.

# SUPPLY PINS
# The grid also makes pins of the M1 and M2 rails where they meet the die
# edge. The pins are built again from their M6 shapes alone, because the top
# joins the partition from M7 and nowhere else.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach shape $shapes {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
  }
}

# FREE M5 TRACKS
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M5]
set die [$block getDieArea]
set die_width [$die dx]
set pin_width [$layer getWidth]
set clearance [expr {$pin_width / 2 + 2 * [$layer getSpacing]}]

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  set free 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# Tracks in [low, high), in dbu.
proc tracks_between {tracks low high} {
  lmap x $tracks {
    if {$x >= $low && $x < $high} { set x } else continue
  }
}

proc place_at {pin x edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$edge eq "south" ? 0 : double([[$block getDieArea] yMax]) / $dbu}]
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size {0.024 0.2} -force_to_die_boundary
}

# Spreads the pins evenly, in order, over the tracks, with at least one free
# track between two pins.
proc place_in_order {pins tracks edge} {
  set count [llength $pins]
  set room [llength $tracks]
  if {$room < 2 * $count} {
    utl::error FLW 920 "$count pins on the $edge edge need [expr {2 * $count}] free tracks, found $room"
  }
  for {set i 0} {$i < $count} {incr i} {
    place_at [lindex $pins $i] [lindex $tracks [expr {int(($i + 0.5) * $room / $count)}]] $edge
  }
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# SOUTH EDGE
# Lane order, one span of the edge per bit: the nibble's valid beside its
# first bit, then the bit's 8 decisions, 8 error signs and 36 code bits.
set margin [expr {round(1.0 * $dbu)}]
set span [expr {($die_width - 2 * $margin) / 20.0}]
for {set bit 0} {$bit < 20} {incr bit} {
  set pins {}
  if {$bit % 4 == 0} {
    lappend pins "phy_valid\[[expr {$bit / 4}]\]"
  }
  lappend pins {*}[bus phy_dec [expr {8 * $bit}] [expr {8 * $bit + 7}]]
  lappend pins {*}[bus phy_err [expr {8 * $bit}] [expr {8 * $bit + 7}]]
  lappend pins {*}[bus phy_code [expr {36 * $bit}] [expr {36 * $bit + 35}]]
  set low [expr {$margin + $bit * $span}]
  place_in_order $pins [tracks_between $tracks $low [expr {$low + $span}]] south
}

# NORTH EDGE
# The clock and reset take the middle. Each chain's scan ports stand at the
# middle of the eighth of the edge that the chain covers.
set middle [expr {$die_width / 2}]
set chain_span [expr {$die_width / 8.0}]
set fixed [list core_clk $middle core_rst_n [expr {$middle + 0.5 * $dbu}]]
for {set chain 0} {$chain < 8} {incr chain} {
  set center [expr {($chain + 0.5) * $chain_span}]
  lappend fixed "scan_in\[$chain\]" [expr {$center - 0.5 * $dbu}] "scan_out\[$chain\]" [expr {$center + 0.5 * $dbu}]
}

set used {}
foreach {pin target} $fixed {
  set best ""
  foreach x $tracks {
    if {$x in $used} {
      continue
    }
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  lappend used $best
  place_at $pin $best north
}

set pins {win_open}
lappend pins {*}[bus win_step 0 4] win_idle
lappend pins gth_req_valid {*}[bus gth_req_bit 0 4] {*}[bus gth_req_step 0 4] gth_req_codes
lappend pins gth_rsp_valid {*}[bus gth_rsp_data 0 127]
lappend pins upd_valid upd_all {*}[bus upd_bit 0 4] {*}[bus upd_op 0 11] {*}[bus upd_value 0 35]
lappend pins bist_run bist_done bist_fail scan_en test_mode

set pitch [expr {2 * [$layer getPitchX]}]
set open_tracks [lmap x $tracks {
  set near 0
  foreach taken $used {
    if {abs($x - $taken) <= $pitch} {
      set near 1
    }
  }
  if {$near} continue
  set x
}]
place_in_order $pins [tracks_between $open_tracks $margin [expr {$die_width - $margin}]] north

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "port [$bterm getName] has no place on the edge"
  }
}
