# ============================================================================
# port_repeaters.tcl
# A repeater halfway along the long wires from input port buffers
# ============================================================================
# At the top, the frame input's port buffers stand at the west edge and
# drive about 150 um of band wire to the frame partition's pins, which
# reached them with 165 ps of slew at SS; flat, the partition's first
# buffer then took 42 ps where its own sign-off reads 25 ps, and the wire
# 55 ps (run R26). Each input port named in PORT_REPEATER_PORTS whose port
# buffer drives loads more than PORT_REPEATER_MIN um away (Manhattan, to
# their centre) gets a repeater of the cell PORT_REPEATER_CELL halfway
# there, which takes over all of the port buffer's loads. Placement
# legalizes it and the repair that follows may size it.
proc mse_port_repeaters {patterns master_name minimum} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port repeaters: no cell $master_name"
  }
  set dbu [$::block getDbUnitsPerMicron]
  set added 0
  set matched 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    incr matched
    set port_net [$bterm getNet]
    set buffers [$port_net getITerms]
    if {[llength $buffers] != 1} {
      error "port repeaters: port $name drives [llength $buffers] pins, not one port buffer"
    }
    set buffer [[lindex $buffers 0] getInst]
    set out [[$buffer findITerm Y] getNet]
    if {$out eq "NULL"} {
      error "port repeaters: port buffer [$buffer getName] of $name drives nothing"
    }
    set loads {}
    set x 0
    set y 0
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      lappend loads $iterm
    }
    if {![llength $loads]} {
      error "port repeaters: port buffer [$buffer getName] of $name has no load"
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$distance <= $minimum} continue
    set repeater_name port_repeater_$added
    set repeater [odb::dbInst_create $::block $master $repeater_name]
    $repeater setLocation [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]
    $repeater setPlacementStatus PLACED
    set repeated [odb::dbNet_create $::block ${repeater_name}_net]
    [$repeater findITerm A] connect $out
    [$repeater findITerm Y] connect $repeated
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $repeated
    }
    incr added
  }
  if {!$matched} {
    error "port repeaters: no input port matches $patterns"
  }
  puts "port repeaters: $added repeaters of $master_name on $matched ports"
}
