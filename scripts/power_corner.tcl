set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)

proc required {variable} {
  set path [string trim $::env($variable)]
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL $variable: no file '$path'"
    exit 1
  }
  return $path
}

# LIBRARIES AND NETLIST
foreach library $::env(POWER_LIBS) {
  if {![file readable $library]} {
    puts "FAIL POWER_LIBS: no file '$library'"
    exit 1
  }
  read_liberty $library
}
read_verilog [required POWER_NETLIST]
link_design $level

# PORTS AND PARASITICS
# The port drivers and loads are those of sign-off's power step, which writes them in ns and pF. They come
# without the mode's clocks. A clock gives every pin of its network the clock's own rate, and in the power
# views its network runs on through the macros' outputs. The workload sets the clock pins' toggles itself.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc [required POWER_SDC]
read_spef [required POWER_SPEF]

# ACTIVITY
# The workload's toggle counts as sign-off's power step applied them, pin by pin.
namespace eval ::so {}
source [required POWER_ACTIVITY]

# INSTANCES
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sources [dict create user 0 other 0]
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical]} continue
  set watts [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$watts] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked $cell
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set source [lindex [get_property $pin activity] 2]
    if {$source ne "user"} { set source other }
    dict incr sources $source
  }
}
close $table

report_power -digits 6
set cells [join [lsort -unique $unlinked] ,]
puts "POWER $level $corner activity [dict get $sources user] user [dict get $sources other] other unlinked $cells"
