source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# KEEP-OUTS
# pdngen leaves out straps and vias where a routing blockage lies. M5 and M6 power is kept out of the
# partition row (band, channels and side margins), so that north pin wires run straight down to the
# partitions. The blockage stops 0.1 um short of the rows above and below, so that their outer rails
# still get vias. after_grid.tcl removes these blockages.
set margin_top [expr {$part_y0 - $row_height}]
foreach layer {M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 [expr {$margin_top + 100}] $die_width [expr {$strip_y0 - 100}]
}

# No M8 strap crosses the band, so that it holds no grid via at all. M7 runs through it unbroken.
odb::dbObstruction_create $block [$tech findLayer M8] 0 $part_y1 $die_width $strip_y0

# The M5 straps continue the partitions' own pairs (VSS from 1.2 um, then VDD, every second pair at 5.4 um), between
# which their south pins stand. So the straps reach down through the south margin between the PHY pins.
set pair_low [expr {$part_m5_offset - round(0.06 * $dbu)}]
set pair_width [expr {round(0.312 * $dbu)}]    ;# two 0.12 um straps 0.072 um apart
set m5_space [expr {round(0.024 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfea_part"} continue
  set origin [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$box yMin] != $part_y0} continue
    set from [expr {([$box xMin] - $origin - $pair_low) % $part_m5_pitch}]
    if {$from < $pair_width + $m5_space || $from + [$box getDX] > $part_m5_pitch - $m5_space} {
      utl::error FLW 4 "[$inst getName]/[[$iterm getMTerm] getName] lies on an M5 strap of the south margin"
    }
  }
}
set m5_offset [expr {(($part_x0 + $part_m5_offset - $core_x0) % $part_m5_pitch) / double($dbu)}]

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset

# M6 comes in narrow pairs every 8.64 um, placed so that one pair falls in the south margin. The rest
# cross the strip, where the gather buses keep most M6 tracks between them.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.73

# M7 covers the whole die. Over the partitions their own grid below replaces it with denser straps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary

# BUMP STRAPS
# Six M9 straps, VSS and VDD in turn, lie under each bump column, and groups of four M8 straps run under
# each bump row and every 12.5 um between rows. Each group is centred on its bump line.
set pair [expr {1.6 + 1.0}]
set column_offset [expr {($bump_x0 - $core_x0) / double($dbu) - 2.5 * $pair}]
set row_pitch [expr {$bump_pitch / 4.0 / $dbu}]
set row_offset [expr {fmod(($bump_y0 - $core_y0) / double($dbu) - 1.5 * $pair + 4 * $row_pitch, $row_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $row_pitch -offset $row_offset \
  -nets {VSS VDD VSS VDD} -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch [expr {$bump_pitch / double($dbu)}] \
  -offset $column_offset -nets {VSS VDD VSS VDD VSS VDD} -extend_to_boundary

# Vias above M6 use the cut pitches that keep V6 to V8 within the kit's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M6 straps are their supply pins, joined from denser M7 straps above. The solver feeds a block's
# current into the middle of each supply pin, so one M7 pair runs over each partition's middle, under the
# bump column there.
define_pdn_grid -name part -macro -cells dfea_part -voltage_domains CORE
add_pdn_stripe -grid part -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 \
  -offset [expr {fmod($part_width / 2.0 / $dbu - 0.32, 5.4)}]
add_pdn_connect -grid part -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid part -layers {M7 M8} -cut_pitch 0.078
