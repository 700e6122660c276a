# LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)

# PARASITICS
# Routed layouts are extracted once, and the kit's one set of rules serves
# both corners. Earlier stages use the router's or the placer's estimate.
# The port budgets count from the clock arrivals, so the wires are annotated
# before the constraints are read, and again after them, whose loads change
# the estimates.
source $::env(LAYER_PARASITICS_FILE)
set ::extracted_spef ""

proc annotate {} {
  switch $::env(STAGE_PARASITICS) {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      if {$::extracted_spef eq ""} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set ::extracted_spef [file rootname $::env(STAGE_REPORT)].spef
        write_spef $::extracted_spef
      }
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::extracted_spef
      }
    }
    default {
      error "unknown parasitics $::env(STAGE_PARASITICS)"
    }
  }
}

set ::clock_tree_built 1
annotate

# CONSTRAINTS
# The kit's own warnings on arcs that its fast libraries lack (STA-1122) are
# left out of the messages.
with_output_to_variable sdc_messages { read_sdc $::env(TIMING_SDC) }
set sdc_messages [join [lsearch -all -inline -not [split $sdc_messages \n] {*STA-1122*}] \n]
set_propagated_clock [all_clocks]
annotate

# SLACK BY CORNER
set report [open $::env(STAGE_REPORT) w]
puts $report "mode $::env(TIMING_MODE), [file tail $::env(STAGE_DB)], parasitics $::env(STAGE_PARASITICS)"
foreach corner $::env(CORNERS) {
  puts $report "$corner setup_wns [format %.1f [worst_slack -corner $corner -max]]\
    setup_tns [format %.1f [total_negative_slack -corner $corner -max]]"
  puts $report "$corner hold_wns [format %.1f [worst_slack -corner $corner -min]]\
    hold_tns [format %.1f [total_negative_slack -corner $corner -min]]"
}
puts $report "constraint messages: [expr {[string length [string trim $sdc_messages]] ? {} : {none}}]"
puts -nonewline $report $sdc_messages

# CELLS AND AREA
# Fill and tap cells are left out of the count, as in sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match {hold*} [$inst getName]]} {
    incr buffers
  }
}
puts $report "cells $cells cell_area [format %.1f $area] hold_buffers $buffers"
close $report

# CLOCK TREE
with_output_to_variable latency { report_clock_latency -corner slow -digits 1 }
with_output_to_variable setup_skew { report_clock_skew -setup -corner slow -digits 1 }
with_output_to_variable hold_skew { report_clock_skew -hold -corner fast -digits 1 }
set report [open $::env(STAGE_REPORT) a]
puts $report "\nclock latency, slow corner\n$latency"
puts $report "clock skew, setup at the slow corner\n$setup_skew"
puts $report "clock skew, hold at the fast corner\n$hold_skew"
close $report

# PATHS
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $::env(STAGE_REPORT)
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $::env(STAGE_REPORT)
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(STAGE_REPORT)
report_checks -corner fast -path_delay min -fields {fanout cap slew} -digits 1 >> $::env(STAGE_REPORT)
