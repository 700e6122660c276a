set mode $::env(BANK_MODE)
set corner $::env(BANK_CORNER)
set check $::env(BANK_CHECK)
set cell_name $::env(BANK_CELL)

proc fail {message} {
  puts "FAIL bank derate $::mode $::corner: $message"
  exit 1
}

if {$check ni {setup hold}} {
  fail "BANK_CHECK is '$check', not setup or hold"
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set sense [expr {$check eq "setup" ? "-late" : "-early"}]

# LIBRARIES AND LAYOUT
if {![llength $::env(BANK_LIBS)]} {
  fail "no libraries in BANK_LIBS"
}
foreach library $::env(BANK_LIBS) {
  if {![file readable $library]} {
    fail "no library '$library'"
  }
  read_liberty $library
}
foreach variable {BANK_DB BANK_SPEF BANK_SDC} {
  if {![file readable $::env($variable)]} {
    fail "no file '$::env($variable)' for $variable"
  }
}
read_db $::env(BANK_DB)

# PARASITICS AND CONSTRAINTS
# The database's flat names hold '/', so the SPEF is read with its own divider. The port budgets count from
# the mean clock arrival, which needs the wires, and the loads that the SDC sets are timed right only once
# the parasitics are read again after them.
proc read_parasitics {} {
  set spef $::env(BANK_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# BANKS
set bank_cell [get_lib_cells -quiet */$cell_name]
if {![llength $bank_cell]} {
  fail "no library cell */$cell_name"
}
set banks [get_cells -quiet -hierarchical -filter "ref_name == $cell_name" *]
if {![llength $banks]} {
  fail "no instance of $cell_name"
}

set bank_outputs {}
set bank_inputs {}
set write_data {}
foreach pin [get_pins -of_objects $banks] {
  set port [get_property $pin lib_pin_name]
  if {[string match rd_out* $port]} { lappend bank_outputs $pin }
  if {[regexp {^(addr_in|we_in|wd_in|ce_in)} $port]} { lappend bank_inputs $pin }
  if {[string match wd_in* $port]} { lappend write_data $pin }
}
set flush_registers {}
foreach register [all_registers -cells] {
  if {[string match u_flush_* [get_full_name $register]]} { lappend flush_registers $register }
}
puts "banks: [llength $banks], [llength $bank_outputs] read data pins, [llength $bank_inputs] input pins,\
  [llength $flush_registers] flush registers"
foreach {name group} {"read data pins" bank_outputs "input pins" bank_inputs "flush registers" flush_registers} {
  if {![llength [set $group]]} {
    fail "no $name"
  }
}

# PATH REPORTS
# Each endpoint's worst path, read back from the full report. A read path must pass the bank from its clock
# pin to an output, and a write path must end on a bank pin with a library check.
proc path_record {path kind} {
  set pins [dict get $path pins]
  set start [dict get $path start]
  lassign [lindex $pins end] end end_cell
  if {$kind eq "delay"} {
    set arcs {}
    foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
      if {[lindex $from 1] eq $::cell_name && [lindex $to 1] eq $::cell_name} { lappend arcs $to }
    }
    if {[llength $arcs] != 1} {
      fail "the path from $start to $end passes [llength $arcs] bank arcs, not one"
    }
    lassign [lindex $arcs 0] start - bank
  } else {
    if {$end_cell ne $::cell_name || ![dict exists $path check]} {
      fail "the path from $start to $end ends on $end_cell without a bank check"
    }
    set bank [expr {$::check eq "setup" ? -[dict get $path check] : [dict get $path check]}]
  }
  return [dict create start $start end $end slack [dict get $path slack] bank $bank]
}

proc bank_paths {kind args} {
  sta::redirect_string_begin
  report_checks -path_delay $::side -group_path_count 1000000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 4 {*}$args
  set text [sta::redirect_string_end]

  set time {\s*(-?[0-9]+\.[0-9]+)}
  set records {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set path [dict create start $start pins {} arrived 0]
    } elseif {[regexp {^(Endpoint: |Path Group: |Path Type: |No paths found\.$)} $line]
              || [regexp {^\s+\(.*\)$|^-*$|^\s+Delay\s+Time\s+Description$} $line]} {
      continue
    } elseif {[regexp "^$time$time \[v^\] (\\S+) \\((\\S+)\\)$" $line -> delay at pin cell]} {
      if {![dict get $path arrived]} { dict lappend path pins [list $pin $cell $delay] }
    } elseif {[regexp "^$time$time +library (setup|hold) time$" $line -> delay]} {
      dict set path check $delay
    } elseif {[regexp "^$time$time +(clock \\S+ \\((rise|fall) edge\\)|clock source latency|clock uncertainty|clock reconvergence pessimism)$" $line]} {
      continue
    } elseif {[regexp "^$time +data arrival time$" $line]} {
      dict set path arrived 1
    } elseif {[regexp "^$time +data required time$" $line]} {
      continue
    } elseif {[regexp "^$time +slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
      dict set path slack $slack
      lappend records [path_record $path $kind]
    } else {
      fail "cannot parse the report line '$line'"
    }
  }
  return $records
}

# CLASSES
# Name, bank figure and scope of the endpoints. Every read path must fall in one of the read classes.
set classes {
  {"flush read" delay u_flush_*}
  {"BIST compare" delay u_bist.*}
  {"gather read" delay u_gather.*}
  {"flush write" check flush}
  {"bank write" check all}
}

proc class_paths {class} {
  lassign $class name kind scope
  if {$kind eq "delay"} {
    return [lmap record $::read_paths { if {![string match $scope [dict get $record end]]} continue; set record }]
  } elseif {$scope eq "flush"} {
    return [bank_paths check -from $::flush_registers -to $::write_data]
  }
  return [bank_paths check -to $::bank_inputs]
}

proc read_all {} {
  set ::read_paths [bank_paths delay -through $::bank_outputs]
}

# SIGN-OFF TIMING
read_all
foreach record $read_paths {
  set end [dict get $record end]
  if {![llength [lmap class $classes { if {![string match [lindex $class 2] $end]} continue; set class }]]} {
    fail "the bank read path to $end is in no class"
  }
}
set baseline {}
foreach class $classes {
  set records [class_paths $class]
  if {![llength $records]} {
    fail "class [lindex $class 0] has no path"
  }
  dict set baseline [lindex $class 0] $records
}

# ZERO-SLACK DERATE
# The bank's own figure comes from a second timing with its derate at 1. At each endpoint the derate that
# takes the slack to zero is (timed + slack) / own, or (timed - slack) / own for a hold path out of the bank,
# where a faster bank loses slack. The class is limited by its first endpoint to reach zero.
set table [open $::env(BANK_TABLE) w]
puts $table [join {class mode corner check endpoints slack_ps bank_ps signoff_derate derate confirmed_ps start end} \t]
foreach class $classes {
  lassign $class name kind
  set option [expr {$kind eq "delay" ? "-cell_delay" : "-cell_check"}]
  set records [dict get $baseline $name]

  set_timing_derate $option $sense 1.0 $bank_cell
  if {$kind eq "delay"} { read_all }
  set own {}
  foreach record [class_paths $class] {
    dict set own [dict get $record end] [dict get $record bank]
  }

  set worst {}
  set limit {}
  foreach record $records {
    set end [dict get $record end]
    if {![dict exists $own $end] || [dict get $own $end] <= 0} {
      fail "class $name: no bank figure for $end at derate 1"
    }
    set bank [dict get $record bank]
    set slack [dict get $record slack]
    set margin [expr {$kind eq "delay" && $check eq "hold" ? $bank - $slack : $bank + $slack}]
    set factor [expr {$margin / [dict get $own $end]}]
    dict set record factor $factor
    dict set record own [dict get $own $end]
    if {$worst eq "" || $slack < [dict get $worst slack]} { set worst $record }
    if {$limit eq "" || ($kind eq "delay" && $check eq "hold" ? $factor > [dict get $limit factor] : $factor < [dict get $limit factor])} {
      set limit $record
    }
  }
  if {[dict get $limit end] ne [dict get $worst end]} {
    puts "note: $name is limited at [dict get $limit end] (slack [dict get $limit slack] ps), not at its worst\
      endpoint [dict get $worst end]"
  }

  # CONFIRMATION
  # A hold path out of the bank may keep slack with no bank delay at all. Its derate is given as none and
  # it is timed at derate 0, where its slack must be the sign-off slack less the bank's timed delay.
  set derate [format %.4f [dict get $limit factor]]
  set expected 0.0
  if {$derate <= 0} {
    if {$kind ne "delay" || $check ne "hold"} {
      fail "class $name: derate $derate for zero slack"
    }
    set derate 0.0
    set expected [expr {[dict get $limit slack] - [dict get $limit bank]}]
  }
  set_timing_derate $option $sense $derate $bank_cell
  if {$kind eq "delay"} { read_all }
  set confirmed [class_paths $class]
  if {[llength $confirmed] != [llength $records]} {
    fail "class $name: [llength $confirmed] endpoints at derate $derate, [llength $records] at sign-off"
  }
  set residual [tcl::mathfunc::min {*}[lmap record $confirmed { dict get $record slack }]]

  set row [list $name $mode $corner $check [llength $records] [format %.2f [dict get $worst slack]] \
    [format %.2f [dict get $limit own]] [format %.3f [expr {[dict get $limit bank] / [dict get $limit own]}]] \
    [expr {$derate > 0 ? $derate : "none"}] [format %.2f $residual] [dict get $limit start] [dict get $limit end]]
  puts $table [join $row \t]
  puts "bank derate: [join $row {, }]"
  if {abs($residual - $expected) > 0.5} {
    fail "class $name: slack $residual ps at derate $derate, not [format %.2f $expected] ps"
  }
}
puts $table "classes\t[llength $classes]"
close $table
