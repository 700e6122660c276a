# GATED AND FREE TREES
# The clock pin feeds two buffers beside it: one for the free registers and
# one for the clock gates, each with a tree of its own, and a tree below each
# gate. The gates thus skip the levels that the free registers need, and the
# gated registers come about one gate stage later than the free ones. A
# single tree balanced the gated branches against the free ones by delaying
# the free registers, which took the PHY port registers 27 ps later at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]

set gate_pins {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $pin_name
  } else {
    lappend free_pins $pin_name
  }
}
if {![llength $gate_pins] || ![llength $free_pins]} {
  utl::error FLW 7 "core_clk drives [llength $gate_pins] clock gates and [llength $free_pins] other pins"
}

set free_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $free_pins] \
  -buffer_name clk_free -net_name clk_free -location [list [expr {$pin_x - 2.0}] [expr {$pin_y - 3.0}]]]
set gate_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $gate_pins] \
  -buffer_name clk_gates -net_name clk_gates -location [list [expr {$pin_x + 2.0}] [expr {$pin_y - 3.0}]]]

# TREE NETS
set clock_nets {}
foreach buffer [list $free_buffer $gate_buffer] {
  set inst [$block findInst [get_name $buffer]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_nets [[$iterm getNet] getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock split: [llength $free_pins] free pins, [llength $gate_pins] gates, [llength $clock_nets] tree nets"
set ::env(CTS_ARGS) [concat [list -clk_nets $clock_nets] $::env(CTS_ARGS)]
