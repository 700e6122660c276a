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

# SCOPE
# Only the ECO's own paths are repaired: every cell of the 1.0 layout, and
# every net with no cell of the ECO on it, is dont_touch for this session, so
# that repair can size and buffer only the patch's cells and the nets that
# reach them.
set start_file [open $::env(ECO_START_CELLS)]
set start_names [dict create]
foreach name [split [read $start_file] \n] {
  if {$name ne ""} {
    dict set start_names $name 1
  }
}
close $start_file
set held {}
set before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $start_names $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# The 1.0 cells are also locked before repair, whose own legalization of
# new buffers would otherwise shift them by a site.
set locked {}
foreach inst $held {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  set start_only 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_names [[$iterm getInst] getName]]} {
      set start_only 0
      break
    }
  }
  if {$start_only} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held] cells and [llength $held_nets] nets of 1.0 held"

# PARASITICS
# As in the 1.0 top's ECO, the routed layout goes to OpenROAD's extractor
# through a DEF, and the constraints are read between two readings of the
# SPEF, since their port budgets count from the clock arrivals.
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

# 1.0 PATHS THAT THE ECO SLOWED
# The router makes way for the ECO's wires by moving 1.0 wires, and a few 1.0
# paths of the strip lost up to 38 ps and some pins their slew margin that
# way. With ECO_FREE_FAILING set, the nets of pins over their slew or load
# limit and of setup paths under 35 ps of slack are released, so that repair
# can buffer them, aiming at 35 ps (times here are in ps). Each round's
# route can take a few ps more from such paths. Their cells stay held: no 1.0 cell is sized or moved.
if {$::env(ECO_FREE_FAILING)} {
  # A pin within a tenth of its slew limit here went over it in sign-off, so
  # the limit is held 10% lower in this session, for the search and the
  # repair.
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set freed [dict create]
  foreach check {-max_slew -max_capacitance} {
    with_output_to_variable violators { report_check_types $check -violators -digits 4 }
    foreach line [split $violators \n] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
      foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
        dict set freed [get_full_name $net] 1
      }
    }
  }
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_FREE_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set freed [get_full_name $net] 1
      }
    }
  }
  set released 0
  foreach net $held_nets {
    if {[dict exists $freed [$net getName]]} {
      $net setDoNotTouch 0
      incr released
    }
  }
  puts "eco: $released 1.0 nets on failing paths or pins released"
}

# REPAIR
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design
}
set setup_margin [expr {$::env(ECO_FREE_FAILING) ? $::env(ECO_FREE_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
repair_timing -setup_margin $setup_margin -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 \
  -skip_cell_moves

# PLACEMENT
# New and resized cells are legalized with every other cell locked.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padding $::env(ECO_PADDING)
set new_cells [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set inst
}]
if {$padding > 0 && [llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left $padding -right $padding
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# CHANGES
set nets [dict create]
set added 0
set resized 0
set start_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {[dict exists $start_names $name]} {
      lappend start_changed "$name $master [[$inst getMaster] getName] $location [$inst getLocation]"
      continue
    }
    incr resized
    puts "eco: repair resized $name from $master to [[$inst getMaster] getName]"
  } else {
    incr added
    puts "eco: repair added $name ([[$inst getMaster] getName])"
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
if {[llength $start_changed]} {
  error "eco: repair changed [llength $start_changed] cells of 1.0: [join $start_changed {; }]"
}
puts "eco: repair in $::env(ECO_MODE) added $added cells and resized $resized; [dict size $nets] nets routed again"

# WIRES
# As in the ECO stage, the route is called again until it closes or its
# count has failed to fall twice.
global_route -end_incremental
set violations ""
set rises 0
for {set call 1} {$call <= 8} {incr call} {
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
  set file [open $::env(ECO_DRC_REPORT)]
  set count [llength [regexp -all -inline {violation type:} [read $file]]]
  close $file
  puts "eco: detailed route call $call leaves $count violations"
  if {$count == 0} break
  if {$violations ne "" && $count >= $violations && [incr rises] > 1} break
  if {$violations eq "" || $count < $violations} {
    set violations $count
  }
}
write_db $::env(STAGE_DB)
