# Each flop of the core and APB domains becomes the kit's mux-D scan flop of the same size and threshold,
# built again under its own name because the twin has two more pins. The TAP stays out of the chains, and
# the reset synchronizers have no scan twin.

# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
set missing {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} continue
  if {[string match u_tap_ctrl.* [$inst getName]] || [string match DFFASRHQN* $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops, $kept left out (TAP and reset synchronizers)"
if {[llength $missing]} {
  utl::error FLW 8 "flops without a scan twin: [join $missing {, }]"
}
