source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]

# APB DOMAIN
# In shift mode tck reaches the APB flops through a shorter tree than the core flops, which hang below the
# H-tree leaves. Each chain therefore takes its core flops first and its APB flops last, so that the one
# crossing in a chain launches late and captures early.
set apb_clock ""
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      set apb_clock [$output getNet]
    }
  }
}
if {$apb_clock eq ""} {
  utl::error FLW 9 "no clock mux found behind pclk"
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set domain [expr {[[$inst findITerm CLK] getNet] eq $apb_clock}]
  lappend flops [list $inst $x $y $domain]
}

# CHAINS BY LOCATION
# The chains follow the placement after the datapath registers have moved, so that the moves stretch no
# scan wire. There are four of equal length, one for each quarter of the width. Each runs away from the middle of the
# die along the south half of its quarter and back along the north half, so that both of its ends lie near
# its ports at the middle of the north edge.
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chain_count 4
set middle [expr {$die_width / 2}]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The flops of a list in a U away from the middle and back, by position.
proc u_order {flops outward} {
  set away [expr {$outward > 0 ? "-increasing" : "-decreasing"}]
  set back [expr {$outward > 0 ? "-decreasing" : "-increasing"}]
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set south [lsort -integer $away -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set north [lsort -integer $back -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $south $north] { lindex $entry 0 }]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quarter [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
  set outward [expr {$chain < $chain_count / 2 ? -1 : 1}]
  set order [concat [u_order [lsearch -all -inline -index 3 $quarter 0] $outward] \
    [u_order [lsearch -all -inline -index 3 $quarter 1] $outward]]

  # A chain must not end on a synchronizer, whose first stage would then reach a port unsynchronized.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp -nocase {sync} [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set port_index [expr {64 + $chain}]
  set input [$block findBTerm "scan_in\[$port_index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$port_index"]
    $input connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_q_[$inst getId]"]
  }

  # The tie cell that held the port low goes with its net.
  set port [$block findBTerm "scan_out\[$port_index\]"]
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
  set apb [llength [lsearch -all -index 3 $quarter 1]]
  puts "scan: chain $port_index has [llength $order] flops, $apb of them in the APB domain, last [[lindex $order end] getName]"
}
