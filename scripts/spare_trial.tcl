# LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TRIAL_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}

# GATE AND SPARE
# The first ECO gate of the given cell, and the nearest spare of the same cell.
set master $::env(TRIAL_MASTER)
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^eco_(\d+)$} [$inst getName] -> number] && [[$inst getMaster] getName] eq $master} {
    lappend candidates [list $number $inst]
  }
}
set gate [lindex [lsort -integer -index 0 $candidates] 0 1]
if {$gate eq ""} {
  error "trial: no ECO gate of $master"
}
lassign [$gate getLocation] gate_x gate_y
set spare ""
foreach inst [$block getInsts] {
  if {![string match "spare_*" [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$spare eq "" || $distance < [lindex $spare 1]} {
    set spare [list $inst $distance]
  }
}
if {$spare eq ""} {
  error "trial: no spare $master"
}
set distance [lindex $spare 1]
set spare [lindex $spare 0]
set low [[lindex [$spare getITerms] [lsearch -exact [lmap iterm [$spare getITerms] {$iterm isInputSignal}] 1]] getNet]
puts "trial: [$gate getName] ($master) moves to [$spare getName], [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um away"

# REWIRING
# The spare is released from dont_touch and takes the gate's nets, and the
# gate takes the spare's tie net on its inputs and is left with an open
# output. No cell is added, removed or moved.
global_route -start_incremental
$spare setDoNotTouch 0
set touched [dict create [$low getName] $low]
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pin [[$iterm getMTerm] getName]
  set spare_pin [$spare findITerm $pin]
  dict set touched [$net getName] $net
  $iterm disconnect
  $spare_pin disconnect
  $spare_pin connect $net
  if {[$iterm isInputSignal]} {
    $iterm connect $low
  }
  puts "trial: [$spare getName]/$pin on [$net getName]"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(TRIAL_DRC_REPORT) -verbose 0
write_def $::env(TRIAL_DEF)
