# ============================================================================
# channel_repeaters.tcl
# Repeaters halfway down the channels for wires across the row
# ============================================================================
# A top net from the band to an output buffer on the south edge can find
# no repeater site over the partition row, so repair leaves it driven from
# the band's edge. The router took such nets down the channel beside the
# frame partition on M2 and M3 (173 um of M3, 8.1 kOhm and 52 fF), and 13
# output-buffer inputs reached up to 852.9 ps of slew against 320 ps (run
# R23). On the routed parasitics, each load whose wire runs along at least
# a quarter of the row to reach it, with its slew over the repair's margin,
# therefore gets a repeater halfway along that run in the channel nearest
# to it, which halves the wire.
proc mse_channel_repeaters {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "channel repeaters: no cell $master_name"
  }
  set rows {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in {mse_lane mse_frame}} {
      lappend rows [$inst getBBox]
    }
  }
  if {[llength $rows] < 2} {
    error "channel repeaters: no partition row"
  }
  set rows [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $rows]
  set row_bottom [[lindex $rows 0] yMin]
  set row_top [[lindex $rows 0] yMax]
  set channels {}
  for {set i 1} {$i < [llength $rows]} {incr i} {
    lappend channels [expr {([[lindex $rows [expr {$i - 1}]] xMax] + [[lindex $rows $i] xMin]) / 2}]
  }

  set limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  set added 0
  set index 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set crossing {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      set quarter [expr {($row_top - $row_bottom) / 4}]
      if {!(($load_y < $row_bottom && $driver_y > $row_bottom + $quarter) || ($load_y > $row_top && $driver_y < $row_top - $quarter))} continue
      set pin [get_pins -quiet [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "channel repeaters: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend crossing $iterm
      }
    }
    if {[llength $crossing] == 0} continue
    foreach iterm $crossing {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set channel [lindex $channels 0]
      foreach candidate $channels {
        if {abs($candidate - ($driver_x + $load_x) / 2) < abs($channel - ($driver_x + $load_x) / 2)} {
          set channel $candidate
        }
      }
      # Names go on from those of earlier rounds.
      while {[$::block findInst channel_repeater_$index] ne "NULL" || [$::block findNet channel_repeater_${index}_net] ne "NULL"} {
        incr index
      }
      set name channel_repeater_$index
      set repeater [odb::dbInst_create $::block $master $name]
      set low [expr {max($row_bottom, min($row_top, min($driver_y, $load_y)))}]
      set high [expr {max($row_bottom, min($row_top, max($driver_y, $load_y)))}]
      $repeater setLocation $channel [expr {($low + $high) / 2}]
      $repeater setPlacementStatus PLACED
      set out [odb::dbNet_create $::block ${name}_net]
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $out
      $iterm disconnect
      $iterm connect $out
      incr added
    }
  }
  puts "channel repeaters: $added repeaters of $master_name"
}
