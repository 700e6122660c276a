source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]

# BUMP SOURCES
# Each bump is modelled as its pad: the M9 straps of its own net under the 16 um pad are covered with
# squares as wide as the strap. The result is the power.sources table of the sign-off configuration.
set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set pad_low [expr {$y - $pad_size / 2}]
    set pad_high [expr {$y + $pad_size / 2}]
    set found 0
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      utl::error FLW 6 "the layout has no $net net; run this on the power grid"
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        if {[$box xMax] <= $x - $pad_size / 2 || [$box xMin] >= $x + $pad_size / 2} continue
        set width [$box getDX]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        for {set point [expr {$pad_low + $width / 2}]} {$point + $width / 2 <= $pad_high} {incr point $width} {
          dict lappend sources $net [list M9 [expr {$centre / double($dbu)}] [expr {$point / double($dbu)}]]
        }
        incr found
      }
    }
    if {!$found} {
      utl::error FLW 3 "no $net strap on M9 under the bump at column $column, row $row"
    }
  }
}

# TABLE
# It goes to the file that BUMP_SOURCES names, else to bump_sources.toml in the working folder.
set out [expr {[info exists ::env(BUMP_SOURCES)] ? $::env(BUMP_SOURCES) : "bump_sources.toml"}]
set stream [open $out w]
puts $stream "# Written by flow/dfea_top/bumps.tcl from the power grid: $bump_columns x $bump_rows bumps at 50 um."
puts $stream {[power]}
dict for {net points} $sources {
  puts $stream "sources.$net = \["
  foreach point $points {
    puts $stream [format {  ["%s", %.3f, %.3f],} {*}$point]
  }
  puts $stream "\]"
}
close $stream
puts "bump sources: [llength [dict get $sources VDD]] on VDD, [llength [dict get $sources VSS]] on VSS, in $out"
