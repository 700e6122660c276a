lassign $argv report_path top
set netlists [lrange $argv 2 end]
set limit 28.0
set report [open $report_path w]
set failures {}

proc note {line} {
  puts $line
  puts $::report $line
}

proc fail {line} {
  note "FAIL $line"
  lappend ::failures $line
}

proc finish {} {
  if {[llength $::failures]} {
    note "slvt share: FAIL ([llength $::failures])"
    close $::report
    exit 1
  }
  note "slvt share: PASS"
  close $::report
}

# NETLISTS
# Each module's instances are counted by master. Statements other than
# declarations, assignments and instances stop the count.
set cells [dict create]
foreach path $netlists {
  if {![file readable $path]} {
    fail "netlist: no file '$path'"
    continue
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {^\s*`.*$} $text {} text

  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    set statements [split $chunk ";"]
    if {![regexp {module\s+\\?([^\s(;]+)} [lindex $statements 0] -> name]} {
      fail "netlist: unparsed module header in $path"
      continue
    }
    set counts [dict create]
    foreach statement [lrange $statements 1 end] {
      set statement [string trim $statement]
      if {$statement eq "" || [regexp {^(input|output|inout|wire|reg|assign|supply0|supply1)\M} $statement]} {
        continue
      }
      if {![regexp {^\\?(\S+)\s+\\?\S+\s*\(} $statement -> master]} {
        fail "netlist: unparsed statement in $name of $path: [string range $statement 0 80]"
        continue
      }
      dict incr counts $master
    }
    dict set cells $name $counts
  }
}
# COUNT BY THRESHOLD
# Taps, fill and decap hold no logic. Macros are counted apart.
proc count {module} {
  set result [dict create RVT 0 LVT 0 SLVT 0 physical 0 macros 0]
  dict for {master number} [dict get $::cells $module] {
    if {[dict exists $::cells $master]} {
      continue
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} {
      dict incr result physical $number
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
      dict incr result [dict get {R RVT L LVT SL SLVT} $flavor] $number
    } elseif {[string match fakeram* $master]} {
      dict incr result macros $number
    } else {
      fail "cells: unknown master $master in $module"
    }
  }
  return $result
}

proc blocks {module} {
  set result [dict create]
  dict for {master number} [dict get $::cells $module] {
    if {[dict exists $::cells $master]} {
      dict set result $master $number
    }
  }
  return $result
}

note [format "%-16s %8s %8s %8s %8s %8s %7s" level cells RVT LVT SLVT macros SLVT%]
proc row {label counts} {
  set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
  if {$total == 0} {
    fail "$label: no standard cell"
    return
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  note [format "%-16s %8d %8d %8d %8d %8d %7.2f" $label $total \
    [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts macros] $share]
  if {$share > $::limit} {
    fail "$label: SLVT share [format %.2f $share]% over $::limit%"
  }
}

# LEVELS AND ALL
# Every placement of a block counts, so each partition enters eight times.
foreach module [lsort [dict keys $cells]] {
  row [expr {[dict size [blocks $module]] ? "$module (own)" : $module}] [count $module]
}
if {![dict exists $cells $top]} {
  fail "netlist: no module $top, so the total is not known"
} elseif {[dict size [blocks $top]]} {
  set all [count $top]
  dict for {block number} [blocks $top] {
    set inner [count $block]
    foreach key {RVT LVT SLVT macros} {
      dict incr all $key [expr {$number * [dict get $inner $key]}]
    }
    note "$top holds $number placements of $block"
  }
  row "all" $all
}
note "netlists: [join $netlists {, }]"
finish
