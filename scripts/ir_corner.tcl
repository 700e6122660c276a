set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)

proc required {variable} {
  set path [string trim $::env($variable)]
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL $variable: no file '$path'"
    exit 1
  }
  return $path
}

read_db [required IR_DB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "FAIL no net $net_name in $::env(IR_DB)"
  exit 1
}

# RESISTANCES
# The wire values (kohm per um at the layer's width) are collected from the RC script and turned into ohms
# per square and per cut. A layer above the last one given takes the value of the layer below it, as the
# kit gives nothing for M8, M9 and V9.
set wire_kohm [dict create]
set via_kohm [dict create]
proc set_layer_rc {args} {
  set options [dict create {*}$args]
  if {![dict exists $options -resistance]} return
  if {[dict exists $options -layer]} {
    dict set ::wire_kohm [dict get $options -layer] [dict get $options -resistance]
  } else {
    dict set ::via_kohm [dict get $options -via] [dict get $options -resistance]
  }
}
proc set_wire_rc {args} {}
source [required IR_RC]

set ohms {}
set last_wire ""
set last_via ""
foreach layer [$tech getLayers] {
  set name [$layer getName]
  switch [$layer getType] {
    ROUTING {
      if {[dict exists $wire_kohm $name]} {
        set last_wire [expr {1000.0 * [dict get $wire_kohm $name] * [$layer getWidth] / $dbu}]
      }
      if {$last_wire eq ""} continue
      $layer setResistance $last_wire
      lappend ohms "$name [format %.4f $last_wire]"
    }
    CUT {
      if {[dict exists $via_kohm $name]} {
        set last_via [expr {1000.0 * [dict get $via_kohm $name]}]
      }
      if {$last_via eq ""} continue
      $layer setResistance $last_via
      lappend ohms "$name [format %.2f $last_via]"
    }
  }
}
puts "resistances (ohm per square or cut): [join $ohms {, }]"

# SUPPLIES
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
  }
}

# INSTANCE POWER
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set stream [open [required IR_POWER]]
gets $stream
set total 0.0
set missing {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $instances $name]} {
    lappend missing $name
    continue
  }
  psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
close $stream
if {[llength $missing]} {
  puts "FAIL [llength $missing] instances of $::env(IR_POWER) are not in the layout, first [lindex $missing 0]"
  exit 1
}
puts "instance power: [format %.4f [expr {1e3 * $total}]] mW"

# BUMPS
# The top is fed only at its bumps. The net's own pins (the strap ends on M9) become plain wires, and a
# new pin holds one square as wide as the strap at each point of the bump table.
if {[info exists ::env(IR_BUMPS)] && $::env(IR_BUMPS) ne ""} {
  set points {}
  set inside 0
  set stream [open [required IR_BUMPS]]
  while {[gets $stream line] >= 0} {
    if {[regexp {^sources\.(\w+) = \[} $line -> table_net]} {
      set inside [expr {$table_net eq $net_name}]
    } elseif {$inside && [regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
      lappend points [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
  close $stream
  if {![llength $points]} {
    puts "FAIL no bump of $net_name in $::env(IR_BUMPS)"
    exit 1
  }

  set strap_wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $strap_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net bumps]
  }
  set bump_pin [odb::dbBPin_create $port]

  set layers [lsort -unique [lmap point $points { lindex $point 0 }]]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $layers} { lappend straps $box }
    }
  }

  foreach point $points {
    lassign $point layer x y
    set strap ""
    foreach box $straps {
      if {[[$box getTechLayer] getName] eq $layer && $x > [$box xMin] && $x < [$box xMax] \
        && $y > [$box yMin] && $y < [$box yMax]} {
        set strap $box
        break
      }
    }
    if {$strap eq ""} {
      puts "FAIL no $net_name strap on $layer under the bump point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      exit 1
    }
    set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
    odb::dbBox_create $bump_pin [$strap getTechLayer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $bump_pin setPlacementStatus FIRM
  puts "bump sources: [llength $points] on $net_name"
}

# SOLVE
analyze_power_grid -net $net_name -voltage_file $::env(IR_VOLTAGES)
