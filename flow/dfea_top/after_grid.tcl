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
