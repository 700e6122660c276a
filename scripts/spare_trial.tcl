# LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TRIAL_START_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GATE AND SPARE
# The design's first gate of the given cell by name, and the nearest spare
# of the same cell.
set master $::env(TRIAL_MASTER)
set gates {}
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend gates [list [$inst getName] $inst]
  }
}
if {![llength $gates] || ![llength $spares]} {
  error "trial: [llength $gates] gates and [llength $spares] spares of $master"
}
set gate [lindex [lsort -dictionary -index 0 $gates] 0 1]
lassign [$gate getLocation] gate_x gate_y
set spare ""
foreach inst $spares {
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $gate_x, $y - $gate_y)}]
  if {$spare eq "" || $distance < [lindex $spare 1]} {
    set spare [list $inst $distance]
  }
}
lassign $spare spare distance
set low ""
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal]} {
    set low [$iterm getNet]
  }
}
puts [format "trial: %s (%s) rebuilt from %s, %.1f um away" [$gate getName] $master [$spare getName] [expr {$distance / $dbu}]]

# REWIRING
# The spare takes the gate's nets, and the gate's inputs go to the spare's
# tie net, its output left open. No cell is added, removed, moved or
# resized. Both the spare and its tie net carry dont_touch, which refuses
# every new connection, so it is cleared first.
global_route -start_incremental
$spare setDoNotTouch 0
$low setDoNotTouch 0
set touched [dict create [$low getName] $low]
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
  set pin [[$iterm getMTerm] getName]
  dict set touched [$net getName] $net
  $iterm disconnect
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $net
  if {[$iterm isInputSignal]} {
    $iterm connect $low
  }
  puts "trial: [$spare getName]/$pin on [$net getName]"
}
$spare setDoNotTouch 1
$low setDoNotTouch 1

# ROUTING
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trial: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(TRIAL_DRC_REPORT) -verbose 0
write_def $::env(TRIAL_DEF)
