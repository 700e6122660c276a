read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"}
}

# OUTLINE AND UTILIZATION
# Cells, taps and banks over the core, against the flow's target.
set used 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend banks $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - 53.0) <= 1.0}] \
  "[format %.2f $utilization]% of the core, target 53% within a point"
verdict utilization_setting [expr {$::env(CORE_UTILIZATION) == 53}] "CORE_UTILIZATION is $::env(CORE_UTILIZATION)"
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.5) <= 0.01}] "[um [$die dx]] x [um [$die dy]] um, width to height [format %.3f $ratio]"

# BANKS
# One bank per nibble column, pins facing west, inside the core, with no row
# or cell in its halo and a band of rows above.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set column [expr {[$core dx] / 5.0}]
verdict bank_count [expr {[llength $banks] == 5}] "[llength $banks] banks"

set keep_outs {}
foreach inst $banks {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {u_bank_(\d+)} $name -> nibble
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  verdict "bank_column $name" [expr {$center > $nibble * $column && $center < ($nibble + 1) * $column}] \
    "centre at x = [um $center] um, column $nibble"
  verdict "bank_orientation $name" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], pin edge west"
  verdict "bank_status $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict "bank_inside $name" $inside "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
  verdict "bank_band $name" [expr {[$core yMax] - [$box yMax] - $halo_y >= 8 * $dbu}] \
    "[um [expr {[$core yMax] - [$box yMax] - $halo_y}]] um of rows above the halo"
  lappend keep_outs [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach a $banks {
  foreach b $banks {
    if {[$a getId] < [$b getId]} {
      set overlap [expr {[[$a getBBox] xMax] > [[$b getBBox] xMin] && [[$b getBBox] xMax] > [[$a getBBox] xMin] && \
        [[$a getBBox] yMax] > [[$b getBBox] yMin] && [[$b getBBox] yMax] > [[$a getBBox] yMin]}]
      if {$overlap} {
        verdict bank_overlap 0 "[$a getName] overlaps [$b getName]"
      }
    }
  }
}

# Global placement still lets cells overlap, so the cells are held to the
# keep-outs once this session has legalized them. The layout file stays as
# it is.
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "row [$row getName] in the halo of $name"
    }
  }
}
foreach keep_out $keep_outs {
  lassign $keep_out name x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend intruders "no placement blockage over the halo of $name"
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "[$inst getName] in the halo of $name"
    }
  }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] rows, blockages or legalized cells amiss in bank halos [lrange $intruders 0 4]"

# PINS
# PHY ports on the south edge in lane order, every other port on the north
# edge, the clock and reset in the middle of it.
proc expected_south {} {
  set order {}
  for {set bit 0} {$bit < 20} {incr bit} {
    if {$bit % 4 == 0} {
      lappend order "phy_valid\[[expr {$bit / 4}]\]"
    }
    for {set ui 0} {$ui < 8} {incr ui} {
      lappend order "phy_dec\[[expr {8 * $bit + $ui}]\]"
    }
    for {set ui 0} {$ui < 8} {incr ui} {
      lappend order "phy_err\[[expr {8 * $bit + $ui}]\]"
    }
    for {set index 0} {$index < 36} {incr index} {
      lappend order "phy_code\[[expr {36 * $bit + $index}]\]"
    }
  }
  return $order
}

set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set wrong_side {}
set south {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side other
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set wanted [expr {[string match phy_* $name] ? "south" : "north"}]
  if {$side ne $wanted} {
    lappend wrong_side "$name on the $side edge, expected $wanted"
  }
  if {$side eq "south"} {
    lappend south [list $name [$box xMin]]
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
        lappend high_pins $name
      }
    }
  }
  if {$name in {core_clk core_rst_n}} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    verdict "pin_middle $name" [expr {$side eq "north" && $offset <= 2 * $dbu}] \
      "$side edge, [um $offset] um from the middle"
  }
}
verdict pins [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] ports on the wrong edge [join [lrange $wrong_side 0 4] {, }]"
set order [lmap entry [lsort -integer -index 1 $south] { lindex $entry 0 }]
set expected [expected_south]
set first_difference -1
for {set i 0} {$i < [llength $expected]} {incr i} {
  if {[lindex $order $i] ne [lindex $expected $i]} {
    set first_difference $i
    break
  }
}
verdict lane_order [expr {$first_difference < 0 && [llength $order] == [llength $expected]}] \
  [expr {$first_difference < 0 ? "[llength $order] south pins in lane order" : \
    "position $first_difference holds [lindex $order $first_difference], expected [lindex $expected $first_difference]"}]

# SCAN CHAINS
# Each chain is followed from its input port through buffers to the scan
# input of the next flop, until it reaches its output port.
proc pass_through {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

# Whether a net is scan_en or reaches it back through buffers and an even
# number of inverters.
proc scan_enable_reaches {net scan_enable_net} {
  set inversions 0
  while {$net ne "NULL"} {
    if {$net eq $scan_enable_net} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# The next scan input or scan output port that the net reaches.
proc next_in_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          return [list flop $inst]
        }
        if {[pass_through $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set last ""
  set end ""
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set step [next_in_chain [$port getNet]]
    while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
      set last [lindex $step 1]
      incr length
      set step [next_in_chain [[$last findITerm QN] getNet]]
    }
    set end [lindex $step 1]
  }
  lappend lengths $length
  incr chained $length
  verdict "chain $chain" [expr {$end eq "scan_out\[$chain\]"}] "$length flops, ends at [expr {$end eq {} ? {nothing} : $end}]"
  if {$last ne ""} {
    verdict "chain_end $chain" [expr {![regexp -nocase {sync} [$last getName]]}] "last flop [$last getName]"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict chain_balance [expr {$spread <= 1}] "lengths $lengths"
verdict chain_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

# SCAN FLOPS AND CLOCK GATES
# A spare flop has its clock pin on a tie cell's net, so it is neither a
# clock sink nor a scan flop.
proc is_spare_flop {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }
  return 0
}

# The clock gates hold a latch but no state of the design. Each must take
# scan_en as its test enable, so that it passes the clock in shift.
set plain_flops {}
set spare_flops 0
set gates 0
set gates_off_scan {}
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {![scan_enable_reaches [[$inst findITerm SE] getNet] $scan_enable_net]} {
      lappend gates_off_scan [$inst getName]
    }
    continue
  }
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![is_scan_flop $inst]} {
    if {[is_spare_flop $inst]} {
      incr spare_flops
    } else {
      lappend plain_flops [$inst getName]
    }
  }
}
verdict scan_flops [expr {[llength $plain_flops] == 0}] \
  "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4], $spare_flops spare flops off the chains"
verdict gate_test_enable [expr {[llength $gates_off_scan] == 0}] \
  "[expr {$gates - [llength $gates_off_scan]}] of $gates clock gates with scan_en as test enable [lrange $gates_off_scan 0 4]"

# ROUTING LAYERS
# Signals and the grid stay on M1 to M6.
verdict routing_setting [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $::env(MAX_ROUTING_LAYER)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_layer} {
        incr high_wires
      }
    }
  }
}
verdict grid_layers [expr {$high_wires == 0}] "$high_wires grid shapes above $::env(MAX_ROUTING_LAYER)"

# SUPPLIES
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] supply pins unconnected [lrange $open_supplies 0 4]"
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict "supply_pins $net" [expr {$layers eq "M6"}] "pins on [expr {[llength $layers] ? $layers : {no layer}}]"
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  verdict "grid $net" $connected [expr {$connected ? "every legalized cell and bank reaches the straps" : $message}]
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
