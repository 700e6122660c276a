set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report [open $::env(FLAT_REPORT) w]
set failures {}

proc note {line} {
  puts $line
  puts $::report $line
}

proc fail {line} {
  note "FAIL $line"
  lappend ::failures $line
}

proc required {variable} {
  set path [string trim $::env($variable)]
  if {$path eq "" || ![file readable $path]} {
    note "FAIL $variable: no file '$path'"
    puts "flat timing: FAIL"
    exit 1
  }
  return $path
}

note "flat timing, corner $corner, mode $mode"

# NETLISTS
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
set part_netlist [required FLAT_PART_NETLIST]
set top_netlist [required FLAT_TOP_NETLIST]
read_verilog $part_netlist
read_verilog $top_netlist
link_design dfea_top
note "netlists: $top_netlist, $part_netlist"

set partitions [get_cells -quiet -filter "ref_name == dfea_part" *]
set partition_names [lsort -dictionary [lmap part $partitions { get_full_name $part }]]
note "partitions: [llength $partition_names] ([join $partition_names {, }])"
if {[llength $partition_names] != 8} {
  fail "partitions: [llength $partition_names] placements of dfea_part, not 8"
}

# CONSTRAINTS
# The tree is built, so the port budgets count from the mean arrival. The
# SDC comes before the parasitics, since a load set after read_spef is timed
# wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc [required FLAT_SDC]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc [required FLAT_EXTRA_SDC]
  note "extra constraints: $::env(FLAT_EXTRA_SDC)"
}
set_propagated_clock [all_clocks]
note "constraints: $::env(FLAT_SDC), clocks [join [lsort [lmap clock [all_clocks] { get_name $clock }]] {, }]"

# PARASITICS
# Each partition's SPEF is read under its instance path. A level without one
# is still timed, so that the report is complete, but the run fails.
set top_spef [string trim $::env(FLAT_TOP_SPEF)]
set part_spef [string trim $::env(FLAT_PART_SPEF)]
set spef_count 0
if {$top_spef eq "" || ![file readable $top_spef]} {
  fail "parasitics: no SPEF of the top ('$top_spef')"
} else {
  incr spef_count
  read_spef $top_spef
  note "parasitics of the top: $top_spef"
}
if {$part_spef eq "" || ![file readable $part_spef]} {
  fail "parasitics: no SPEF of the partition ('$part_spef')"
} else {
  foreach part $partition_names {
    read_spef -path $part $part_spef
  }
  incr spef_count
  note "parasitics of each partition: $part_spef"
}
# A driver whose net has no load, or that has no net at all (an unread input port, an adder's unused
# carry output), has no parasitics in either SPEF and times nothing, so it is counted apart.
if {$spef_count == 2} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set lines [split $annotation \n]
  set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
  set last [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
  if {$first < 0 || $last < $first || ![regexp {^Found (\d+)} [lindex $lines $first] -> unannotated]} {
    fail "parasitics: unreadable annotation report"
  } else {
    set names [lmap line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
      expr {[string trim $line] eq "" ? [continue] : [string trim $line]}
    }]
    set unloaded 0
    set loaded {}
    foreach name $names {
      set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
      set net [expr {[llength $object] ? [get_nets -of_objects $object] : {}}]
      if {![llength $object]} {
        lappend loaded $name
      } elseif {![llength $net] || (![llength [get_pins -of_objects $net -filter "direction == input"]] &&
          ![llength [get_ports -of_objects $net -filter "direction == output"]])} {
        incr unloaded
      } else {
        lappend loaded $name
      }
    }
    if {[llength $names] != $unannotated} {
      fail "parasitics: $unannotated drivers without parasitics, but [llength $names] named"
    } elseif {[llength $loaded]} {
      fail "parasitics: [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    } else {
      note "parasitics: every loaded driver annotated, $unloaded drivers without loads"
    }
  }
}

# PORT REFERENCES
# The SDC's at_mean_arrival takes the mean over every register of the flat
# design, the partitions' included. The top's sign-off sees each partition as
# a Liberty view, so its ports count from the mean over the top's own
# registers. Every port delay is issued again here against the top's register
# nearest that mean, once the parasitics are in. Registers on the falling edge
# (six in the TAP) are left out, because their arrival holds half a period.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  set total 0.0
  set early 0.0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[lsearch -exact $partition_names [lindex [split [get_full_name $pin] /] 0]] >= 0} continue
    if {$name ni [lmap arriving [get_property $pin clocks] { get_name $arriving }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    lappend pins $pin
    set total [expr {$total + $arrival}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  if {![llength $pins]} {
    continue
  }

  set mean [expr {$total / [llength $pins]}]
  set nearest {}
  set distance 1e30
  foreach pin $pins {
    set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    if {$offset < $distance} {
      set distance $offset
      set nearest $pin
    }
  }
  set reference($name) [get_full_name $nearest]
  note [format "reference %s: %s at %.1f / %.1f ps, mean of %d top registers %.1f / %.1f ps (late / early)" \
    $name $reference($name) [get_property $nearest arrival_max_rise] [get_property $nearest arrival_min_rise] \
    [llength $pins] $mean [expr {$early / [llength $pins]}]]
}

set read_delays {}
set issued_delays {}
set delay_pattern {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\] }
write_sdc -no_timestamp -digits 6 $::env(FLAT_REPORT).sdc
set handle [open $::env(FLAT_REPORT).sdc]
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  lappend read_delays $line
  if {![regexp $delay_pattern $line -> direction clock pin]} {
    lappend issued_delays $line
  } elseif {![info exists reference($clock)]} {
    lappend unreferenced($clock) $line
    lappend issued_delays $line
  } else {
    lappend issued_delays [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$reference($clock)\}\]"] $line]
  }
}
close $handle
foreach clock [lsort [array names unreferenced]] {
  fail "reference: no register of the top on $clock for [llength $unreferenced($clock)] port delays"
}

# Every delay read is removed first, because a delay set against another
# reference pin is kept beside the old one, not in its place.
foreach line $read_delays {
  regsub {^set_(input|output)_delay \S+ } $line {unset_\1_delay } command
  regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $command {} command
  regsub -all { -(add_delay|source_latency_included|network_latency_included)} $command {} command
  eval $command
}
foreach line $issued_delays {
  eval $line
}

# The delays as timed must be the delays as read, with the new reference pins.
write_sdc -no_timestamp -digits 6 $::env(FLAT_REPORT).sdc
set handle [open $::env(FLAT_REPORT).sdc]
set timed_delays [lsearch -all -inline -regexp [split [read $handle] \n] {^set_(input|output)_delay }]
close $handle
foreach line $timed_delays {
  set timed($line) 1
}
set missing [llength [lmap line $issued_delays { expr {[info exists timed($line)] ? [continue] : $line} }]]
if {[llength $timed_delays] != [llength $issued_delays] || $missing} {
  fail "reference: [llength $timed_delays] port delays timed, [llength $issued_delays] issued, $missing of them missing"
} else {
  note "port delays: [llength $issued_delays] issued against the top's references, constraints as timed in $::env(FLAT_REPORT).sdc"
}

# SLACK
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  if {abs($slack) > 1e20} {
    fail "$check: no constrained path"
    continue
  }
  set total [total_negative_slack -$side]
  note [format "%-6s worst slack %9.1f ps, total negative slack %12.1f ps" $check $slack $total]
  if {$slack < 0} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    fail [format "%s: worst slack %.1f ps from %s to %s" $check $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
  source [file join [file dirname [info script]] endpoint_list.tcl]
  write_endpoints $::env(FLAT_ENDPOINTS)
}
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).paths
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT).paths

# RESET PORTS
# The bounds from the reset ports through their synchronizers' clear to the ports that the reset gates, for
# the run records. Outside shift mode each must be timed.
foreach {from to} {core_rst_n {mc_req_ready mc_rsp_valid mc_win_open} presetn apb_pready} {
  set path [lindex [find_timing_paths -path_delay max -from [get_ports $from] -to [get_ports $to] -group_path_count 1 \
    -sort_by_slack] 0]
  if {$path eq "" || abs([get_property $path slack]) > 1e20} {
    if {$mode eq "shift"} {
      note "reset bound $from: no timed path to $to in shift mode, where test_mode opens the gates"
    } else {
      fail "reset bound $from: no timed path to $to"
    }
    continue
  }
  note [format "reset bound %s to %s: %.1f ps of %.1f ps, slack %.1f ps" $from [get_full_name [get_property $path endpoint]] \
    [expr {[$path data_arrival_time] * 1e12}] [expr {[$path data_required_time] * 1e12}] [get_property $path slack]]
}

# PARTITION BOUNDARY
# The worst path of each side whose start and end lie in different
# hierarchies, for the run records. A path that leaves a partition and comes
# back into the same one does not count, so the search goes past the first.
set boundary_pins [get_pins -quiet [lmap part $partition_names { string cat $part /* }]]
close [open $::env(FLAT_REPORT).boundary w]
foreach {check side} {setup max hold min} {
  set crossing {}
  if {[llength $boundary_pins]} {
    foreach path [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 100 \
        -endpoint_path_count 5 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {[lsearch -inline -exact $partition_names [lindex [split $start /] 0]] ne
          [lsearch -inline -exact $partition_names [lindex [split $end /] 0]]} {
        set crossing $path
        break
      }
    }
  }
  if {$crossing eq ""} {
    note "boundary $check: no path across a partition boundary"
    continue
  }
  note [format "boundary %-6s worst slack %9.1f ps from %s to %s" $check [get_property $crossing slack] $start $end]
  report_checks -path_delay $side -from [get_property $crossing startpoint] -to [get_property $crossing endpoint] \
    -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT).boundary
}

# CLOCK AT THE PHY PORT REGISTERS
# The registers beside the partitions' PHY pins take their samples and drive
# their codes. The specification bounds the core clock's late arrival there
# at the slow corner, and its spread over all eight partitions.
set insertion_limit 595.0
set skew_limit 100.0

if {[llength [get_clocks -quiet core_clk]] == 0} {
  note "core clock: not defined in mode $mode"
} else {
  set arrivals {}
  note [format "%-10s %9s %9s %9s %9s" partition registers min mean max]
  foreach part $partition_names {
    set clock_pins {}
    set inputs [get_pins -quiet [list $part/phy_dec[*] $part/phy_err[*] $part/phy_valid[*]]]
    foreach end [get_fanout -from $inputs -flat -endpoints_only] {
      set register [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
      if {[llength $register] != 1} {
        fail "clock: $part reaches [get_full_name $end] from a PHY input without a register"
        continue
      }
      lappend clock_pins [get_full_name $register]
    }
    foreach start [get_fanin -to [get_pins -quiet $part/phy_code[*]] -flat -startpoints_only] {
      if {![get_property $start is_register_clock]} {
        fail "clock: $part drives phy_code from [get_full_name $start] without a register"
        continue
      }
      lappend clock_pins [get_full_name $start]
    }
    set clock_pins [lsort -unique $clock_pins]
    if {![llength $clock_pins]} {
      fail "clock: no PHY port register found in $part"
      continue
    }

    set values {}
    foreach pin $clock_pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        fail "clock: no core clock arrival at $pin"
        continue
      }
      lappend values $arrival
    }
    if {![llength $values]} {
      continue
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    note [format "%-10s %9d %9.1f %9.1f %9.1f" $part [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
    lappend arrivals {*}$values
  }

  if {[llength $arrivals]} {
    set sorted [lsort -real $arrivals]
    set insertion [lindex $sorted end]
    set skew [expr {$insertion - [lindex $sorted 0]}]
    note [format "insertion %.1f ps (limit %.0f at the slow corner), skew %.1f ps (limit %.0f)" \
      $insertion $insertion_limit $skew $skew_limit]
    if {$corner eq "SS" && $insertion > $insertion_limit} {
      fail "insertion: [format %.1f $insertion] ps over $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
      fail "skew: [format %.1f $skew] ps over $skew_limit ps across the PHY port registers"
    }
  }
}

# RESULT
if {[llength $failures]} {
  note "flat timing $mode $corner: FAIL ([llength $failures])"
  close $report
  exit 1
}
note "flat timing $mode $corner: PASS"
close $report
