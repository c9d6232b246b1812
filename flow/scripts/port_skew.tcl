# ============================================================================
# port_skew.tcl
# Port registers back into the window around the mean clock arrival
# ============================================================================
# Sign-off holds every register on a port path within 5% of the period of
# its clock's mean arrival, at every corner. The top's tree is balanced as a
# whole, and a port register at the late end of its leaf came 43.9 ps after
# the mean against 42.7 ps (run R23). A port register of one of the named
# clock roots that lies more than `window` ps from the mean moves to the
# leaf net (a net that feeds no further clock buffer) within `radius` um,
# behind the same clock gate, that clocks it nearest the mean, if that
# brings it within `accept` ps and at least 5 ps nearer, and the paths on
# the side that the move shortens keep 5 ps of setup; an early one with no
# such leaf gets a delay buffer of its own. The stage's hold repair
# follows. A first version took trunk nets too, and the two registers it
# hung on one gave that net's flop 87.3 ps of clock slew at TT (run R24).
#
# Needs clock_nets.tcl (clock_root), block_clocks.tcl (mse_clock_buffer,
# mse_pin_arrival) and useful_skew.tcl (the register, slack and mean
# queries). The caller legalizes the new buffers.

# Flops on the paths from and to the level's ports, but for the test
# controls, as a dict of name to instance
proc mse_port_flops {} {
  set found [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[sta::get_fanout -from $inputs -flat -endpoints_only]
  }
  set outputs [all_outputs]
  if {[llength $outputs]} {
    lappend pins {*}[sta::get_fanin -to $outputs -flat -startpoints_only]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set found [$inst getName] $inst
  }
  return $found
}

# Net that a clock net's buffers start from: the clock gate's output, an
# inverter's output or the root. A register moves only between leaf nets
# with the same one, so that it keeps its gate and its clock edge.
proc mse_port_skew_domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# Whether a clock net feeds further clock buffers (a trunk, not a leaf)
proc mse_clock_net_drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops that the tree builder hung on a trunk net, which runs to leaf
# buffers across the band: on the top's tree of run R24 one flop on such a
# net had 87.3 ps of clock slew at TT against 60 ps. Each such flop whose
# clock slew at the slow corner exceeds `limit` ps gets a BUFx4 of its own
# beside it on that net, which gives it a clean edge and clocks it one
# buffer later, nearer the leaves.
proc mse_trunk_flops {limit} {
  set moved 0
  set index 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    if {![mse_clock_net_drives_buffers $net]} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      set box [$inst getBBox]
      # Names go on from those of earlier rounds.
      while {[$::block findInst trunk_flop_$index] ne "NULL" || [$::block findNet trunk_flop_${index}_net] ne "NULL"} {
        incr index
      }
      set name trunk_flop_$index
      set out [mse_clock_buffer $name $::mse_delay_buffer $net \
                 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [$::block getDbUnitsPerMicron]}]]
      $iterm disconnect
      $iterm connect $out
      puts [format "trunk flops: %s on %s, clock slew %.1f ps, behind %s" [$inst getName] [$net getName] $slew $name]
      incr moved
    }
  }
  puts "trunk flops: $moved flops behind buffers of their own"
  return $moved
}

# Leaf nets of one clock domain within `radius` um of a point, each with
# the clock arrival at one of its flops, as a list of {net arrival}
proc mse_port_skew_leaves {domain x y radius} {
  set reach [expr {$radius * $::dbu}]
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[mse_clock_net_drives_buffers $net]} continue
    set sink ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $x) <= $reach
          && abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $reach} {
        set sink $inst
        break
      }
    }
    if {$sink eq "" || [mse_port_skew_domain $net] ne $domain} continue
    lappend found [list $net [mse_pin_arrival [$sink getName]/CLK]]
  }
  return $found
}

proc mse_port_skew {roots window accept radius} {
  set step $::mse_skew_step
  set means [mse_skew_means]
  set flops [mse_port_flops]
  puts "port skew: [dict size $flops] port registers"

  set delays [dict create]
  set moves {}
  set over 0
  dict for {name inst} $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set root [[clock_root $net 1] getName]
    if {$root ni $roots || ![dict exists $means $root]} continue
    set mean [dict get $means $root]
    set arrival [mse_pin_arrival $name/CLK]
    set offset [expr {$arrival - $mean}]
    if {abs($offset) <= $window} continue
    incr over
    # the nearby leaf net that clocks it nearest the mean
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_offset $offset
    foreach leaf [mse_port_skew_leaves [mse_port_skew_domain $net] $x $y $radius] {
      lassign $leaf leaf_net leaf_arrival
      set leaf_offset [expr {$leaf_arrival - $mean}]
      if {abs($leaf_offset) < abs($best_offset)} {
        set best $leaf_net
        set best_offset $leaf_offset
      }
    }
    set setup_in [get_property [get_pins $name/D] slack_max]
    if {$setup_in eq "" || $setup_in eq "INF"} {
      set setup_in 1e30
    }
    set out_setup [mse_skew_out_slack $inst]
    set earlier [expr {$offset - $best_offset}]
    if {$best ne "" && abs($best_offset) <= $accept && abs($best_offset) <= abs($offset) - 5.0
        && ($earlier <= 0 || $setup_in >= $earlier + 5.0)
        && ($earlier >= 0 || $out_setup >= -$earlier + 5.0)} {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $best
      lappend moves [list $iterm $net]
      puts [format "port skew: %s %+.1f ps from the mean, moved to %s at %+.1f ps" \
              $name $offset [$best getName] $best_offset]
      continue
    }
    if {$offset < 0 && $offset + $step <= $window && $out_setup >= $step + 5.0} {
      # early, with no leaf near enough: a delay buffer of its own
      dict lappend delays [$net getName] [$inst findITerm CLK]
      puts [format "port skew: %s %+.1f ps from the mean, delayed" $name $offset]
      continue
    }
    puts [format "port skew: %s %+.1f ps from the mean, left (best leaf %+.1f ps, setup in %.1f ps)" \
            $name $offset $best_offset $setup_in]
  }

  set names {}
  set index 0
  dict for {net_name pins} $delays {
    set net [$::block findNet $net_name]
    set first [[lindex $pins 0] getInst]
    set box [$first getBBox]
    set name port_skew_$index
    incr index
    set out [mse_clock_buffer $name $::mse_delay_buffer $net \
               [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $out
    }
    lappend names $name
  }
  puts "port skew: $over port registers outside $window ps, [llength $moves] moved, [llength $names] delay buffers"
  return [list [llength $moves] [llength $names]]
}
