source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]

# TRUNK CELLS
# The trunk and the H-tree are SLVT and placed here. The tree builder only adds the local trees below them.
set trunk_cell BUFx12f_ASAP7_75t_SL
set local_cell BUFx12f_ASAP7_75t_L
# The trunk and the H-tree run 27 um up the strip, where M6 is little used. Along the strip's south side,
# among the gather buses, their spans were detoured onto M4 and the west half came 22 ps late.
set trunk_y [expr {$strip_y0 + 100 * $row_height}]

# Repeaters stand two rows below the nodes. At one pitch a branch's midpoint falls on a lower node's place.
set repeater_y [expr {$trunk_y - 2 * $row_height}]

# Trunk cells stand at most one partition pitch (151 um) apart. At two pitches each span's wire delay
# took 77 to 115 ps at the slow corner, and the partition pins came 572 ps late.
set trunk_step [expr {$part_pitch + round(1.0 * $dbu)}]

# Places a trunk cell centred on x in the row at y, fixed.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr {($x - [[$inst getMaster] getWidth] / 2) / $site * $site}] $y
  $inst setPlacementStatus FIRM
}

# Inserts a buffer at x that drives the pins and returns the name of its input pin.
proc drive {pins x y cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  place_at [$block findInst [get_name $buffer]] $x $y
  return "[get_name $buffer]/A"
}

# Repeats the wire from the pin at x back towards from, one buffer every step at most, and returns the pin
# that from must drive.
proc reach {pin x from y step cell name} {
  set segments [expr {(abs($x - $from) + $step - 1) / $step}]
  for {set index 1} {$index < $segments} {incr index} {
    set pin [drive [get_pins $pin] [expr {$x + ($from - $x) * $index / $segments}] $y $cell ${name}_$index]
  }
  return $pin
}

# CLOCK ROOT
# The core clock reaches the partitions from the OR gate of its test clock mux. That gate and the AND gate
# of each branch take their SLVT twins and stand in a row beside the core_clk port in the south margin,
# behind a buffer at the port.
set parts [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfea_part"} continue
  $inst getName
}]]
set root_net [[[$block findInst [lindex $parts 0]] findITerm core_clk] getNet]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
set mux_cells [list $mux]
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      lappend mux_cells [$driver getInst]
    }
  }
}
# The mux's two AND gates and its OR gate become one SLVT AO22, which takes one stage out of the clock
# path. It has the same function and no consensus term either.
set branches {}
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  lappend branches [[[$iterm getNet] getFirstOutput] getInst]
}
set mux_out [lmap iterm [$mux getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
set ao22 [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL] [$mux getName]_ao22]
foreach branch $branches side {A B} {
  set index 1
  foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$ao22 findITerm $side$index] connect [$iterm getNet]
    incr index
  }
}
[$ao22 findITerm Y] connect $mux_out
set branch_nets [lmap branch $branches { [lindex [lmap iterm [$branch getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet }]
foreach cell [concat $branches [list $mux]] {
  odb::dbInst_destroy $cell
}
foreach net $branch_nets {
  odb::dbNet_destroy $net
}
set mux_cells [list $ao22]
set port [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set mux_x [expr {max(([$port xMin] + [$port xMax]) / 2, $core_x0 + round(6.0 * $dbu))}]
foreach cell $mux_cells index [lsearch -all $mux_cells *] {
  place_at $cell [expr {$mux_x - $index * round(1.5 * $dbu)}] $core_y0
}
set core_input [get_name [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net core_clk \
  -buffer_name clk_port_core -net_name clk_port_core]]
place_at [$block findInst $core_input] [expr {$mux_x - [llength $mux_cells] * round(1.5 * $dbu)}] $core_y0

# APB AND TAP CLOCKS
# pclk gets a buffer at its port. The outputs of the APB and TAP clock muxes are the nets that leave
# their modules, and the tree builder works below them.
set port [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net pclk -buffer_name clk_port_apb -net_name clk_port_apb \
  -location [list [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}] [expr {$core_y1 / double($dbu) - 2.0}]]
set domain_nets {}
foreach inst [$block getInsts] {
  if {![regexp {\.u_(apb|tap)_clock_mux/} [$inst getName] prefix]} continue
  if {[string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[string first $prefix [[$sink getInst] getName]] < 0} {
        lappend domain_nets [[$iterm getNet] getName]
        break
      }
    }
  }
}
set domain_nets [lsort -unique $domain_nets]
if {[llength $domain_nets] != 2} {
  utl::error FLW 6 "expected the outputs of the APB and TAP clock muxes, found: $domain_nets"
}

# LEAVES
# The lowest level of the H-tree drives each partition's clock pin straight, and a local root beside it
# that drives the top's registers nearest to that partition.
set leaf_x {}
foreach name $parts {
  set pin [[[$block findInst $name] findITerm core_clk] getBBox]
  lappend leaf_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
}
# The test inputs of the APB and TAP clock muxes take a buffer of their own beside the local root, behind
# its delay chain, since the muxes and the trees behind them stand in for the local tree. Hung on the leaf
# itself, their wires made that leaf 35 ps later than the others, and their registers about 100 ps earlier
# than the core's in shift mode.
set loads [lrepeat [llength $parts] {}]
set mux_loads [lrepeat [llength $parts] {}]
foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] getName] eq "dfea_part"} continue
  set x [lindex [$inst getLocation] 0]
  set nearest 0
  foreach candidate $leaf_x index [lsearch -all $leaf_x *] {
    if {abs($candidate - $x) < abs([lindex $leaf_x $nearest] - $x)} {
      set nearest $index
    }
  }
  if {[regexp {\.u_(apb|tap)_clock_mux/} [$inst getName]]} {
    lset mux_loads $nearest [concat [lindex $mux_loads $nearest] [list [get_full_name $pin]]]
  } else {
    lset loads $nearest [concat [lindex $loads $nearest] [list $pin]]
  }
}
# Each local root follows a short chain of LVT buffers, so that the top's registers are clocked later
# than the partition pin by about the partition's own register latency (130 ps at SS). Without the chain
# they came about 40 ps at FF earlier, and every PHY input then needed that much more hold delay. The
# local trees balance the clock gates' registers against the free ones, so the roots differ by up to
# 120 ps, and after_cts.tcl trims each chain of four to the latest root.
set delay_cell BUFx4_ASAP7_75t_L
set delay_stages 4
set local_y [expr {$strip_y0 + 6 * $row_height}]
set level {}
foreach x $leaf_x name $parts pins $loads muxes $mux_loads index [lsearch -all $leaf_x *] {
  set driven [list $name/core_clk]
  set heads {}
  if {[llength $pins]} {
    lappend heads [drive $pins $x $local_y $local_cell clk_local_$index]
  }
  if {[llength $muxes]} {
    lappend heads [drive [get_pins $muxes] [expr {$x + round(1.08 * $dbu)}] $local_y $delay_cell clk_test_$index]
  }
  if {[llength $heads]} {
    for {set stage 1} {$stage <= $delay_stages} {incr stage} {
      set heads [drive [get_pins $heads] [expr {$x - $stage * round(1.08 * $dbu)}] $local_y $delay_cell clk_delay_${index}_$stage]
    }
    lappend driven $heads
  }
  lappend level [list $x $driven]
}

# H-TREE
# Each node drives the pair below it from the midpoint between them, through repeaters on the longer
# branches, so that every leaf sits at the same wire length and stage count from the root. A node is two
# buffers side by side, one for each branch. A single buffer driving both branches was the slowest stage
# of the tree, at 46 to 68 ps against about 37 for a repeater.
set half_offset [expr {round(1.5 * $dbu)}]
set depth 0
while {[llength $level] > 1} {
  incr depth
  set above {}
  set index 0
  foreach {left right} $level {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
    set inputs {}
    foreach child [list $left $right] side {w e} sign {-1 1} {
      set half [expr {$x + $sign * $half_offset}]
      set pins [reach [lindex $child 1] [lindex $child 0] $half $repeater_y $trunk_step $trunk_cell clk_h${depth}_${index}$side]
      lappend inputs [drive [get_pins $pins] $half $trunk_y $trunk_cell clk_h${depth}_${index}$side]
    }
    lappend above [list $x $inputs]
    incr index
  }
  set level $above
}

# TRUNK
# From the mux up the west margin and east along the strip to the root of the H-tree. The first buffer
# stands beside the mux, and the climb up the margin counts into the first span.
lassign [lindex $level 0] root_x root_pin
set climb [expr {$trunk_y - $core_y0}]
set head [reach $root_pin $root_x [expr {$mux_x - $climb}] $repeater_y $trunk_step $trunk_cell clk_trunk]
drive [get_pins $head] [expr {$mux_x + round(1.5 * $dbu)}] $core_y0 $trunk_cell clk_trunk_0

# WIRES
# The trunk and the H-tree run wide with double spacing. As clock nets they keep to M5 to M7, so their
# long spans take M6, and M4 is in the rule for the short detours where M6 is full. Sign-off's extraction
# takes each layer's resistance per micron whatever the width, so the spacing, which keeps the coupling
# low, is what counts there. Without the width the tree came no faster and global routing overflowed.
create_ndr -name clk_trunk -width {M4 0.12 M6 0.16 M7 0.16} -spacing *2
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|h[0-9])} [$net getName]] || [$net getName] eq [$root_net getName]} {
    assign_ndr -ndr clk_trunk -net [$net getName]
    $net setSigType CLOCK
  }
}

# LOCAL TREES
# The tree builder works below the local roots, behind the APB and TAP clock muxes and on tck alone.
set clock_nets [lmap net [$block getNets] {
  if {![regexp {^clk_local_[0-9]+$} [$net getName]]} continue
  $net getName
}]
lappend clock_nets {*}$domain_nets
lappend clock_nets [[[$block findBTerm tck] getNet] getName]

# GATED TREES
# The trees below the clock gates are built first. The local trees then see each gate's clock pin with
# the latency behind it and tap the gate that much earlier, so that its registers come with the free ones.
# Built with the local trees, the gated registers came about 130 ps after the free ones, and the crossbar's
# first stages then needed hold delay on a thousand partition outputs.
set gated_nets [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  [[$inst findITerm GCLK] getNet] getName
}]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CTS_BUF_LIST)
set ::env(CTS_ARGS) [list -clk_nets [lsort -unique $clock_nets] -buf_list $::env(CTS_BUF_LIST)]
