set level $::env(IDLE_LEVEL)
set summary [open $::env(IDLE_SUMMARY) w]

proc note {line} {
  puts $line
  puts $::summary $line
}

proc stop {line} {
  note "FAIL $line"
  close $::summary
  exit 1
}

proc required {variable} {
  set path [string trim $::env($variable)]
  if {$path eq "" || ![file readable $path]} {
    stop "$variable: no file '$path'"
  }
  return $path
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

note "run $level TT"

# LIBRARIES AND NETLISTS
foreach library $::env(IDLE_LIBS) {
  if {![file readable $library]} {
    stop "IDLE_LIBS: no file '$library'"
  }
  read_liberty $library
}
read_verilog [required IDLE_PART_NETLIST]
if {$level eq "dfea_top"} {
  read_verilog [required IDLE_TOP_NETLIST]
}
link_design $level

set partitions {}
if {$level eq "dfea_top"} {
  set partitions [lsort -dictionary [lmap part [get_cells -quiet -filter "ref_name == dfea_part" *] { get_full_name $part }]]
  if {[llength $partitions] != 8} {
    stop "netlist: [llength $partitions] placements of dfea_part, not 8"
  }
}

# PORTS AND PARASITICS
# The port drivers and loads are those of sign-off's power step, in ns and pF.
# No clock is defined: a clock would give every pin of its network the
# clock's own rate, behind a clock gate too, so the clock nets take their
# toggles from the simulation like every other net.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc [required IDLE_PORTS_SDC]
read_spef [required IDLE_SPEF]
foreach part $partitions {
  read_spef -path $part [required IDLE_PART_SPEF]
}

# A driver without parasitics is counted apart where its net has no load
# (tie cells and spare cells' outputs).
with_output_to_variable parasitics { report_parasitic_annotation -report_unannotated }
set lines [split $parasitics \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set last [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $last < $first} {
  stop "parasitics: unreadable annotation report"
}
set unloaded 0
set loaded {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  set name [string trim $line]
  if {$name eq ""} continue
  set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : {}}]
  if {[llength $object] && (![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
      ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]))} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
regexp {^Found (\d+)} [lindex $lines $last] -> partial
note "note parasitics: [expr {$unloaded + [llength $loaded]}] drivers without, [llength $loaded] of them loaded,\
  $partial drivers partially annotated"
if {[llength $loaded]} {
  note "FAIL parasitics: [llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
}
if {$partial} {
  note "FAIL parasitics: $partial drivers partially annotated"
}

# ACTIVITY
# One line for each net of the simulation's dump: toggles, time high and time
# unknown in the recorded window. Every pin of a net takes the net's
# activity, and time unknown counts as low.
set handle [open [required IDLE_ACTIVITY]]
if {[gets $handle header] < 0 || ![regexp {^window_ns\t([\d.]+)\t([\d.]+)$} $header -> from to] || $to <= $from} {
  stop "activity: no window in $::env(IDLE_ACTIVITY)"
}
set window [expr {$to - $from}]
note [format "window %.3f ns, %d core cycles" $window [expr {round($window / $::env(IDLE_PERIOD_NS))}]]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name toggles high unknown
  set activity($name) [list $toggles [format %.6f [expr {$high / $window}]]]
  if {$unknown > $window - 0.001} {
    set unknown_net($name) 1
  }
}
close $handle

set pins 0
set annotated 0
set unconnected 0
set missing {}
set toggling {}
set groups [dict create]
set leaves [sta::network_leaf_instances]
foreach inst $leaves {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set direction [get_property $pin direction]
    if {$direction eq "internal"} continue
    incr pins
    set net [$pin net]
    if {$net eq "NULL"} {
      incr unconnected
      continue
    }
    set name [clean [get_full_name $net]]
    if {![info exists activity($name)]} {
      lappend missing [get_full_name $pin]
      continue
    }
    dict lappend groups $activity($name) $pin
    incr annotated
    if {$direction eq "output" && [lindex $activity($name) 0] > 0} {
      lappend toggling [list [get_full_name $inst] $name]
    }
  }
}
dict for {key members} $groups {
  lassign $key toggles duty
  set_power_activity -pins $members -density [expr {$toggles / $window}] -duty $duty
}
foreach port [get_ports -quiet -filter "direction == input" *] {
  set name [clean [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) toggles duty
    set_power_activity -input_ports $port -density [expr {$toggles / $window}] -duty $duty
  }
}
note "pins $pins annotated $annotated unconnected $unconnected unannotated [llength $missing]"

# REGISTERS WITHOUT A VALUE
# The registers without reset stay unknown when idle. An idle register holds
# what its D gives it, and the library's clock pin energy depends on whether
# D agrees with the stored value, so such a register is taken to hold D where
# D is known and 0 where it is not, with its own pins set to agree. Time
# unknown counted as low would make D and QN disagree.
set registers [all_registers -cells]
set held 0
foreach inst $registers {
  if {[string match fakeram* [get_property $inst ref_name]]} continue
  set outputs {}
  set data {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {$port in {Q QN}} {
      lappend outputs $pin $port
    } elseif {$port eq "D"} {
      set data $pin
    }
  }
  set unknown [llength $outputs]
  foreach {pin port} $outputs {
    if {[$pin net] eq "NULL" || ![info exists unknown_net([clean [get_full_name [$pin net]]])]} {
      set unknown 0
    }
  }
  if {!$unknown} continue
  set value 0
  if {$data ne "" && [$data net] ne "NULL"} {
    set data_net [clean [get_full_name [$data net]]]
    if {[info exists unknown_net($data_net)]} {
      set_power_activity -pins $data -density 0 -duty 0
    } elseif {[info exists activity($data_net)]} {
      set value [expr {round([lindex $activity($data_net) 1])}]
    }
  }
  foreach {pin port} $outputs {
    set_power_activity -pins $pin -density 0 -duty [expr {$port eq "Q" ? $value : 1 - $value}]
  }
  incr held
}
note "note $held registers unknown over the window, taken to hold their D"
if {[llength $missing]} {
  note "note pins without activity, first: [lrange $missing 0 4]"
}
with_output_to_variable origins { report_activity_annotation }
note "note power engine's count of pins and ports by the source of their activity:\
  [join [lmap line [split [string trim $origins] \n] { regsub -all {\s+} [string trim $line] { } }] {, }]"

# CLOCK NETWORK
# The nets from the clock ports through buffers, inverters and any other
# logic to the clock pins of registers and banks. A clock gate's output
# leads on, and whatever it clocks counts as gated.
foreach inst $registers {
  set is_register([get_full_name $inst]) 1
}
foreach pin [all_registers -clock_pins] {
  set is_clock_pin([get_full_name $pin]) 1
}
set queue {}
foreach port {core_clk pclk tck} {
  set net [get_nets -quiet $port]
  if {[llength [get_ports -quiet $port]] && [llength $net]} {
    lappend queue [list $net 0]
  }
}
set clock_nets {}
set data_loads {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gated
  set net_name [get_full_name $net]
  if {[info exists seen($net_name)]} continue
  set seen($net_name) 1
  lappend clock_nets [list [clean $net_name] $gated]
  foreach pin [sta::net_load_pins $net] {
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    if {[get_property $inst is_clock_gate]} {
      set kind($inst_name) gates
      set gated_here 1
    } elseif {[info exists is_register($inst_name)]} {
      if {[info exists is_clock_pin([get_full_name $pin])]} {
        set clocked($inst_name) $gated
      } else {
        lappend data_loads [get_full_name $pin]
      }
      continue
    } else {
      set kind($inst_name) [expr {[get_property $inst is_buffer] || [get_property $inst is_inverter] ? "tree" : "logic"}]
      set gated_here $gated
    }
    foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set out_net [$out net]
      if {$out_net ne "NULL"} {
        lappend queue [list $out_net $gated_here]
      }
    }
  }
}

set clock_table [open $::env(IDLE_CLOCKS) w]
puts $clock_table "net\tgated\ttoggles\tduty"
set clock_annotated 0
set clock_toggling 0
set gated_nets 0
set gated_toggling {}
foreach item $clock_nets {
  lassign $item name gated
  incr gated_nets $gated
  if {[info exists activity($name)]} {
    lassign $activity($name) toggles duty
    incr clock_annotated
    if {$toggles > 0} {
      incr clock_toggling
      if {$gated} {
        lappend gated_toggling $name
      }
    }
  } else {
    lassign {- -} toggles duty
  }
  puts $clock_table "$name\t$gated\t$toggles\t$duty"
}
close $clock_table
note "clock nets [llength $clock_nets] annotated $clock_annotated toggling $clock_toggling"
note "gated clock nets $gated_nets toggling [llength $gated_toggling]"
if {[llength $gated_toggling]} {
  note "note gated clock nets that toggle, first: [lrange $gated_toggling 0 4]"
}
if {[llength $data_loads]} {
  note "note clock nets reach [llength $data_loads] register data pins, first: [lrange $data_loads 0 4]"
}
set logic_cells [llength [lsearch -all -exact [lmap {name value} [array get kind] { set value }] logic]]
if {$logic_cells} {
  note "note $logic_cells cells other than buffers, inverters and clock gates on the clock nets, counted in the clock tree"
}

# Idle means that nothing but the clock network switches.
set data_outputs [lmap item $toggling { expr {[info exists kind([lindex $item 0])] ? [continue] : [lindex $item 1]} }]
note "note [llength $data_outputs] toggling nets outside the clock network[expr {[llength $data_outputs] ? ", first: [lrange $data_outputs 0 4]" : ""}]"

set register_count 0
set register_gated 0
set bank_count 0
set bank_gated 0
set unclocked 0
foreach inst $registers {
  set name [get_full_name $inst]
  if {[get_property $inst is_clock_gate]} continue
  set is_bank [string match fakeram* [get_property $inst ref_name]]
  if {$is_bank} {
    incr bank_count
  } else {
    incr register_count
  }
  if {![info exists clocked($name)]} {
    incr unclocked
  } elseif {$clocked($name)} {
    if {$is_bank} {
      incr bank_gated
    } else {
      incr register_gated
    }
  }
}
note "registers $register_count gated $register_gated banks $bank_count gated $bank_gated"
if {$unclocked} {
  note "note $unclocked registers without a clock from a clock port (spare cells)"
}

# POWER
# Each leaf instance at the activity above, in one group by what it is: the
# banks, registers, the clock tree, clock gates and the rest. The top's
# groups are kept for its own cells and for each partition.
set table [open $::env(IDLE_TABLE) w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst $leaves {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    set category banks
  } elseif {[get_property $inst is_clock_gate]} {
    set category gates
  } elseif {[info exists is_register($name)]} {
    set category registers
  } elseif {[info exists kind($name)]} {
    set category clock_tree
  } else {
    set category rest
  }
  set scope all
  if {[llength $partitions]} {
    set first [lindex [split $name /] 0]
    set scope [expr {$first in $partitions ? $first : "top"}]
  }
  set watts [sta::instance_power $inst $scene]
  puts $table [join [list [clean $name] $cell $category {*}$watts] \t]
  foreach group [lsort -unique [list all $scope]] {
    if {![info exists power($group,$category)]} {
      set power($group,$category) {0 0 0 0 0}
    }
    lassign $power($group,$category) internal switching leakage total count
    lassign $watts cell_internal cell_switching cell_leakage cell_total
    set power($group,$category) [list [expr {$internal + $cell_internal}] [expr {$switching + $cell_switching}] \
      [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}] [incr count]]
  }
}
close $table

foreach group [concat all [expr {[llength $partitions] ? [concat top $partitions] : {}}]] {
  foreach category {banks registers clock_tree gates rest} {
    if {![info exists power($group,$category)]} {
      set power($group,$category) {0 0 0 0 0}
    }
    note [format "group %s %s %.9e %.9e %.9e %.9e %d" $group $category {*}$power($group,$category)]
  }
}

# The power engine's own total, which the groups must add up to.
with_output_to_variable report { report_power -digits 6 }
puts $report
set engine ""
foreach line [split $report \n] {
  regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> engine
}
if {![string is double -strict $engine]} {
  stop "power: no total in the power report"
}
note "engine $engine"
note "end"
close $summary
