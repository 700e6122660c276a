set block [ord::get_db_block]

# GRID KEEP-OUTS
# The blockages that steered pdngen would also stop the router, so they go once the grid stands.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ni {M5 M6 M8}} continue
  odb::dbObstruction_destroy $obstruction
}

# GRID CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PINS
# Pins go in once the grid stands, so that they keep clear of its straps.
source [file join [file dirname [info script]] pins.tcl]

# MIDDLE OF THE STRIP
# The APB, TAP, BIST and sweep logic gathers above the middle channel beside the gated update and crossbar
# stages. With their hold buffers it filled about 70% of the area there after the tree, and vertical gcell
# edges on M3 and M7 came a track or two over. Global placement holds the cells there to half of the area.
set dbu [$block getDbUnitsPerMicron]
set west [[[$block findInst u_part_3] getBBox] xMax]
set east [[[$block findInst u_part_4] getBBox] xMin]
set strip_bottom [[[$block findInst u_part_3] getBBox] yMax]
set middle [expr {($west + $east) / 2.0 / $dbu}]
set bottom [expr {$strip_bottom / double($dbu)}]
create_blockage -region [list [expr {$middle - 25.0}] $bottom [expr {$middle + 25.0}] [expr {$bottom + 30.0}]] -max_density 50
puts "middle of the strip: cells held to 50% from x = [format %.1f [expr {$middle - 25.0}]] to [format %.1f [expr {$middle + 25.0}]] um"
