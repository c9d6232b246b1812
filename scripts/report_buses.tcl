# ============================================================================
# report_buses.tcl
# Top wiring of each inter-partition bus by layer
# ============================================================================
# Each top net that reaches a partition pin is put in the bus of that pin's
# prefix, together with the top's buffers and inverters on its way. The
# table gives, per bus, the nets, the repeaters and the routed length on
# each layer.
set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(BUS_DB)] ? $::env(BUS_DB) : "$root/build/flow/mse_tx/final.odb"}]
if {![file exists $database]} {
  puts "ERROR: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set prefixes {bc_ blk_ ct_ ph_ ctx_ cfg_ s_axis_ m_axis_ rst_n scan_ lane_id}

# ============================================================================
# Bus of each net
# ============================================================================
proc bus_of_pin {name} {
  foreach prefix $::prefixes {
    if {[string match "${prefix}*" $name]} {
      return [string trimright $prefix _]
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Nets reached from a net through repeaters, both ways
proc net_group {net} {
  set group [list $net]
  set seen [dict create [$net getName] 1]
  set index 0
  while {$index < [llength $group]} {
    set current [lindex $group $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend group $next
      }
    }
  }
  return $group
}

set bus_nets [dict create]
set bus_repeaters [dict create]
set bus_length [dict create]
set bus_groups [dict create]
set done [dict create]

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[dict exists $done [$net getName]]} continue
  set bus ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni {mse_lane mse_frame}} continue
    set bus [bus_of_pin [[$iterm getMTerm] getName]]
    if {$bus ne ""} break
  }
  if {$bus eq ""} continue
  set group [net_group $net]
  dict incr bus_groups $bus
  foreach member $group {
    dict set done [$member getName] 1
    dict incr bus_nets $bus
    set wire [$member getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
      set kind [$decoder next]
      if {$kind == $odb::dbWireDecoder_END_DECODE} break
      if {$kind == $odb::dbWireDecoder_PATH || $kind == $odb::dbWireDecoder_JUNCTION || $kind == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$kind == $odb::dbWireDecoder_POINT || $kind == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$last ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($::dbu)}]
          dict set bus_length $bus $layer [expr {[dict exists $bus_length $bus $layer] ? [dict get $bus_length $bus $layer] + $length : $length}]
        }
        set last [lrange $point 0 1]
      } elseif {$kind == $odb::dbWireDecoder_VIA || $kind == $odb::dbWireDecoder_TECH_VIA} {
        set last ""
      }
    }
  }
  foreach member $group {
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [$iterm isOutputSignal]} {
        dict incr bus_repeaters $bus
      }
    }
  }
}

# ============================================================================
# Table
# ============================================================================
set layers {M2 M3 M4 M5 M6 M7}
puts [format "%-8s %6s %6s %9s %s" bus signals nets repeaters [join [lmap layer $layers {format "%9s" "$layer um"}] " "]]
dict for {bus count} $bus_groups {
  set repeaters [expr {[dict exists $bus_repeaters $bus] ? [dict get $bus_repeaters $bus] : 0}]
  set row [format "%-8s %6d %6d %9d" $bus $count [dict get $bus_nets $bus] $repeaters]
  foreach layer $layers {
    set length [expr {[dict exists $bus_length $bus $layer] ? [dict get $bus_length $bus $layer] : 0.0}]
    append row [format " %9.1f" $length]
  }
  puts $row
}
