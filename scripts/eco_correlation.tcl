# LIBRARIES
# One corner is read as sign-off reads it, with no corner defined. Two or more are defined as the ECO
# defines them, each with its own libraries.
set corners $::env(CORRELATION_CORNERS)
set corner $::env(CORRELATION_CORNER)
if {$corner ni $corners} {
  error "correlation: corner $corner is not among the session's corners $corners"
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib $::env([string toupper $name]_LIB_FILES) {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}

# LAYOUT
read_db $::env(CORRELATION_DB)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
}

# ENDPOINTS
# Every endpoint is found before the slow steps, so that a wrong list fails at once.
set endpoints {}
set list [open $::env(CORRELATION_ENDPOINTS)]
foreach line [split [read $list] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2 || [lindex $line 0] ni {max min}} {
    error "correlation: cannot parse endpoint line '$line'"
  }
  lassign $line side name
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "correlation: no endpoint $name in the layout"
  }
  lappend endpoints $side $name $pin
}
close $list
if {![llength $endpoints]} {
  error "correlation: no endpoints in $::env(CORRELATION_ENDPOINTS)"
}

# PARASITICS
# With CORRELATION_EXTRACT set, the layout goes through a DEF to OpenROAD's extractor exactly as in the
# ECO. Otherwise a SPEF that was already written is read, such as sign-off's own.
# Sign-off reads a SPEF under the path divider of its header, which for its own is '|'.
proc read_parasitics {corners spef} {
  if {[info exists ::env(CORRELATION_DIVIDER)] && $::env(CORRELATION_DIVIDER)} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  } elseif {[llength $corners] > 1} {
    foreach name $corners {
      read_spef -corner $name $spef
    }
  } else {
    read_spef $spef
  }
}

if {[info exists ::env(CORRELATION_EXTRACT)] && $::env(CORRELATION_EXTRACT) ne ""} {
  set spef $::env(CORRELATION_EXTRACT)
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec $::env(EXTRACTION_EXE) -no_splash -no_init -exit $::env(EXTRACTION_SCRIPT) >@ stdout 2>@ stderr
} else {
  set spef $::env(CORRELATION_SPEF)
}
read_parasitics $corners $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
read_parasitics $corners $spef

# FACTORS
# The derates and the pessimism removal that both sides apply can be taken out here to measure their
# weight. Neither timer has reset_timing_derate, so the derates are set back to one.
if {[info exists ::env(CORRELATION_DERATE)] && !$::env(CORRELATION_DERATE)} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
  }
}
if {[info exists ::env(CORRELATION_CRPR)]} {
  sta::set_crpr_enabled $::env(CORRELATION_CRPR)
}

# SLACKS
set out [open $::env(CORRELATION_SLACKS) w]
puts $out "session\t$::env(CORRELATION_NAME)\t$corner\t[join $corners ,]\t$spef"
with_output_to_variable annotation { report_parasitic_annotation }
foreach line [split $annotation \n] {
  if {[string trim $line] ne ""} {
    puts $out "annotation\t[string trim $line]"
  }
}
# The reference register of each clock's port budgets, chosen again on the session's final timing.
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  if {![catch {at_mean_arrival $clock} words] && [set at [lsearch -exact $words -reference_pin]] >= 0} {
    puts $out "reference\t$clock\t[get_full_name [lindex $words $at+1]]"
  }
}

set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
foreach {side name pin} $endpoints {
  set ends [find_timing_paths -to $pin -path_delay $side {*}$scene -group_path_count 100 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "correlation: no $side path ends at $name"
  }
  set worst {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $end startpoint]]
    }
  }
  puts $out [format "slack\t%s\t%s\t%.2f\t%s" $side $name $worst $start]
}
puts $out "end"
close $out
puts "correlation: $::env(CORRELATION_NAME) timed [expr {[llength $endpoints] / 3}] endpoints at $corner"
