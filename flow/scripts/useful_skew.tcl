# ============================================================================
# useful_skew.tcl
# Later clocks for early registers that miss setup while their own paths
# have slack to give
# ============================================================================
# The tree builder balances the tree as a whole, and the registers at its
# early end capture up to 40 ps before the mean (run R20). A register whose
# input misses setup, whose own outputs have slack to give and whose input
# holds with room to spare gets its clock later by one delay buffer on its
# clock pin. Only registers clocked earlier than the mean of their clock
# qualify, and none is moved past the mean by more than the caller's
# `above_mean`, so that port registers stay in the sign-off window around
# the mean arrival. Each round drives the chosen registers of one clock net
# from one new buffer beside them, and is kept only if the total negative
# slack falls; otherwise its buffers are taken out again.
#
# Needs clock_nets.tcl (clock_root) and block_clocks.tcl (mse_clock_buffer,
# mse_pin_arrival).

# Delay of one buffer at the slow corner, in ps, as the rounds assume it
set ::mse_skew_step 18.0

# Instance of an endpoint pin and the flop's clock pin, or "" for a port,
# a macro or a clock gate
proc mse_skew_register {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    return ""
  }
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    return ""
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return $inst
}

# Worst setup (slack_max) or hold (slack_min) slack of the paths that a
# flop launches, in ps
proc mse_skew_out_slack {inst {property slack_max}} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst hold slack at a flop's data pin, in ps
proc mse_skew_hold_slack {inst} {
  set slack [get_property [get_pins [$inst getName]/D] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Total negative setup slack, in ps
proc mse_skew_tns {} {
  return [total_negative_slack -max]
}

# Mean clock arrival of every flop on each clock root, as a dict
proc mse_skew_means {} {
  set sums [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set root [[clock_root $net 1] getName]
    set arrival [mse_pin_arrival [get_full_name $pin]]
    dict update sums $root entry {
      if {![info exists entry]} { set entry {0.0 0} }
      lassign $entry sum count
      set entry [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    }
  }
  set means [dict create]
  dict for {root entry} $sums {
    lassign $entry sum count
    dict set means $root [expr {$sum / $count}]
  }
  return $means
}

# Takes out a round's changes: the buffers' loads go back to the buffer's
# input, and advanced clock pins back to their own net.
proc mse_skew_undo {names moves} {
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "useful skew: no buffer $name to take out"
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock pin of a flop and the buffer that drives its clock net, or "" when
# the net is driven by anything else (a clock gate, a port)
proc mse_skew_leaf_buffer {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return ""
  }
  return $buffer
}

# Each round moves the registers on the failing paths of one timing
# picture. A capture register at or before the mean gets a delay buffer; a
# launch register late against the mean moves from its leaf net to the net
# that feeds its leaf buffer, which clocks it earlier by that buffer's
# delay. Each move must leave the other side of the register with setup
# slack to give and hold with room to spare, and keep the register within
# `window` ps of the mean. The caller legalizes the new buffers.
proc mse_useful_skew {rounds window hold_margin} {
  set step $::mse_skew_step
  set total_buffers 0
  set total_moves 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set tns_before [mse_skew_tns]
    set wns_before [worst_slack -max]
    set means [mse_skew_means]

    # Endpoints and startpoints are read off the path ends before any other
    # timing query, which may free them.
    set pairs {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 \
                        -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
      lappend pairs [list [get_full_name [get_property $path_end startpoint]] \
                          [get_full_name [get_property $path_end endpoint]]]
    }
    puts "useful skew round $round: [llength $pairs] endpoints miss setup"

    set delays [dict create]
    set advances [dict create]
    set seen [dict create]
    foreach pair $pairs {
      lassign $pair start_name end_name
      # capture register: a delay buffer
      set inst [mse_skew_register $end_name]
      if {$inst ne "" && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        set net [[$inst findITerm CLK] getNet]
        set root [[clock_root $net 1] getName]
        if {[dict exists $means $root]} {
          set mean [dict get $means $root]
          set arrival [mse_pin_arrival [$inst getName]/CLK]
          if {[mse_skew_out_slack $inst] >= $step + 5.0
              && [mse_skew_hold_slack $inst] >= $hold_margin + $step / 2.0
              && $arrival + $step <= $mean + $window} {
            dict lappend delays [$net getName] [$inst findITerm CLK]
          }
        }
      }
      # launch register: one buffer earlier
      set inst [mse_skew_register $start_name]
      if {$inst ne "" && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        set buffer [mse_skew_leaf_buffer $inst]
        if {$buffer ne ""} {
          set net [[$inst findITerm CLK] getNet]
          set root [[clock_root $net 1] getName]
          if {[dict exists $means $root]} {
            set mean [dict get $means $root]
            set arrival [mse_pin_arrival [$inst getName]/CLK]
            set advance [expr {$arrival - [mse_pin_arrival [$buffer getName]/A]}]
            set hold_out [mse_skew_out_slack $inst slack_min]
            set setup_in [get_property [get_pins [$inst getName]/D] slack_max]
            if {$arrival > $mean && $arrival - $advance >= $mean - $window
                && $setup_in ne "" && $setup_in >= $advance + 5.0
                && $hold_out >= $hold_margin + $advance} {
              dict lappend advances [$net getName] [$inst findITerm CLK]
            }
          }
        }
      }
    }
    if {![dict size $delays] && ![dict size $advances]} {
      puts "useful skew round $round: no register qualifies"
      break
    }

    set names {}
    set moves {}
    set index 0
    dict for {net_name pins} $delays {
      set net [$::block findNet $net_name]
      set x 0
      set y 0
      foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $pins]
      # A later ECO round runs this step again on a database that already
      # holds the earlier rounds' buffers, so a taken name is skipped.
      while {[$::block findInst useful_skew_${round}_$index] ne "NULL"
             || [$::block findNet useful_skew_${round}_${index}_net] ne "NULL"} {
        incr index
      }
      set name useful_skew_${round}_$index
      incr index
      set out [mse_clock_buffer $name $::mse_delay_buffer $net \
                 [expr {$x / $count}] [expr {$y / $count}]]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $out
      }
      lappend names $name
    }
    dict for {net_name pins} $advances {
      set net [$::block findNet $net_name]
      set feed [[[$net getFirstOutput] getInst] findITerm A]
      set feed_net [$feed getNet]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $feed_net
        lappend moves [list $iterm $net]
      }
    }
    set tns_after [mse_skew_tns]
    set wns_after [worst_slack -max]
    if {$tns_after > $tns_before && $wns_after >= $wns_before - 1.0} {
      puts [format "useful skew round %d: %d delay buffers, %d registers advanced, worst %.1f to %.1f ps, TNS %.1f to %.1f ps" \
              $round [llength $names] [llength $moves] $wns_before $wns_after $tns_before $tns_after]
      incr total_buffers [llength $names]
      incr total_moves [llength $moves]
    } else {
      mse_skew_undo $names $moves
      puts [format "useful skew round %d: %d delay buffers and %d advanced registers taken back, worst %.1f to %.1f ps, TNS %.1f to %.1f ps" \
              $round [llength $names] [llength $moves] $wns_before $wns_after $tns_before $tns_after]
      break
    }
  }
  puts "useful skew: $total_buffers delay buffers, $total_moves registers advanced"
  return [list $total_buffers $total_moves]
}
