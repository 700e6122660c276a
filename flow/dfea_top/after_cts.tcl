# LOCAL ROOT BALANCE
# The tree builder gives each local root a tree of its own, two to four levels deep by its number of
# registers, so the local roots' registers came up to 66 ps apart. Each local root gives up as many
# buffers of its delay chain as its registers are late against the target below. Trimmed to the earliest
# local root, the PHY inputs needed 2,600 hold buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set local_means {}
set chains {}
set arrival_sum 0.0
set arrival_count 0
foreach root [$block getInsts] {
  if {![string match clk_local_* [$root getName]]} continue
  set chain {}
  set driver $root
  while {1} {
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {![string match clk_delay_* [$driver getName]]} break
    lappend chain [$driver getName]
  }
  set front [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  set arrivals {}
  while {[llength $front]} {
    set next {}
    foreach fanout $front {
      foreach iterm [$fanout getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        # A clock gate passes the front on to the registers behind it.
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
          continue
        }
        if {[[$inst getMaster] isSequential] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  dict set local_means [$root getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set arrival_sum [expr {$arrival_sum + [tcl::mathop::+ {*}$arrivals]}]
  incr arrival_count [llength $arrivals]
  dict set chains [$root getName] $chain
}
# A stage's delay is taken at the buffer nearest the local root, whose wire is short.
set chain [lindex [dict values $chains] 0]
set chain_stage [expr {[get_property [get_pins [lindex $chain 0]/Y] arrival_max_rise] \
  - [get_property [get_pins [lindex $chain 0]/A] arrival_max_rise]}]
# The local trees balance the gated registers against the free ones, so a root with many gated registers
# comes later than one with few, by up to 120 ps. Every root is therefore brought to the latest root's
# arrival without its chain, from a chain of four stages, rather than to the mean, from which only the
# late roots could move.
set target 0.0
dict for {root mean} $local_means {
  set target [expr {max($target, $mean - [llength [dict get $chains $root]] * $chain_stage)}]
}
set trimmed {}
dict for {root mean} $local_means {
  set chain [dict get $chains $root]
  set stages [expr {max(0, min([llength $chain], round(($mean - $target) / $chain_stage)))}]
  lappend trimmed {*}[lrange $chain 0 [expr {$stages - 1}]]
  puts [format "%s: registers at %.1f ps, %d of %d delay buffers removed" $root $mean $stages [llength $chain]]
}
if {[llength $trimmed]} {
  remove_buffers {*}$trimmed
}

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the constraints are read again here before repair, with the tree's wires estimated first.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(TOP_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]

# TEST CONTROL BUFFERS
# Placement buffers no port under case analysis, so scan_en and test_mode still drive every load from the
# one port buffer. Both are let go for a repair of slew and load, and test_mode is held again after it.
# The repair keeps 10% of each limit in hand for the routed wires: without it sign-off read four pins at
# 323 ps against 320 (top-signoff-2).
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# SCAN ENABLE
# scan_en is let go so that hold repair also sees the chains into SI, with the shift mode's minimum delay
# on the port so that its own paths to the SE pins are repaired too.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# REPAIR
# Each PHY input needs hold delay ahead of its partition pin, because its minimum delay counts from the
# mean arrival at the top's registers, and the partition pin's late clock carries no pessimism removal
# against that reference. The kit's delay cells are let in for this repair alone, since one of them
# replaces two or three buffers, and the port nets need more buffers than the default share allows.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 80
detailed_placement
