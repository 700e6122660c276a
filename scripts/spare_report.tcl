# LAYOUT
if {[info exists ::env(SPARE_DB)]} {
  read_db $::env(SPARE_DB)
  set source $::env(SPARE_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(SPARE_DEF)
  set source $::env(SPARE_DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_REPORT) w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc verdict {name ok detail} {
  if {$ok} {
    say "PASS $name: $detail"
  } else {
    say "FAIL $name: $detail"
    incr ::failures
  }
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

say "spares of [$block getName] in $source"

# GROUPS
# Spares are named spare_GROUP_INDEX, and each group's tie cell spare_GROUP_tie.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(tie|\d+)$} [$inst getName] -> group role]} {
    dict lappend groups $group $inst
  }
}

# MIX AND AREA
set mix [dict create]
set area 0.0
set cells 0
dict for {group members} $groups {
  foreach inst $members {
    set master [$inst getMaster]
    dict incr mix [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
say "groups [dict size $groups]"
say "cells $cells"
say [format "area_um2 %.2f" [expr {$area / $dbu / $dbu}]]
foreach master [lsort [dict keys $mix]] {
  say "master $master [dict get $mix $master]"
}

# DISTANCE
# From the centre of every standard cell but taps, fill and the spares
# themselves to the nearest group's centre, the mean of its cells' centres.
set centres {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set fill_masters $::env(FILL_CELLS)
set farthest 0.0
set farthest_cell "none"
set measured 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[$master getName] in $fill_masters || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $centre 0]]
    }
  }
  incr measured
  if {$nearest ne "" && [lindex $nearest 0] > $farthest} {
    set farthest [lindex $nearest 0]
    set farthest_cell "[$inst getName] to group [lindex $nearest 1]"
  }
}
say [format "farthest_um %.1f (%s, of %d cells)" [expr {$farthest / $dbu}] $farthest_cell $measured]

# COUNT
verdict groups [expr {[dict size $groups] >= $::env(SPARE_MIN_GROUPS)}] \
  "[dict size $groups] groups, at least $::env(SPARE_MIN_GROUPS)"

# TIES AND OUTPUTS
# Every input of a group is on the net of its own tie cell, and every output
# is open.
set untied {}
set driving {}
dict for {group members} $groups {
  set tie [$block findInst spare_${group}_tie]
  set low "NULL"
  if {$tie ne "NULL" && [string match CORE_TIE* [[$tie getMaster] getType]]} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set low [$iterm getNet]
      }
    }
  }
  if {$low eq "NULL"} {
    lappend untied "group $group has no tie cell on a net"
    continue
  }
  foreach inst $members {
    if {$inst eq $tie} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        lappend untied "$pin on [net_name $iterm]"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
          [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        lappend driving "$pin drives [net_name $iterm]"
      }
    }
  }
}
verdict tie [expr {[llength $untied] == 0}] \
  "[llength $untied] inputs off their group's tie net[expr {[llength $untied] ? ": [join [lrange $untied 0 4] {, }]" : ""}]"
verdict outputs [expr {[llength $driving] == 0}] \
  "[llength $driving] outputs in use[expr {[llength $driving] ? ": [join [lrange $driving 0 4] {, }]" : ""}]"

# SCAN
# A spare must be no scan flop, and none of its pins may share a net with a
# scan flop's SI or SE pin or with a scan port.
set scan_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  foreach pin {SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set scan_nets [$net getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set scan_nets [[$bterm getNet] getName] 1
  }
}
set on_scan {}
dict for {group members} $groups {
  foreach inst $members {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" || [$master findMTerm SE] ne "NULL"} {
      lappend on_scan "[$inst getName] is a scan flop ([$master getName])"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $scan_nets [[$iterm getNet] getName]]} {
        lappend on_scan "[$inst getName]/[[$iterm getMTerm] getName] on scan net [net_name $iterm]"
      }
    }
  }
}
set scan_spares [lsort -unique [lmap item $on_scan {lindex [split [lindex $item 0] /] 0}]]
verdict scan [expr {[llength $on_scan] == 0}] \
  "[llength $scan_spares] spares on the scan chains[expr {[llength $on_scan] ? ": [join [lrange $on_scan 0 4] {, }]" : ""}]"

# ROWS
# Each spare stands on a row, on its site grid, and overlaps no other cell
# of that row. Before detailed placement this is not judged.
if {$::env(SPARE_ROWS)} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      dict lappend row_cells blocks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend row_cells [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
    }
  }
  set off_row {}
  dict for {group members} $groups {
    foreach inst $members {
      set name [$inst getName]
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set placed 0
      if {[dict exists $rows $y0] && [$inst getPlacementStatus] in {PLACED FIXED LOCKED FIRM}} {
        foreach row [dict get $rows $y0] {
          lassign $row row_x0 row_x1 site
          if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $row_x0) % $site == 0} {
            set placed 1
          }
        }
      }
      if {!$placed} {
        lappend off_row "$name off the rows at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])"
        continue
      }
      foreach other [dict get $row_cells $y0] {
        lassign $other other_name other_x0 other_x1
        if {$other_name ne $name && $other_x0 < $x1 && $other_x1 > $x0} {
          lappend off_row "$name overlaps $other_name"
        }
      }
      if {[dict exists $row_cells blocks]} {
        foreach other [dict get $row_cells blocks] {
          lassign $other other_name other_x0 other_y0 other_x1 other_y1
          if {$other_x0 < $x1 && $other_x1 > $x0 && $other_y0 < $y1 && $other_y1 > $y0} {
            lappend off_row "$name overlaps $other_name"
          }
        }
      }
    }
  }
  verdict rows [expr {[llength $off_row] == 0}] \
    "[llength $off_row] spares off the rows or overlapping[expr {[llength $off_row] ? ": [join [lrange $off_row 0 4] {, }]" : ""}]"
} else {
  say "note: rows not judged before detailed placement"
}

# DONT TOUCH
# A database keeps dont_touch, a DEF does not. The logic spares and tie
# nets carry it, the flops must not.
if {[info exists ::env(SPARE_DB)]} {
  set wrong {}
  dict for {group members} $groups {
    foreach inst $members {
      set flop [[$inst getMaster] isSequential]
      if {[$inst isDoNotTouch] == $flop} {
        lappend wrong "[$inst getName] [expr {$flop ? "has" : "lacks"} ] dont_touch"
      }
    }
    set tie [$block findInst spare_${group}_tie]
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
          lappend wrong "[net_name $iterm] lacks dont_touch"
        }
      }
    }
  }
  verdict dont_touch [expr {[llength $wrong] == 0}] \
    "[llength $wrong] spares or tie nets otherwise than planned[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]"
} else {
  say "note: dont_touch not judged, since a DEF does not hold it"
}

# LIST
# Name, cell and the net of every pin, for the comparison between stages.
set lines {}
dict for {group members} $groups {
  foreach inst $members {
    set pins [lsort [lmap iterm [$inst getITerms] {
      expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : "[[$iterm getMTerm] getName]=[net_name $iterm]"}
    }]]
    lappend lines "[$inst getName] [[$inst getMaster] getName] [join $pins { }]"
  }
}
set list [open $::env(SPARE_LIST) w]
puts $list [join [lsort -dictionary $lines] \n]
close $list

say "spares: [expr {$failures ? "FAIL" : "PASS"}]"
close $report
if {$failures} {
  exit 1
}
