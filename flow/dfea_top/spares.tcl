# SPARE GROUPS
# As in the partition: a flop, a mux (the AO22 with INVx1 on its select) and a few gates in each group,
# added after the scan stitch so that their flops stay plain and off the chains, with every input held
# low by the group's own tie cell, the flops' clock pins included.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_masters {
  DFFHQNx1 DFFHQNx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1
  AO22x1 INVx1 INVx2 INVx2 BUFx4
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_width [$tie_master getWidth]
foreach name $spare_masters {
  set group_width [expr {$group_width + [[$db findMaster ${name}_ASAP7_75t_R] getWidth]}]
}

# BANDS OF ROWS
# Only the south margin and the strip have rows (rows.tcl), and each gets a grid of its own.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]
set bands {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {[llength $bands] && $y0 <= [lindex $bands end 3]} {
    lassign [lindex $bands end] band_x0 band_y0 band_x1 band_y1
    lset bands end [list [expr {min($band_x0, $x0)}] $band_y0 [expr {max($band_x1, $x1)}] [expr {max($band_y1, $y1)}]]
  } else {
    lappend bands [list $x0 $y0 $x1 $y1]
  }
}

# GRID
# Each band is split into equal cells no larger than the pitch, and a group goes to the row nearest each
# cell's centre.
set pitch [expr {double($::env(SPARE_PITCH_UM)) * $dbu}]
set points {}
foreach band $bands {
  lassign $band x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set lines [expr {int(ceil(($y1 - $y0) / $pitch))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
    }
  }
}

set group 0
foreach point $points {
  lassign $point point_x point_y
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site
    if {$x1 - $x0 < $group_width} continue
    set x [expr {min(max($point_x - $group_width / 2.0, $x0), $x1 - $group_width)}]
    set x [expr {$x0 + int(($x - $x0) / $site) * $site}]
    set distance [expr {hypot($x + $group_width / 2.0 - $point_x, ($y0 + $y1) / 2.0 - $point_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y0 $orient]
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "no row can hold a spare group of [expr {$group_width / double($dbu)}] um"
  }
  lassign $best distance x y orient

  incr group
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set index 0
  foreach name $spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_R] spare_${group}_[incr index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }

  # Detailed placement legalizes the line of cells with the rest.
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }

  # DONT TOUCH
  # The flops are left free: the tree builder stops on a flop under dont_touch (ODB-0370).
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}
global_connect

if {$group < $::env(SPARE_MIN_GROUPS)} {
  utl::error FLW 951 "$group spare groups, fewer than $::env(SPARE_MIN_GROUPS)"
}
puts "spares: $group groups of [expr {[llength $spare_masters] + 1}] cells"
