# The clock reaches partition 7 150 ps late, as a long H-tree branch would
# deliver it, which spreads the PHY port registers past the skew limit.
set clock_pin [get_pins u_part_7/core_clk]
foreach pin [get_fanin -to $clock_pin -flat -pin_levels 1] {
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  }
}
set loads [lmap pin [get_fanout -from $clock_pin -flat -pin_levels 1] {
  if {[get_property $pin is_hierarchical]} continue
  set pin
}]
set_assigned_delay -net -from $driver -to $loads 150
