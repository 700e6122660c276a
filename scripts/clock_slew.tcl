set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set report [open $::env(SLEW_REPORT) w]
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
    puts "clock slew: FAIL"
    exit 1
  }
  return $path
}

proc finish {} {
  if {[llength $::failures]} {
    note "clock slew $::level $::mode $::corner: FAIL ([llength $::failures])"
    close $::report
    exit 1
  }
  note "clock slew $::level $::mode $::corner: PASS"
  close $::report
  exit 0
}

note "clock slew, $level, corner $corner, mode $mode"

# NETLISTS
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_verilog [required SLEW_PART_NETLIST]
if {$level ne "dfea_part"} {
  read_verilog [required SLEW_TOP_NETLIST]
}
link_design $level

# CONSTRAINTS
# Every set_max_transition that the SDC runs is seen here on its way to the
# timer, also from files that the SDC sources.
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc [required SLEW_SDC]
if {[info exists ::env(SLEW_EXTRA_SDC)] && $::env(SLEW_EXTRA_SDC) ne ""} {
  read_sdc [required SLEW_EXTRA_SDC]
  note "extra constraints: $::env(SLEW_EXTRA_SDC)"
}
set_propagated_clock [all_clocks]

if {![llength $limits]} {
  note "no limit: $::env(SLEW_SDC) sets no set_max_transition -clock_path, so nothing is measured"
  finish
}

# LIMIT OF EACH CLOCK
# A limit on a clock binds its rising and falling edges unless -rise or
# -fall names one. The tightest one that applies wins.
set bounds [dict create]
foreach call $limits {
  set value ""
  set edges {rise fall}
  foreach word [lrange $call 0 end-1] {
    if {$word eq "-rise"} {
      set edges rise
    } elseif {$word eq "-fall"} {
      set edges fall
    } elseif {[string is double -strict $word]} {
      set value $word
    }
  }
  if {$value eq ""} {
    fail "limit: unparsed set_max_transition $call"
    continue
  }
  set clocks [lmap object [lindex $call end] {
    if {[catch {get_name $object} name]} {
      set name $object
    }
    if {[llength [get_clocks -quiet $name]] == 0} {
      fail "limit: set_max_transition -clock_path on $name, which is not a clock"
      continue
    }
    set name
  }]
  foreach clock $clocks {
    foreach edge $edges {
      if {![dict exists $bounds $clock $edge] || $value < [dict get $bounds $clock $edge]} {
        dict set bounds $clock $edge $value
      }
    }
  }
}

# PARASITICS
set part_spef [string trim $::env(SLEW_PART_SPEF)]
set top_spef [string trim $::env(SLEW_TOP_SPEF)]
if {$level eq "dfea_part"} {
  if {$part_spef eq "" || ![file readable $part_spef]} {
    fail "parasitics: no SPEF of the partition ('$part_spef')"
  } else {
    read_spef $part_spef
  }
} else {
  if {$top_spef eq "" || ![file readable $top_spef]} {
    fail "parasitics: no SPEF of the top ('$top_spef')"
  } else {
    read_spef $top_spef
  }
  if {$part_spef eq "" || ![file readable $part_spef]} {
    fail "parasitics: no SPEF of the partition ('$part_spef')"
  } else {
    foreach part [get_cells -quiet -filter "ref_name == dfea_part" *] {
      read_spef -path [get_full_name $part] $part_spef
    }
  }
}

# CLOCK TREE PINS
# The walk follows the arcs that the timer uses in this mode and stops at
# register clock pins. It also stops at clock gates, so it is taken up again
# at each gate's output. Block boundaries carry no slew of their own, and
# pins that the clock does not reach in this mode are left out.
dict for {clock edges} $bounds {
  set pins {}
  set front [get_property [get_clocks $clock] sources]
  while {[llength $front]} {
    set reached [get_fanout -from $front -flat]
    set front {}
    foreach pin $reached {
      set name [get_full_name $pin]
      if {[dict exists $pins $name]} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      if {$clock ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
        continue
      }
      dict set pins $name $pin
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        lappend front {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }

  set over {}
  set worst 0.0
  set worst_pin ""
  foreach {name pin} $pins {
    foreach edge [dict keys $edges] {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        fail "slew: none at $name"
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "$name ($edge)"
      }
      if {$slew > [dict get $edges $edge]} {
        lappend over [list $name $edge $slew]
      }
    }
  }
  set listed_pins 20
  set over_pins [llength [lsort -unique [lmap entry $over { lindex $entry 0 }]]]
  note [format "%s: limit %s ps, %d pins, worst %.1f ps at %s, %d pins over the limit" \
    $clock [join [lmap {edge value} $edges { string cat "$edge $value" }] ", "] [dict size $pins] $worst $worst_pin $over_pins]
  foreach entry [lrange [lsort -real -decreasing -index 2 $over] 0 [expr {$listed_pins - 1}]] {
    note [format "  %-60s %s %.1f ps" {*}$entry]
  }
  if {[llength $over]} {
    fail "slew: $clock has $over_pins pins over the limit"
  }
}

finish
