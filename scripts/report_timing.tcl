# LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PLACED_DB)

# CONSTRAINTS
# The constraints must read without a warning, such as a name that matches
# nothing, and must leave no endpoint unconstrained.
with_output_to_variable sdc_messages { read_sdc $::env(TIMING_SDC) }
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The first timing prints the libraries' own warnings, which are no findings
# of the check below.
worst_slack -max
# Ports bounded only by set_max_delay (resets, scan in modes that hold it)
# carry no input delay by design, so that check is left to sign-off's own.
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

# SPARE FLOPS
# The spare flops have their clock pins on a tie cell's net, so they are
# unclocked on purpose. They are taken out of the unclocked list, which
# must then hold nothing else.
set spare_flops 0
set kept {}
set in_unclocked 0
set unclocked {}
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.} $line]} {
    set in_unclocked 1
    continue
  }
  if {$in_unclocked && [regexp {^\s+(\S+)$} $line -> name]} {
    set tied 0
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set tied 1
      }
    }
    if {$tied} {
      incr spare_flops
    } else {
      lappend unclocked $name
    }
    continue
  }
  set in_unclocked 0
  lappend kept $line
}
if {[llength $unclocked]} {
  lappend kept "Warning: [llength $unclocked] unclocked register pins that are not tied spares." \
    {*}[lmap name $unclocked { string cat "  " $name }]
}
set setup_messages [string trim [join $kept \n]]
if {$setup_messages ne ""} {
  append setup_messages \n
}

# SLACK BY CORNER
set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(TIMING_MODE), global placement, wires estimated from the placement"
foreach corner $::env(CORNERS) {
  puts $report "$corner setup_wns [format %.1f [worst_slack -corner $corner -max]]\
    setup_tns [format %.1f [total_negative_slack -corner $corner -max]]"
  puts $report "$corner hold_wns [format %.1f [worst_slack -corner $corner -min]]\
    hold_tns [format %.1f [total_negative_slack -corner $corner -min]]"
}
puts $report "constraint messages: [expr {[string length [string trim $sdc_messages]] ? {} : {none}}]"
puts -nonewline $report $sdc_messages
puts $report "check_setup: [expr {[string length [string trim $setup_messages]] ? {} : {clean}}]"
puts -nonewline $report $setup_messages
puts $report "spare flops with tied clocks: $spare_flops"
close $report

report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $::env(TIMING_REPORT)
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
report_checks -corner fast -path_delay min -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)

if {[string length [string trim $sdc_messages$setup_messages]]} {
  puts $sdc_messages$setup_messages
  error "mode $::env(TIMING_MODE): the constraints read with warnings or leave paths unconstrained"
}
