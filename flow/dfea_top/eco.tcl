# LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# PARASITICS
# The routed layout goes to OpenROAD's extractor, as in sign-off, through a DEF. The router's own
# extraction read it up to 25 ps faster on setup and 47 ps lower in slew (top-signoff-3). The constraints
# are read between two readings of the SPEF, since their port budgets count from the clock arrivals.
set spef $::env(ECO_SPEF)
set ::env(EXTRACT_DEF) [file rootname $spef].def
set ::env(EXTRACT_SPEF) $spef
write_def $::env(EXTRACT_DEF)
exec $::env(EXTRACTION_EXE) -no_splash -no_init -exit $::env(EXTRACTION_SCRIPT) >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# HOLD TRIM
# Hold repair after the tree works on estimated wires with a 25 ps margin, and the kit's delay cells are
# about three times slower at SS than at FF. On the memory controller inputs, whose budget leaves the
# least setup slack, it left chains of up to four delay cells (273 ps at SS) where hold needed about 50 ps
# at FF, and these paths set the worst setup slack of l13-1. The scan inputs are left out: trimmed in
# l13-7, one of them missed hold in shift mode at sign-off. Each delay cell on such a chain takes
# the fastest of the smaller candidates that keeps the hold margin at both corners, while the path misses
# its setup margin. One cell changes at a time and the timer is updated before the next. The trim runs in
# the first functional round alone, so that the shift round after it repairs any hold that shift mode
# then lacks, and no later round takes that delay out again.
set trim_candidates {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set trimmed 0
set trim_ports [expr {[info exists ::env(ECO_TRIM)] && $::env(ECO_TRIM) ? {mc_req_valid mc_req_op[*] mc_req_step[*] mc_rsp_ready} : {}}]
foreach port [expr {[llength $trim_ports] ? [get_ports $trim_ports] : {}}] {
  set net [get_nets -of_objects $port]
  while {[llength $net]} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects $loads]
    set master [get_property $cell ref_name]
    if {![regexp {^(HB|BUF)} $master]} break
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[regexp {^HB} $master] && [get_property $output slack_max] < $::env(ECO_SETUP_MARGIN)} {
      foreach candidate $trim_candidates {
        if {$candidate eq $master} break
        replace_cell $cell $candidate
        if {[get_property $output slack_min] >= $::env(ECO_HOLD_MARGIN)} {
          puts "eco: [get_full_name $cell] from $master to $candidate on [get_full_name $port]"
          incr trimmed
          break
        }
        replace_cell $cell $master
      }
    }
    set net [get_nets -of_objects $output]
  }
}
puts "eco: $trimmed delay cells trimmed on input ports"

# REPAIR
# The layout tool's own settings for the repair come from the tools' folder.
source $::env(LAYOUT_REPAIR_SETTINGS)

# Setup and hold only. A repair of slew and load here buffered some 950 long wires and cost 40 ps of
# setup. Only new and resized cells may move: every other cell is locked while the new ones are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves \
  -max_buffer_percent 5

# SLEW
# Each driver of a pin over its slew limit takes the next larger size of its cell. repair_design buffered
# some 800 long wires here and cost 67 ps of setup, for a few pins at most 47 ps over the limit. The
# limit is held 5% lower here, so that the pins keep some of it once sign-off extracts the final layout:
# without that, sign-off read a pin on the core clock mux's inverted test_mode at 322.4 ps against 320.
set_max_transition 304 [current_design]
# The test controls are held by case analysis in every mode, which leaves their nets out of the timer's
# slew report, but sign-off judges them too, so they are let go here, after the last timing repair.
unset_case_analysis [get_ports test_mode]
catch {unset_case_analysis [get_ports scan_en]}
for {set round 1} {$round <= 3} {incr round} {
  with_output_to_variable slews { report_check_types -max_slew -violators -digits 4 }
  set drivers {}
  foreach line [split $slews \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {![dict size $drivers]} break
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*?)x(\d+)(p\d+)?(f?)(_ASAP7_75t_.*)$} $master -> function drive fraction fast tail]} continue
    set larger {}
    foreach cell [get_lib_cells */${function}x*$tail] {
      set candidate [get_name $cell]
      if {[regexp "^${function}x(\\d+)f?$tail\$" $candidate -> size] && $size > $drive &&
          ($larger eq "" || $size < [lindex $larger 1])} {
        set larger [list $candidate $size]
      }
    }
    if {$larger ne ""} {
      replace_cell [get_cells $name] [lindex $larger 0]
      puts "eco: $name from $master to [lindex $larger 0]"
    }
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# WIRES
# Every net on a new, resized or moved cell is routed again.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
# A call that stops with violations left goes on from its own wires in the next one. In l13-1 a single
# call left 369 violations in the middle of the strip, where the crossbar output and update unit stand.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
  if {[file size $::env(ECO_DRC_REPORT)] == 0} break
  puts "eco: detailed route call $call left violations, routing again"
}
write_db $::env(STAGE_DB)
