# FIRST PLACEMENT
# The pins are fixed, so the flow placed nothing in this step. A quick
# placement without timing gives the flops the places that the chains follow.
global_placement -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# CHAINS BY LOCATION
# Eight chains of equal length, one for each eighth of the width, west to
# east. Each runs south along the west half of its strip and back north along
# the east half, so that both ends lie near its ports on the north edge.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chain_count 8

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set order [lmap entry [concat $south $north] { lindex $entry 0 }]

  # A chain must not end on the first stage of a synchronizer, whose output
  # would then reach a port unsynchronized.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp -nocase {sync} [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_q_[$inst getId]"]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    set drivers [lmap iterm [$old getITerms] { $iterm getInst }]
    if {[llength [$old getBTerms]] == 0 && [llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  puts "scan: chain $chain has [llength $order] flops"
}
