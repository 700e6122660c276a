# OUTLINE OF THE TOP
# Every size below follows from the partition's own abstract, so the floorplan moves with it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_master [[ord::get_db] findMaster dfea_part]
if {$part_master eq "NULL"} {
  utl::error FLW 1 "dfea_part has no abstract loaded"
}
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set row_height [expr {round(0.27 * $dbu)}]

# The partitions repeat on a multiple of 10.8 um, which the site, the M3 and M5 track pitches and the
# M5 strap pitch of 5.4 um (every second strap of the partition, VSS from 1.2 um) all divide, so that every partition's pins and
# straps line up with the top's tracks and straps. The pitch is the widest that keeps the channel within
# 12 um. The first partition stands on the 0.432 um grid about 10 um from the west edge, which leaves the
# west margin to the clock's climb from the southwest corner.
set part_m5_pitch [expr {round(5.4 * $dbu)}]
set part_m5_offset [expr {round(1.2 * $dbu)}]
set step [expr {2 * $part_m5_pitch}]
set part_pitch [expr {($part_width + round(12.0 * $dbu)) / $step * $step}]
set channel [expr {$part_pitch - $part_width}]
set part_x0 [expr {24 * round(0.432 * $dbu)}]
set part_y0 [expr {8 * $row_height}]      ;# 2.16 um, the south margin
set part_y1 [expr {$part_y0 + $part_height}]

# The band above the partitions keeps their north pin fields free of rows and grid vias.
set band [expr {round(4.32 * $dbu)}]
set strip_y0 [expr {($part_y1 + $band + $row_height - 1) / $row_height * $row_height}]
set strip_y1 [expr {$strip_y0 + 178 * $row_height}]    ;# 48 um of rows

set die_width [expr {2 * $part_x0 + 7 * $part_pitch + $part_width}]
set die_height [expr {$strip_y1 + 8 * $row_height}]

# Rows run under the partitions for the PHY port buffers, one row short of them, and over them in the strip.
set core_x0 [expr {10 * round(0.054 * $dbu)}]
set core_y0 $row_height
set core_x1 [expr {$die_width - $core_x0}]
set core_y1 $strip_y1

# BUMPS
# A 50 um grid over the whole outline, VDD and VSS alternating like a checkerboard. It is symmetric about
# the die's middle, which falls between two columns, so that a column runs near the middle of every
# partition.
set bump_pitch [expr {round(50.0 * $dbu)}]
set pad_size [expr {round(16.0 * $dbu)}]
set bump_x0 [expr {($die_width / 2 - $bump_pitch / 2 - $pad_size / 2) % $bump_pitch + $pad_size / 2}]
set bump_columns [expr {($die_width - $bump_x0 - $pad_size / 2) / $bump_pitch + 1}]
set bump_rows [expr {($die_height - $pad_size) / $bump_pitch + 1}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
