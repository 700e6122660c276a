# CLOCK STAGES
# Rising arrival of the core clock at each stage of the trunk and H-tree down
# to one partition's PHY port registers, flat, on the extracted layouts.
foreach library $::env(STAGES_LIBS) {
  read_liberty $library
}
read_verilog $::env(STAGES_PART_NETLIST)
read_verilog $::env(STAGES_TOP_NETLIST)
link_design dfea_top
set ::clock_tree_built 1
read_sdc $::env(STAGES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGES_TOP_SPEF)
foreach part [get_cells -filter "ref_name == dfea_part" *] {
  read_spef -path [get_full_name $part] $::env(STAGES_PART_SPEF)
}
report_checks -to [get_pins $::env(STAGES_PART)/core_clk] -unconstrained -format end > /dev/null

# PATH TO THE PARTITION PIN
# The chain of drivers is walked back from the pin to the port.
set pin [get_pins $::env(STAGES_PART)/core_clk]
set chain {}
while {1} {
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} break
  set cell [get_cells -of_objects $driver]
  lappend chain [list [get_full_name $cell] [get_property $cell ref_name] \
    [get_property $driver arrival_max_rise]]
  # The input on the path is the latest one ahead of the output, which passes over the test clock's
  # input of the clock mux.
  set output_arrival [get_property $driver arrival_max_rise]
  set pin ""
  set best -1e30
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set value [get_property $input arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e20 && $value > $best && $value < $output_arrival} {
      set best $value
      set pin $input
    }
  }
  if {$pin eq ""} break
}
set report [open $::env(STAGES_REPORT) w]
puts $report [format "%-48s %-24s %9s %9s" stage cell arrival delay]
set previous 0.0
foreach stage [lreverse $chain] {
  lassign $stage name cell arrival
  puts $report [format "%-48s %-24s %9.1f %9.1f" $name $cell $arrival [expr {$arrival - $previous}]]
  set previous $arrival
}
set arrival [get_property [get_pins $::env(STAGES_PART)/core_clk] arrival_max_rise]
puts $report [format "%-48s %-24s %9.1f %9.1f" $::env(STAGES_PART)/core_clk pin $arrival [expr {$arrival - $previous}]]

# PHY PORT REGISTERS
set part $::env(STAGES_PART)
# The PHY port registers are found by name: the ingress sample registers and
# the phy_code registers.
set clock_pins {}
foreach register [get_cells -quiet [list $part/u_ingress.phy_* $part/u_codes.phy_code*]] {
  lappend clock_pins {*}[lmap pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] { get_full_name $pin }]
}
set arrivals [lsort -real [lmap clock_pin [lsort -unique $clock_pins] { get_property [get_pins $clock_pin] arrival_max_rise }]]
if {![llength $arrivals]} {
  puts "clock stages: no PHY port register found in $part"
  exit 1
}
set latest [lindex $arrivals end]
puts $report [format "%-48s %-24s %9.1f %9.1f" "PHY port registers ([llength $arrivals], latest)" "" $latest [expr {$latest - $arrival}]]
close $report
