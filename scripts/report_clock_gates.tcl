# LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { error "unknown parasitics $::env(STAGE_PARASITICS)" }
}
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# CLOCK SINKS
# Each register's clock pin is traced back through buffers to its gate, if
# it has one. Port registers are those with a data pin on a net that also
# reaches a port through buffers alone, read from the flow's own lists: the
# PHY pin registers by name.
set block [ord::get_db_block]
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set net [$input getNet]
  }
  return ""
}

set report [open $::env(STAGE_REPORT) w]
puts $report "clock gates, [file tail $::env(STAGE_DB)], parasitics $::env(STAGE_PARASITICS), mode $::env(TIMING_MODE)"
# The late arrival is the slow corner's, the early one the fast corner's.
foreach corner $::env(CORNERS) property {arrival_max_rise arrival_min_rise} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF|ASYNC|fakeram)} [$master getName]]} continue
    set clock_pin ""
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK clk}} {
        set clock_pin $term
      }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} continue
    set gate [gate_of $clock_pin]
    set class [expr {$gate eq "" ? "free" : "gated"}]
    if {[regexp {^u_ingress\.|^u_codes\.phy_code} [$inst getName]]} {
      set class "free, PHY port"
    }
    set pin [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
    set arrival [get_property $pin $property]
    # Spare flops have their clock pins tied, so they carry no arrival.
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    dict lappend groups $class $arrival
    if {$gate ne ""} {
      dict lappend groups "gate $gate" $arrival
    }
  }
  foreach class [lsort [dict keys $groups]] {
    set values [dict get $groups $class]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%s %-44s sinks %5d  min %6.1f  mean %6.1f  max %6.1f ps" $corner $class \
      [llength $values] [lindex [lsort -real $values] 0] $mean [lindex [lsort -real $values] end]]
  }
}

# GATING CHECKS
# The enable pins' setup and hold against each gate's clock, at both corners.
close $report
set enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enables [get_pins [$inst getName]/ENA]
  }
}
if {![llength $enables]} {
  set report [open $::env(STAGE_REPORT) a]
  puts $report "no clock gates"
  close $report
}
foreach corner [expr {[llength $enables] ? $::env(CORNERS) : {}}] {
  foreach check {max min} {
    report_checks -corner $corner -path_delay $check -to $enables -format end -group_path_count 3 \
      >> $::env(STAGE_REPORT)
  }
}
