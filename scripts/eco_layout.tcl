# LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set micron [$block getDbUnitsPerMicron]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# PATCH
# The patch names the cells to remove, the pins to detach and the new cells
# with their connections. Every net that gains or loses a pin is routed again.
set touched [dict create]
set created {}
set removed {}
set clock_peers [dict create]
set tie_count 0

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc term {name pin} {
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  return $iterm
}

proc eco_remove {name} {
  set inst [cell $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

proc eco_disconnect {name pin} {
  set iterm [term $name $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_create {master name} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  lappend ::created $inst
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set iterm [term $name $pin]
  $iterm connect $net
  touch $net
}

# A constant input gets a tie cell of its own beside the gate.
proc eco_tie {name pin value} {
  incr ::tie_count
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set tie [eco_create $master eco_tie_$::tie_count]
  set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  [term $name $pin] connect $net
}

proc eco_clock {name peers} {
  dict set ::clock_peers $name $peers
}

source $::env(ECO_PATCH)
puts "eco: [llength $created] cells created, [llength $removed] removed"

# SPARE CELLS
# Groups on a grid over the level's logic, each near the grid point. The
# inputs are tied low by the group's own tie cell, the outputs are open, and
# every spare is kept from repair by dont_touch. The flops' clock pins are
# tied too, so they are neither scan nor clock sinks.
set spare_masters {
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
}
set spares {}
set pitch [expr {round($::env(SPARE_PITCH_UM) * $micron)}]
set reach [expr {round($::env(SPARE_REACH_UM) * $micron)}]
set core [$block getCoreArea]
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match "*TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} continue
  lappend logic_points [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
}

proc near_logic {x y reach} {
  foreach {px py} $::logic_points {
    if {abs($px - $x) <= $reach && abs($py - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

set group 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![near_logic $x $y $reach]} continue
    incr group
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    lappend spares $tie
    set index 0
    foreach master $spare_masters {
      incr index
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spares $inst
    }
    foreach inst [lrange $spares end-[llength $spare_masters] end] {
      $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco: $group spare groups of [expr {[llength $spare_masters] + 1}] cells"

# PLACEMENT
# A new cell starts at the mean place of the cells that it connects to; one
# that meets only other new cells follows them in later passes. Every start
# cell is locked while the new ones are legalized in free sites.
proc neighbours {inst placed {fanout 40}} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > $fanout} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [dict get $placed [$neighbour getName]] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $created
for {set pass 0} {$pass < 6 && [llength $waiting]} {incr pass} {
  set later {}
  foreach inst $waiting {
    set point [neighbours $inst $placed [expr {$pass < 4 ? 40 : 1000000}]]
    if {$point eq ""} {
      lappend later $inst
      continue
    }
    lassign $point x y
    $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
  set waiting $later
}
if {[llength $waiting]} {
  error "eco: new cells with no placed neighbour: [lmap inst $waiting {$inst getName}]"
}

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# At the top the patch spans the strip, from each partition's flag registers
# to the TAP, and the mean places above left the 40 flag registers beside
# their partitions, a millimetre from their enable (-2.3 ns at SS). There the
# new cells are placed by global placement around the locked 1.0 cells, with
# the spares held at their grid points.
# ECO_ANCHORS pairs a pattern of new cells with a 1.0 cell, beside which
# those new cells are held (at the top, the 40 flag registers beside the done
# register, so that their enable stays short and the long wires are the flag
# register inputs, which have the whole cycle).
if {$::env(ECO_GLOBAL_PLACEMENT)} {
  set held_new $spares
  foreach anchor $::env(ECO_ANCHORS) {
    lassign [split $anchor =] pattern target
    set target_inst ""
    foreach inst [$block getInsts] {
      if {[dict exists $start_cells [$inst getName]] && [string match $target [$inst getName]]} {
        set target_inst $inst
        break
      }
    }
    if {$target_inst eq ""} {
      error "eco: no 1.0 cell matches the anchor $target"
    }
    set count 0
    foreach inst $created {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation {*}[$target_inst getLocation]
        lappend held_new $inst
        incr count
      }
    }
    puts "eco: $count new cells held beside [$target_inst getName]"
  }
  foreach inst $held_new {
    $inst setPlacementStatus LOCKED
  }
  global_placement -skip_initial_place -density $::env(PLACE_DENSITY)
  foreach inst $held_new {
    $inst setPlacementStatus PLACED
  }
}

# The new cells keep ECO_PADDING free sites on each side, because packed
# beside the routed cells their pins could not all be reached (the top's
# first ECO left 781 router violations in the strip).
set padding $::env(ECO_PADDING)
if {$padding > 0} {
  set_placement_padding -instances [get_cells [lmap inst $created {$inst getName}]] -left $padding -right $padding
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement -verbose

# CLOCKS OF NEW REGISTERS
# Each new register joins a leaf net of its own clock: of all leaf nets with
# the root of its unit's registers, the one whose buffer is nearest, counting
# 10 um for each new register that the leaf has taken already, and at most
# three. A leaf chosen by the nearest register of the unit instead took sinks
# 40 um away, and 44 clock pins went over the 60 ps slew limit.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  set seen 0
  while {[incr seen] < 40} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net $input
  }
  return [$net getName]
}

set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![dict exists $start_cells [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  dict set leaf_nets [$net getName] $net
}
set leaf_roots [dict create]
dict for {net_name net} $leaf_nets {
  dict set leaf_roots $net_name [clock_root $net]
}

set leaf_load [dict create]
set clock_buffers 0
set new_clock_buffers {}
dict for {name peers} $clock_peers {
  set inst [cell $name]
  lassign [$inst getLocation] x y
  set roots [dict create]
  foreach peer $peers {
    set net [[[cell $peer] findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set roots [clock_root $net] 1
    }
  }
  set best ""
  dict for {net_name net} $leaf_nets {
    if {![dict exists $roots [dict get $leaf_roots $net_name]]} continue
    set added [expr {[dict exists $leaf_load $net_name] ? [dict get $leaf_load $net_name] : 0}]
    if {$added >= 3} continue
    set driver [[net_driver $net] getInst]
    lassign [$driver getLocation] dx dy
    set cost [expr {abs($dx - $x) + abs($dy - $y) + $added * 10 * $micron}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $driver]
    }
  }
  # A root whose leaves are all taken (the TAP's two) gets a new leaf buffer
  # beside the register, a copy of its nearest leaf buffer on the same input.
  if {$best eq ""} {
    set template ""
    dict for {net_name net} $leaf_nets {
      if {![dict exists $roots [dict get $leaf_roots $net_name]]} continue
      set leaf_driver [[net_driver $net] getInst]
      lassign [$leaf_driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$template eq "" || $distance < [lindex $template 1]} {
        set template [list $leaf_driver $distance $net_name]
      }
    }
    if {$template eq ""} {
      error "eco: no clock leaf of the root of $name"
    }
    lassign $template template_driver distance template_net
    incr clock_buffers
    set buffer [odb::dbInst_create $block [$template_driver getMaster] eco_clock_$clock_buffers]
    set input ""
    foreach iterm [$template_driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
        touch $input
      }
    }
    set new_leaf [odb::dbNet_create $block eco_clock_net_$clock_buffers]
    $new_leaf setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $new_leaf
      }
    }
    $buffer setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    lappend new_clock_buffers $buffer
    dict set leaf_nets [$new_leaf getName] $new_leaf
    dict set leaf_roots [$new_leaf getName] [dict get $leaf_roots $template_net]
    set best [list $new_leaf 0 $buffer]
    puts "eco: new clock leaf buffer [$buffer getName] beside $name, a copy of [$template_driver getName]"
  }
  lassign $best clock cost driver
  dict incr leaf_load [$clock getName]
  [$inst findITerm CLK] connect $clock
  touch $clock
  lassign [$driver getLocation] dx dy
  puts "eco: $name clocked from [$driver getName] ([$clock getName]), [format %.1f [expr {(abs($dx - $x) + abs($dy - $y)) / double($micron)}]] um away"
}

# New leaf buffers are legalized as the other new cells were.
if {[llength $new_clock_buffers]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_clock_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend relock $inst
    }
  }
  detailed_placement
  foreach inst $relock {
    $inst setPlacementStatus PLACED
  }
}

# FIGURES
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}
set spare_area 0
foreach inst $spares {
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set spare_points {}
for {set index 1} {$index <= $group} {incr index} {
  set xs 0
  set ys 0
  set members 0
  foreach inst $spares {
    if {![string match "spare_${index}_*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
    incr members
  }
  lappend spare_points [expr {$xs / $members}] [expr {$ys / $members}]
}
set farthest 0
foreach {px py} $logic_points {
  set nearest ""
  foreach {sx sy} $spare_points {
    set distance [expr {hypot($px - $sx, $py - $sy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
  }
}

# WIRES
# The nets whose pins changed lose their wires and are routed again. A net
# left with no pin is deleted.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

# A route that stops with violations is called again from its own wires,
# until it closes or its count has failed to fall twice, eight calls at most.
set violations ""
set rises 0
for {set call 1} {$call <= 8} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
  set count [llength [regexp -all -inline {violation type:} [read [set file [open $::env(ECO_DRC_REPORT)]]]]]
  close $file
  puts "eco: detailed route call $call leaves $count violations"
  if {$count == 0} break
  if {$violations ne "" && $count >= $violations && [incr rises] > 1} break
  if {$violations eq "" || $count < $violations} {
    set violations $count
  }
}

set report [open $::env(ECO_REPORT) w]
puts $report "cells_added [expr {[llength $created] + [llength $spares]}]"
puts $report "cells_added_patch [llength $created]"
puts $report "cells_added_spare [llength $spares]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted $rerouted"
puts $report "spare_groups $group"
puts $report "spare_cells [llength $spares]"
puts $report "spare_area_um2 [format %.2f [expr {$spare_area / double($micron * $micron)}]]"
puts $report "spare_farthest_um [format %.1f [expr {$farthest / double($micron)}]]"
foreach inst $created {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}
close $report
set names [open $::env(ECO_START_CELLS) w]
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] ne "NULL"} {
    puts $names $name
  }
}
close $names
write_db $::env(ECO_DB)
