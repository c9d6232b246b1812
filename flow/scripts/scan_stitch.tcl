# ============================================================================
# scan_stitch.tcl
# Scan chains by clock and location
# ============================================================================
# SCAN_CHAINS names the chains of each clock (clk=12,13,14 mgmt_clk=15).
# The flops of one clock are cut into as many vertical slices as it has
# chains. Each slice is walked north in bands along its west half and back
# south along its east half, so that a chain starts and ends near the south
# edge, where its ports are. ASAP7 scan flops have only QN, so each link
# inverts.
#
# With SCAN_PORTS_FOLLOW = 1 (the top), a chain's ports then move along the
# south edge to stand under its first and last flops, so that each port's
# wire runs straight down over the partition row on M7. From ports east of
# the frame partition, chain 12's last flop 200 um to the west reached its
# port around the frame partition, with 340.7 ps of slew at SS against
# 320 ps at the repeater east of it, and missed the port's output budget
# by 1.4 ps (run R33).

source $::env(FLOW_DIR)/scripts/scan_clock.tcl

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port moves to the M5 track on the south edge nearest under the flop,
# 2 um clear of every other pin on that edge.
proc mse_follow_port {bterm inst} {
  global block dbu
  set track [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set clear [expr {round(2.0 * $dbu)}]
  set core [$block getCoreArea]
  set taken {}
  foreach other [$block getBTerms] {
    if {[$other getName] eq [$bterm getName]} continue
    foreach pin [$other getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] == 0} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  lassign [$inst getLocation] x y
  set base [expr {$x / $track * $track + $offset}]
  for {set step 0} {$step < 4000} {incr step} {
    foreach candidate [list [expr {$base + $step * $track}] [expr {$base - $step * $track}]] {
      if {$candidate < [$core xMin] || $candidate > [$core xMax]} continue
      set free 1
      foreach other $taken {
        if {abs($other - $candidate) < $clear} {
          set free 0
          break
        }
      }
      if {$free} {
        set microns [expr {$candidate / double($dbu)}]
        place_pin -pin_name [$bterm getName] -layer M5 -location [list $microns 0] \
          -force_to_die_boundary -placed_status
        puts "scan_stitch: [$bterm getName] at x = $microns um, under [$inst getName]"
        return
      }
    }
  }
  error "scan_stitch: no free place on the south edge for [$bterm getName]"
}

set flops_of {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict lappend flops_of [clock_source [$inst findITerm CLK]] $inst
  }
}

set band [expr {round(5.0 * $dbu)}]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry =] clock chain_list
  set chains [split $chain_list ,]
  if {![dict exists $flops_of $clock]} {
    error "scan_stitch: no scan flop is clocked by $clock"
  }
  set flops {}
  foreach inst [dict get $flops_of $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set count [llength $chains]

  for {set c 0} {$c < $count} {incr c} {
    set chain [lindex $chains $c]
    set slice [lrange $flops [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]

    # walk the slice north in its west half and south in its east half
    set half [expr {[llength $slice] / 2}]
    set ordered {}
    set position 0
    foreach item $slice {
      lassign $item x y inst
      set row [expr {$y / $band}]
      if {$position < $half} {
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
      } else {
        lappend ordered [list [expr {2000000 - $row}] [expr {$row % 2 ? $x : -$x}] $inst]
      }
      incr position
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

    # A chain's first and last flops are port registers, whose clocks must
    # stand close to the others'. Flops south of SCAN_MIDDLE_BELOW (um), such
    # as the top's partition reset register in the strip, on a clock branch
    # of their own 77 ps after the other port registers (run R14), go to
    # the middle of their chain instead.
    if {[info exists ::env(SCAN_MIDDLE_BELOW)]} {
      set limit [expr {round($::env(SCAN_MIDDLE_BELOW) * $dbu)}]
      set inner {}
      set outer {}
      foreach item $ordered {
        lassign [[lindex $item 2] getLocation] x y
        if {$y < $limit} {
          lappend inner $item
        } else {
          lappend outer $item
        }
      }
      set half [expr {[llength $outer] / 2}]
      set ordered [concat [lrange $outer 0 [expr {$half - 1}]] $inner [lrange $outer $half end]]
    }

    # scan input port
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $previous
    }

    foreach item $ordered {
      set inst [lindex $item 2]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $inst QN]
    }

    # scan output port, released from its tie-off
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$output_port getNet]
    if {$old ne "NULL"} {
      $output_port disconnect
      set driver [$old getFirstOutput]
      if {$driver ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 0} {
        odb::dbInst_destroy [$driver getInst]
      }
      if {[$old getITermCount] == 0 && [$old getBTermCount] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $output_port connect $previous
    puts "scan_stitch: chain $chain on $clock has [llength $ordered] flops"
    if {[info exists ::env(SCAN_PORTS_FOLLOW)] && $::env(SCAN_PORTS_FOLLOW)} {
      mse_follow_port $input_port [lindex $ordered 0 2]
      mse_follow_port $output_port [lindex $ordered end 2]
    }
  }
  dict unset flops_of $clock
}

dict for {clock flops} $flops_of {
  error "scan_stitch: [llength $flops] scan flops on clock '$clock' have no chain"
}
