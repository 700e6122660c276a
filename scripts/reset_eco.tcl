# Functional ECO on the routed top of release 1.3: the late resets of the memory-controller and APB
# logic, the gates of the handshake ports, and the replies that keep their value across a core reset.
# Each edit follows the RTL in rtl/, and sign-off's equivalence check compares the result with that
# RTL's synthesis.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { utl::error FLW 20 "no cell $name" }
  return $found
}

# The database keeps the brackets of bus names escaped.
proc plain {name} {
  return [string map {"\\" ""} $name]
}

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { set found [[ord::get_db_block] findInst [string map {"[" "\\[" "]" "\\]"} $name]] }
  if {$found eq "NULL"} { utl::error FLW 21 "no instance $name" }
  return $found
}

proc output_net {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc is_repeater {cell} {
  if {[[$cell getMaster] isSequential]} { return 0 }
  return [regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]
}

proc inverts {cell} {
  return [string match INV* [[$cell getMaster] getName]]
}

proc is_endpoint {cell} {
  set cell_master [$cell getMaster]
  return [expr {[$cell_master isSequential] || [$cell_master isBlock] || [string match ICG* [$cell_master getName]]}]
}

# EDITS
# New cells are named eco_reset_* and new nets eco_reset_net_*, since sign-off's extraction loses the
# parasitics of a net that bears a cell's name. Every net whose pins change is routed again.
set ::new_cells {}
set ::touched_nets {}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco_reset_net_$name]
  touch $net
  return $net
}

proc new_cell {cell_master name near} {
  set name [string map {"[" "\\[" "]" "\\]"} $name]
  set cell [odb::dbInst_create [ord::get_db_block] [master $cell_master] $name]
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc connect {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 23 "[$cell getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# GROUPS
# The registers whose reset changes, by name.
proc group_of {name} {
  set name [plain $name]
  if {[string match u_mc_if.* $name]} { return MC }
  if {[regexp {^u_apb_core_link\.link_rsp_|^u_bist_ctrl\.fail\[} $name]} { return KEPT }
  if {[string match u_apb_regs.settings_pending* $name]} { return SETTINGS }
  if {[string match u_apb_regs.* $name]} { return APB }
  return OTHER
}

# The groups of the registers that a net reaches through logic.
array set ::reach {}
proc reach {net} {
  set key [$net getName]
  if {[info exists ::reach($key)]} { return $::reach($key) }
  set ::reach($key) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[is_endpoint $cell]} {
      lappend found [group_of [$cell getName]]
    } else {
      set out [output_net $cell]
      if {$out ne "NULL"} { lappend found {*}[reach $out] }
    }
  }
  if {[llength [$net getBTerms]]} { lappend found PORT }
  set ::reach($key) [lsort -unique $found]
  return $::reach($key)
}

proc pin_groups {iterm} {
  set cell [$iterm getInst]
  if {[is_endpoint $cell]} { return [list [group_of [$cell getName]]] }
  set out [output_net $cell]
  if {$out eq "NULL"} { return {} }
  return [reach $out]
}

# Pins behind a net through repeaters, each with the number of inversions before it.
proc sinks_of {root} {
  set sinks {}
  set open [list [list $root 0]]
  while {[llength $open]} {
    set open [lassign $open entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[is_repeater $cell]} {
        lappend open [list [output_net $cell] [expr {$parity ^ [inverts $cell]}]]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  return $sinks
}

# CORE RESET
# The core reset mux takes the synchronizer's output. Its output is the reset in the polarity that
# synthesis chose, which the partitions' reset registers show: they load the running level.
set core_sync [inst {u_clk_rst.u_core_reset_sync.rst_out_n$_DFF_PN0_}]
set core_mux ""
foreach iterm [[[$core_sync findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal]} { set core_mux [$iterm getInst] }
}
set core_root [output_net $core_mux]
set core_sinks [sinks_of $core_root]
set run_parity ""
foreach sink $core_sinks {
  lassign $sink iterm parity
  if {[plain [[$iterm getInst] getName]] eq {u_clk_rst.gen_part[0].rst_q$_DFF_P_} && [[$iterm getMTerm] getName] eq "D"} {
    set run_parity $parity
    set core_run [$iterm getNet]
  }
}
if {$run_parity eq ""} { utl::error FLW 22 "the core reset does not reach the partitions' reset registers" }
puts "eco reset: core reset from [$core_mux getName] ([[$core_mux getMaster] getName]), running level at parity $run_parity"

# APB RESET
# The APB reset mux is the logic that presetn meets beside the synchronizer's flops. Its output is high
# while the APB domain runs.
set apb_mux ""
foreach sink [sinks_of [[$block findBTerm presetn] getNet]] {
  set cell [[lindex $sink 0] getInst]
  if {![is_endpoint $cell]} { set apb_mux $cell }
}
if {$apb_mux eq ""} { utl::error FLW 24 "no APB reset mux behind presetn" }
set apb_root [output_net $apb_mux]
set apb_sinks [sinks_of $apb_root]
puts "eco reset: APB reset from [$apb_mux getName] ([[$apb_mux getMaster] getName]), [llength $apb_sinks] pins"

# TEST MODE
# The port gates take test_mode behind its port buffer, through two buffers of their own, one beside that
# net's driver and one halfway to the memory-controller ports, so that the long branch keeps its slew.
lassign [lindex [sinks_of [[$block findBTerm test_mode] getNet]] 0] test_pin test_parity
if {$test_parity != 0} { utl::error FLW 26 "test_mode reaches its first load inverted" }
set test_mode_source [$test_pin getNet]

# LATE RESET REGISTERS
# core_late_q[0] takes the running level, core_late_q[1] the first stage, and apb_late_q the APB
# reset. The flops have an inverted output only, so each stage takes the last one through an inverter.
# They stand beside the registers that take the late resets, on the same clock leaves, and are scan
# flops like the partitions' reset registers.
set near_core [inst {u_mc_if.head_valid$_DFF_P_}]
set near_apb [inst {u_apb_regs.link_req$_DFFE_PP_}]
set core_clock [[$near_core findITerm CLK] getNet]
set apb_clock [[$near_apb findITerm CLK] getNet]

set stage0 [new_cell SDFHx1_ASAP7_75t_R {u_clk_rst.core_late_q[0]$_DFF_P_} $near_core]
set stage1 [new_cell SDFHx1_ASAP7_75t_R {u_clk_rst.core_late_q[1]$_DFF_P_} $near_core]
set stage_inverter [new_cell INVx1_ASAP7_75t_R eco_reset_core_late_0 $near_core]
connect $stage0 CLK $core_clock
connect $stage1 CLK $core_clock
connect $stage0 D $core_run
set late0_n [new_net core_late_0_n]
connect $stage0 QN $late0_n
connect $stage_inverter A $late0_n
set late0 [new_net core_late_0]
connect $stage_inverter Y $late0
connect $stage1 D $late0
set late1_n [new_net core_late_1_n]
connect $stage1 QN $late1_n

set apb_stage [new_cell SDFHx1_ASAP7_75t_R {u_clk_rst.apb_late_q$_DFF_P_} $near_apb]
connect $apb_stage CLK $apb_clock
connect $apb_stage D $apb_root
set apb_late_n [new_net apb_late_n]
connect $apb_stage QN $apb_late_n

# LATE RESETS
# The late reset is the reset that holds until the late register has taken it: running while either the
# reset or the register is running. Both polarities are made, for the pins that take either.
set core_in_reset $core_root
if {$run_parity == 0} {
  set core_invert [new_cell INVx2_ASAP7_75t_R eco_reset_core_in_reset $near_core]
  connect $core_invert A $core_root
  set core_in_reset [new_net core_in_reset]
  connect $core_invert Y $core_in_reset
}
# Each late net has a buffer of its own, since it reaches the registers across the queue.
foreach {polarity function} {run NAND2x2_ASAP7_75t_R reset AND2x2_ASAP7_75t_R} {
  set cell [new_cell $function eco_reset_core_late_$polarity $near_core]
  connect $cell A $core_in_reset
  connect $cell B $late1_n
  set gated [new_net core_late_${polarity}_gate]
  connect $cell Y $gated
  set buffer [new_cell BUFx6f_ASAP7_75t_R eco_reset_core_late_${polarity}_buffer $near_core]
  connect $buffer A $gated
  set core_late_$polarity [new_net core_late_$polarity]
  connect $buffer Y [set core_late_$polarity]
}

set apb_invert [new_cell INVx2_ASAP7_75t_R eco_reset_apb_in_reset $near_apb]
connect $apb_invert A $apb_root
set apb_in_reset [new_net apb_in_reset]
connect $apb_invert Y $apb_in_reset
set apb_late_run [new_net apb_late_run]
set cell [new_cell NAND2x2_ASAP7_75t_R eco_reset_apb_late_run $near_apb]
connect $cell A $apb_in_reset
connect $cell B $apb_late_n
connect $cell Y $apb_late_run

# TIES
set tie_high [new_cell TIEHIx1_ASAP7_75t_R eco_reset_tie_high [inst {u_apb_core_link.link_ack$_DFFE_PP_}]]
set tie_high_net [new_net tie_high]
connect $tie_high H $tie_high_net
set tie_low [new_cell TIELOx1_ASAP7_75t_R eco_reset_tie_low [inst {u_apb_core_link.link_ack$_DFFE_PP_}]]
set tie_low_net [new_net tie_low]
connect $tie_low L $tie_low_net

# A pin that sees the running level gets the high tie, one that sees the reset level the low one.
proc tie_for {running} {
  return [expr {$running ? $::tie_high_net : $::tie_low_net}]
}

# KEPT REPLIES
# A gate whose output reaches both kept and other registers is copied with its reset pin tied, and the
# copy takes over the loads that lead to kept registers alone. Loads that lead to both are copied in turn.
set copies 0
proc split_off {cell replaced} {
  set copy [new_cell [[$cell getMaster] getName] eco_reset_copy_$::copies $cell]
  incr ::copies
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} continue
    if {[dict exists $replaced $pin]} {
      connect $copy $pin [dict get $replaced $pin]
    } else {
      connect $copy $pin [$iterm getNet]
    }
  }
  set out [output_net $cell]
  set copy_out [new_net copy_$::copies]
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} { connect $copy [[$iterm getMTerm] getName] $copy_out }
  }
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    set groups [pin_groups $iterm]
    if {$groups eq {KEPT}} {
      move_pin $iterm $copy_out
    } elseif {"KEPT" in $groups} {
      if {[is_endpoint [$iterm getInst]]} { utl::error FLW 25 "[[$iterm getInst] getName] is kept and not kept" }
      split_off [$iterm getInst] [dict create [[$iterm getMTerm] getName] $copy_out]
    }
  }
}

# RESET PINS
# Every pin that the core reset reaches through repeaters is taken according to the registers behind it.
set counts [dict create]
foreach sink $core_sinks {
  lassign $sink iterm parity
  set groups [pin_groups $iterm]
  set running [expr {$parity == $run_parity}]
  if {$groups eq {MC}} {
    move_pin $iterm [expr {$running ? $core_late_run : $core_late_reset}]
    dict incr counts "memory controller, late reset"
  } elseif {$groups eq {KEPT}} {
    move_pin $iterm [tie_for $running]
    dict incr counts "kept replies, tied"
  } elseif {"KEPT" in $groups} {
    if {"MC" in $groups} { utl::error FLW 27 "[[$iterm getInst] getName] reaches both kept and late registers" }
    split_off [$iterm getInst] [dict create [[$iterm getMTerm] getName] [tie_for $running]]
    dict incr counts "kept replies, gate copied"
  } elseif {"MC" in $groups} {
    utl::error FLW 28 "[[$iterm getInst] getName] reaches the memory controller and other registers: $groups"
  } else {
    dict incr counts "core, unchanged"
  }
}

# REPLY DATA LOADS
# The reply data loads only while the core reset is released: each flop's D pin takes the next state while
# the reset is released and the flop's own value while it is asserted, through an AO22 beside the flop, so
# that the next state passes one gate. The running level comes from the nearest unchanged reset pin that
# sees it, through a buffer and an inverter for each ten flops.
set running_pins {}
foreach sink $core_sinks {
  lassign $sink iterm parity
  if {$parity == $run_parity && [pin_groups $iterm] eq {OTHER}} { lappend running_pins $iterm }
}
if {![llength $running_pins]} { utl::error FLW 33 "no reset pin sees the running level" }
set replies {}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isSequential] && [string match {u_apb_core_link.link_rsp_data\[*} [plain [$cell getName]]]} {
    lassign [$cell getLocation] x y
    lappend replies [list $x $y $cell]
  }
}
if {[llength $replies] != 32} { utl::error FLW 35 "[llength $replies] reply data flops, not 32" }
set flops [lsort -integer -index 0 $replies]
set group_count 0
set held_count 0
for {set first 0} {$first < [llength $flops]} {incr first 10} {
  set members [lrange $flops $first [expr {$first + 9}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set center_x [expr {$sum_x / [llength $members]}]
  set center_y [expr {$sum_y / [llength $members]}]
  set nearest ""
  foreach iterm $running_pins {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  set buffer [new_cell BUFx4f_ASAP7_75t_R eco_reset_reply_run_$group_count [lindex $members 0 2]]
  $buffer setLocation $center_x $center_y
  connect $buffer A [$nearest getNet]
  set running [new_net reply_run_$group_count]
  connect $buffer Y $running
  set inverter [new_cell INVx3_ASAP7_75t_R eco_reset_reply_held_$group_count [lindex $members 0 2]]
  $inverter setLocation $center_x $center_y
  connect $inverter A [$nearest getNet]
  set held_level [new_net reply_held_$group_count]
  connect $inverter Y $held_level
  incr group_count
  foreach member $members {
    set flop [lindex $member 2]
    set data_pin [$flop findITerm D]
    set next_state [$data_pin getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} { utl::error FLW 34 "[$flop getName] drives nothing" }
    set value [new_cell INVx1_ASAP7_75t_R eco_reset_reply_value_$held_count $flop]
    connect $value A $output
    set value_net [new_net reply_value_$held_count]
    connect $value Y $value_net
    set select [new_cell AO22x1_ASAP7_75t_R eco_reset_reply_select_$held_count $flop]
    connect $select A1 $running
    connect $select A2 $next_state
    connect $select B1 $held_level
    connect $select B2 $value_net
    set held [new_net reply_next_$held_count]
    connect $select Y $held
    move_pin $data_pin $held
    incr held_count
  }
}
dict set counts "reply data, held while in reset" $held_count

# The APB reset goes late for every register but settings_pending. Its repeater tree then carries the
# late reset, and settings_pending takes the mux's output in the same polarity as before.
set settings {}
foreach sink $apb_sinks {
  lassign $sink iterm parity
  set groups [pin_groups $iterm]
  if {$groups eq {APB}} {
    dict incr counts "APB, late reset"
  } elseif {$groups eq {SETTINGS}} {
    lappend settings $sink
    dict incr counts "APB settings_pending, on the reset"
  } else {
    utl::error FLW 29 "[[$iterm getInst] getName] behind the APB reset reaches $groups"
  }
}
set apb_mux_out [$apb_mux findITerm Y]
foreach iterm [$apb_root getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $::new_cells [$iterm getInst]] < 0} {
    move_pin $iterm $apb_late_run
  }
}
foreach sink $settings {
  lassign $sink iterm parity
  move_pin $iterm [expr {$parity == 0 ? $apb_root : $apb_in_reset}]
}
dict for {what count} $counts { puts "eco reset: $count pins, $what" }

# SCAN
# Each late register goes into the chain right after the scan flop that it stands beside: it takes that
# flop's output on its scan input, and drives the scan input that the chain reached next. Repeaters on
# the old link stay, since they may serve functional loads too.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [[$cell getMaster] isBlock]} { return $iterm }
    if {[is_repeater $cell]} {
      set further [chain_next [output_net $cell]]
      if {$further ne ""} { return $further }
    }
  }
  return ""
}

proc splice {flop host} {
  set host_out [[$host findITerm QN] getNet]
  set next [chain_next $host_out]
  if {$next eq ""} { utl::error FLW 30 "no chain after [$host getName]" }
  set flop_out [[$flop findITerm QN] getNet]
  connect $flop SE [[$host findITerm SE] getNet]
  connect $flop SI $host_out
  move_pin $next $flop_out
}
splice $stage0 $near_core
splice $stage1 $stage0
splice $apb_stage $near_apb

# RENAMED REGISTERS
# The port registers keep their cells under the names of the 1.3.2 RTL.
foreach {old new} {
  {u_mc_if.mc_req_ready$_DFF_P_} {u_mc_if.req_ready_q$_DFF_P_}
  {u_mc_if.mc_rsp_valid$_DFF_P_} {u_mc_if.rsp_valid_q$_DFF_P_}
  {u_sweep_seq.mc_win_open$_DFF_P_} {u_sweep_seq.win_port_q$_DFF_P_}
  {u_apb_regs.pready$_DFFE_PP_} {u_apb_regs.pready_q$_DFFE_PP_}
} {
  [inst $old] rename $new
}

set test_driver [[$test_mode_source getFirstOutput] getInst]
set test_buffer [new_cell BUFx6f_ASAP7_75t_R eco_reset_test_mode_0 $test_driver]
connect $test_buffer A $test_mode_source
set test_mode_near [new_net test_mode_0]
connect $test_buffer Y $test_mode_near
lassign [$test_driver getLocation] x0 y0
lassign [$near_core getLocation] x1 y1
set test_repeater [new_cell BUFx6f_ASAP7_75t_R eco_reset_test_mode_1 $test_driver]
$test_repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
connect $test_repeater A $test_mode_near
set test_mode_far [new_net test_mode_1]
connect $test_repeater Y $test_mode_far

# CORE PORT RESET
# The memory-controller gates take the core synchronizer's output itself, through an inverter beside it
# and a buffer halfway to them, since the reset mux and its tree put about 220 ps on the path that their
# bound times. In scan modes test_mode opens the gates, so the mux's other input does not matter to them.
set core_sync_reset [[$core_sync findITerm QN] getNet]
set ports_inverter [new_cell INVx3_ASAP7_75t_R eco_reset_core_ports_0 $core_sync]
connect $ports_inverter A $core_sync_reset
set ports_near [new_net core_ports_0]
connect $ports_inverter Y $ports_near
set ports_buffer [new_cell BUFx6f_ASAP7_75t_R eco_reset_core_ports_1 $core_sync]
lassign [$core_sync getLocation] x0 y0
set port_buffer [[[[$block findBTerm mc_rsp_valid] getNet] getFirstOutput] getInst]
lassign [$port_buffer getLocation] x1 y1
$ports_buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
connect $ports_buffer A $ports_near
set core_ports_run [new_net core_ports_1]
connect $ports_buffer Y $core_ports_run

# PORT GATES
# Each handshake output is gated with its reset's running level, or with test_mode. The gate goes in
# ahead of the port's buffer, which keeps driving the port.
foreach {port running test_mode} [list mc_req_ready $core_ports_run $test_mode_far mc_rsp_valid $core_ports_run \
    $test_mode_far mc_win_open $core_ports_run $test_mode_far apb_pready $apb_root $test_mode_near] {
  set port_net [[$block findBTerm $port] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  if {![is_repeater $buffer] || [inverts $buffer]} { utl::error FLW 32 "$port is not driven by a buffer" }
  set buffer_input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set buffer_input $iterm }
  }
  set gate [new_cell OA21x2_ASAP7_75t_R eco_reset_gate_$port $buffer]
  connect $gate A1 $running
  connect $gate A2 $test_mode
  connect $gate B [$buffer_input getNet]
  set gated [new_net gate_$port]
  connect $gate Y $gated
  move_pin $buffer_input $gated
}

# DEAD REPEATERS
# Repeaters of the reset trees whose loads all moved away go, with their nets.
set swept 0
set found 1
while {$found} {
  set found 0
  foreach cell [$block getInsts] {
    if {![is_repeater $cell] || [string match spare* [$cell getName]] || [$cell isDoNotTouch]} continue
    set out [output_net $cell]
    if {$out eq "NULL"} continue
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$out getBTerms]]} continue
    foreach iterm [$cell getITerms] { touch [$iterm getNet] }
    set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $out]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    incr swept
    set found 1
  }
}
puts "eco reset: $swept repeaters without loads removed"
puts "eco reset: [llength $::new_cells] cells added, [llength $::touched_nets] nets changed"

# PLACEMENT
# Each new cell starts at the cell it was made beside, and only the new cells move.
foreach cell [$block getInsts] {
  if {[lsearch -exact $::new_cells $cell] < 0 && [$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] eq "LOCKED" && ![[$cell getMaster] isBlock]} {
    $cell setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING
# The changed nets lose their wires and are routed again. The router runs again while it leaves a
# violation, up to three times.
foreach net $::touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
  if {[file size $::env(ECO_DRC_REPORT)] == 0} break
  puts "eco reset: detailed route call $call left violations, routing again"
}
write_db $::env(STAGE_DB)
