# ============================================================================
# check_link.tcl
# A level's LEF and Liberty linked under a one-instance wrapper
# ============================================================================
set level $::env(HANDOFF_LEVEL)
set misses {}

foreach lef $::env(HANDOFF_KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)

# ============================================================================
# LEF pins
# ============================================================================
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "check_link: $::env(HANDOFF_LEF) holds no macro $level"
}
set lef_pins {}
set power_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend power_pins [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
puts "LEF: [dict size $lef_pins] signal pins, power pins [lsort $power_pins]"

# ============================================================================
# Liberty pins
# ============================================================================
set cell [sta::find_liberty_cell $level]
if {$cell eq "NULL"} {
  error "check_link: $::env(HANDOFF_LIB) holds no cell $level"
}
set lib_pins {}
set lib_power_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  # The timing model writes the supplies as plain input pins of no
  # capacitance, not as pg_pin groups, so they are told apart by name.
  if {[$port is_pwr_gnd] || [get_name $port] in $power_pins} {
    lappend lib_power_pins [get_name $port]
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_pins [get_name $member] [get_property $member direction]
    }
    $members finish
  } else {
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
}
$ports finish
puts "Liberty: [dict size $lib_pins] signal pins, power pins [lsort $lib_power_pins]"
if {[lsort $lib_power_pins] ne [lsort $power_pins]} {
  lappend misses "power pins [lsort $power_pins] in the LEF, [lsort $lib_power_pins] in the Liberty"
}

# ============================================================================
# Netlist ports
# ============================================================================
set netlist_pins {}
set channel [open $::env(HANDOFF_PORTS)]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 2} {
    error "check_link: unreadable port line: $line"
  }
  dict set netlist_pins {*}$line
}
close $channel
puts "netlist: [dict size $netlist_pins] ports"

# ============================================================================
# Pin sets and directions
# ============================================================================
foreach {name pins} [list Liberty $lib_pins netlist $netlist_pins] {
  foreach pin [dict keys $lef_pins] {
    if {![dict exists $pins $pin]} {
      lappend misses "LEF pin $pin is not in the $name"
    } elseif {[dict get $pins $pin] ne [dict get $lef_pins $pin]} {
      lappend misses "$pin is [dict get $lef_pins $pin] in the LEF, [dict get $pins $pin] in the $name"
    }
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $lef_pins $pin]} {
      lappend misses "$name pin $pin is not in the LEF"
    }
  }
}

# ============================================================================
# Wrapper
# ============================================================================
# One wire for every netlist port, buses by their range.
set ranges {}
foreach pin [dict keys $netlist_pins] {
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus bit]} {
    if {[dict exists $ranges $bus]} {
      lassign [dict get $ranges $bus] low high
      dict set ranges $bus [list [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      dict set ranges $bus [list $bit $bit]
    }
  } else {
    dict set ranges $pin {}
  }
}
set wrapper $::env(HANDOFF_WRAPPER)
set channel [open $wrapper w]
puts $channel "module ${level}_wrapper;"
dict for {name range} $ranges {
  if {[llength $range]} {
    puts $channel "  wire \[[lindex $range 1]:[lindex $range 0]\] $name;"
  } else {
    puts $channel "  wire $name;"
  }
}
set connections [lmap name [dict keys $ranges] { string cat "." $name "(" $name ")" }]
puts $channel "  $level u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${level}_wrapper

set unconnected 0
foreach pin [dict keys $lef_pins] {
  set instance_pin [get_pins -quiet u_block/$pin]
  if {$instance_pin eq "" || [get_nets -quiet -of_objects $instance_pin] eq ""} {
    incr unconnected
    lappend misses "u_block/$pin is not connected in the wrapper"
  }
}
puts "wrapper: [llength [get_cells *]] instance, [expr {[dict size $lef_pins] - $unconnected}] of [dict size $lef_pins] pins connected"

# ============================================================================
# Notch
# ============================================================================
# No obstruction or pin shape may cover any part of the notch.
if {[info exists ::env(HANDOFF_NOTCH)]} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [lmap value $::env(HANDOFF_NOTCH) { expr {round($value * $dbu)} }] nx1 ny1 nx2 ny2
  set shapes {}
  foreach box [$master getObstructions] {
    lappend shapes [list OBS $box]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] $box]
      }
    }
  }
  set inside 0
  foreach shape $shapes {
    lassign $shape owner box
    if {[$box xMax] > $nx1 && [$box xMin] < $nx2 && [$box yMax] > $ny1 && [$box yMin] < $ny2} {
      incr inside
      set layer [expr {[$box getTechLayer] eq "NULL" ? "-" : [[$box getTechLayer] getName]}]
      lappend misses [format "%s on %s (%g %g %g %g) is inside the notch" $owner $layer \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  puts "notch: $inside of [llength $shapes] shapes inside ($::env(HANDOFF_NOTCH))"
}

# ============================================================================
# Verdict
# ============================================================================
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "FAIL $level [file tail $::env(HANDOFF_LIB)]: [llength $misses] misses"
  exit 1
}
puts "PASS $level [file tail $::env(HANDOFF_LIB)]"
