source [file join [file dirname [info script]] outline.tcl]

# ROWS BESIDE THE PARTITIONS
# Only the south margin and the strip keep rows. The channels are too narrow for taps, and the band above
# the partitions is kept for their north pins. The margin's top row goes too, so that no rail or via
# touches the partitions' south edge.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $part_y0 - $row_height && $y < $strip_y0} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block $core_x0 [expr {$part_y0 - $row_height}] $core_x1 $strip_y0
puts "rows left: [llength [$block getRows]]"
