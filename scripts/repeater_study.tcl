# REPEATER STUDY
# Delay per stage of a long chain of one repeater cell, each driving a
# uniform wire of the given length to the next, with the unit resistance and
# capacitance that sign-off's extraction gives the trunk's spans.
set wire_ohm_per_um $::env(STUDY_OHM_PER_UM)
set wire_ff_per_um $::env(STUDY_FF_PER_UM)
set stages 12
set segments 10
set work $::env(STUDY_WORK)
file mkdir $work

foreach library $::env(STUDY_LIBS) {
  read_liberty $library
}

# CHAIN NETLISTS
foreach cell $::env(STUDY_CELLS) {
  set netlist [open $work/chain_$cell.v w]
  puts $netlist "module chain(input a, output y);"
  for {set index 0} {$index <= $stages} {incr index} {
    puts $netlist "  wire n$index;"
  }
  puts $netlist "  assign n0 = a;"
  for {set index 0} {$index < $stages} {incr index} {
    puts $netlist "  $cell u$index (.A(n$index), .Y(n[expr {$index + 1}]));"
  }
  puts $netlist "  assign y = n$stages;"
  puts $netlist "endmodule"
  close $netlist
}

# WIRES
# Each span between repeaters is a ladder of ten equal RC segments.
proc write_spef {path length} {
  set resistance [expr {$::wire_ohm_per_um * $length / $::segments}]
  set capacitance [expr {$::wire_ff_per_um * $length / $::segments}]
  set spef [open $path w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chain\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  for {set index 1} {$index < $::stages} {incr index} {
    set nodes [list u[expr {$index - 1}]:Y]
    for {set segment 1} {$segment < $::segments} {incr segment} {
      lappend nodes n$index:$segment
    }
    lappend nodes u$index:A
    puts $spef "*D_NET n$index [expr {$capacitance * $::segments}]\n*CONN\n*I u[expr {$index - 1}]:Y O\n*I u$index:A I\n*CAP"
    foreach node $nodes number [lsearch -all $nodes *] {
      set share [expr {$number == 0 || $number == $::segments ? 0.5 : 1.0}]
      puts $spef "[expr {$number + 1}] $node [expr {$capacitance * $share}]"
    }
    puts $spef "*RES"
    for {set segment 0} {$segment < $::segments} {incr segment} {
      puts $spef "[expr {$segment + 1}] [lindex $nodes $segment] [lindex $nodes [expr {$segment + 1}]] $resistance"
    }
    puts $spef "*END\n"
  }
  close $spef
}

# DELAYS
# Stages 3 to 11 are away from both ends of the chain. The delay per mm is the rising one, as the
# insertion delay is.
set report [open $::env(STUDY_REPORT) w]
puts $report [format "%-24s %8s %10s %10s %10s %10s" cell span_um rise_ps fall_ps ps_per_mm slew_ps]
foreach cell $::env(STUDY_CELLS) {
  foreach length $::env(STUDY_LENGTHS) {
    read_verilog $work/chain_$cell.v
    link_design chain
    create_clock -name clk -period 10000
    set_input_delay 0 -clock clk [get_ports a]
    set_input_transition 40 [get_ports a]
    write_spef $work/chain.spef $length
    read_spef $work/chain.spef
    report_checks -to [get_ports y] -unconstrained -format end > /dev/null
    set rise [expr {([get_property [get_pins u11/A] arrival_max_rise] - [get_property [get_pins u3/A] arrival_max_rise]) / 8.0}]
    set fall [expr {([get_property [get_pins u11/A] arrival_max_fall] - [get_property [get_pins u3/A] arrival_max_fall]) / 8.0}]
    set slew [get_property [get_pins u7/A] slew_max_rise]
    puts $report [format "%-24s %8d %10.1f %10.1f %10.0f %10.0f" $cell $length $rise $fall [expr {1000.0 * $rise / $length}] $slew]
  }
}
close $report
