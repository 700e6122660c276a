source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}

# Row heights and orientations of the south margin and of the strip.
set margin_rows {}
set strip_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < $part_y0} {
    dict set margin_rows $y [$row getOrient]
  } elseif {$y >= $strip_y0} {
    dict set strip_rows $y [$row getOrient]
  }
}

# Puts the cells on the rows of the dict in turn, from the first of count rows, each centred on its x.
proc stack {cells xs rows first count} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set heights [lsort -integer [dict keys $rows]]
  foreach inst $cells x $xs index [lsearch -all $cells *] {
    set y [lindex $heights [expr {$first + $index % $count}]]
    $inst setOrient [dict get $rows $y]
    $inst setLocation [expr {($x - [[$inst getMaster] getWidth] / 2) / $site * $site}] $y
  }
}

# PHY PORT BUFFERS
# Global placement spreads the 8,360 PHY port buffers over the margin and the strip alike. Each goes back
# straight between its port and its partition pin, so that both of its wires stay short vertical hops.
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^phy_} [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 7 "[$bterm getName] has no port buffer"
  }
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer]
}
set ports [lsort -integer -index 0 $ports]
set buffers [lmap entry $ports { lindex $entry 1 }]
stack $buffers [lmap entry $ports { lindex $entry 0 }] $margin_rows 0 [dict size $margin_rows]
lappend moved {*}$buffers

# PARTITION PIN REGISTERS
# Every top register that meets one partition's north pin, straight or through buffers and inverters,
# goes into the strip's first rows right above that pin: the gather, request and update return stages and
# the partitions' reset registers. The gather stage that follows goes halfway towards the update unit in
# the middle.

# The registers on the net, also behind the buffers and inverters that placement may have strung along it.
proc neighbours {net skip {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth < 6 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend found {*}[neighbours [$other getNet] $inst [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set owner {}
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfea_part"} continue
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$box yMax] != $part_y1 || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    foreach register [neighbours [$iterm getNet] $inst] {
      dict lappend owner $register [$inst getName]
      dict set places $register [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

set middle [expr {$die_width / 2}]
set pinned 0
set followed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfea_part"} continue
  set first_stage {}
  dict for {register parts} $owner {
    if {[lsort -unique $parts] eq [list [$inst getName]]} {
      lappend first_stage [list [dict get $places $register] $register]
    }
  }
  set first_stage [lsort -integer -index 0 $first_stage]
  set registers [lmap entry $first_stage { lindex $entry 1 }]
  stack $registers [lmap entry $first_stage { lindex $entry 0 }] $strip_rows 0 8
  lappend moved {*}$registers
  incr pinned [llength $registers]

  set second_stage {}
  foreach register $registers {
    foreach output [$register getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [neighbours [$output getNet] $register] {
        if {![dict exists $owner $next] && $next ni $second_stage} {
          lappend second_stage $next
        }
      }
    }
  }
  set centre [expr {([lindex [$inst getOrigin] 0] + $part_width / 2 + $middle) / 2}]
  set columns [expr {([llength $second_stage] + 7) / 8}]
  set xs [lmap register $second_stage index [lsearch -all $second_stage *] {
    expr {$centre + ($index / 8 - $columns / 2) * round(1.1 * $dbu)}
  }]
  stack $second_stage $xs $strip_rows 8 8
  lappend moved {*}$second_stage
  incr followed [llength $second_stage]
}
puts "PHY port buffers under their pins: [llength $buffers]; registers above the partitions: $pinned,\
  and halfway to the middle: $followed"

# MEMORY CONTROLLER
# The handshake registers go into the strip's top rows under their ports at the west end. Placed beside
# partition 1, their input paths missed setup by 82 ps at SS after the clock tree, mostly in the wire
# from the ports.
set mc_registers [lmap inst [$block getInsts] {
  if {![string match u_mc_if.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set inst
}]
set centre [expr {$part_x0 + round(8.0 * $dbu)}]
set columns [expr {([llength $mc_registers] + 7) / 8}]
set xs [lmap register $mc_registers index [lsearch -all $mc_registers *] {
  expr {$centre + ($index / 8 - $columns / 2) * round(1.1 * $dbu)}
}]
stack $mc_registers $xs $strip_rows [expr {[dict size $strip_rows] - 8}] 8
lappend moved {*}$mc_registers
puts "memory controller registers under their ports: [llength $mc_registers]"

# SETTLING
# The logic around the moved cells settles again while they hold their places. They are freed for
# detailed placement afterwards.
foreach inst $moved {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -skip_io -density $::env(PLACE_DENSITY)
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
