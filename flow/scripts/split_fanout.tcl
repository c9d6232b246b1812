# ============================================================================
# split_fanout.tcl
# A buffer for each group of a slow net's loads, on the routed parasitics
# ============================================================================
# The first ECO round's slew repair put one BUFx16f ahead of 76 slot
# registers of the frame partition, spread over 21 x 34 um; routed, its far
# loads had 416 ps of slew against 320 ps, and the next round's repair put a
# second BUFx16f beside the first, which left them at 485 ps (run R36): a
# stronger driver does not shorten the wire. Each signal net of more than
# ECO_SPLIT_FANOUT loads whose slowest load, on the routed parasitics, is
# over the repair's slew margin therefore has its loads cut into groups of
# at most that many by location (halved along the longer side of their box
# until each fits), and each group gets a buffer of ECO_SPLIT_BUFFER at its
# centre. The round's slew repair then sees the net from the driver to the
# new buffers, which has as many loads as there are groups.
proc mse_split_slow_group {iterms max_loads} {
  if {[llength $iterms] <= $max_loads} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] { lappend low [lindex $entry 1] }
  foreach entry [lrange $keyed $half end] { lappend high [lindex $entry 1] }
  return [concat [mse_split_slow_group $low $max_loads] [mse_split_slow_group $high $max_loads]]
}

proc mse_split_fanout {max_loads master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "split fanout: no cell $master_name"
  }
  set limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  # Every net is judged before any is changed, so that each reads the
  # routed parasitics.
  set selected {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
    set loads {}
    set driver ""
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    if {$driver eq "" || $clock || [llength $loads] <= $max_loads} continue
    if {[[[$driver getInst] getMaster] isBlock]} continue
    set worst 0.0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set pin [get_pins -quiet [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "split fanout: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $limit} {
      lappend selected $net $loads $worst
    }
  }
  set index 0
  set buffers 0
  foreach {net loads worst} $selected {
    set groups [mse_split_slow_group $loads $max_loads]
    foreach group $groups {
      while {[$::block findInst split_fanout_$index] ne "NULL" || [$::block findNet split_fanout_${index}_net] ne "NULL"} {
        incr index
      }
      set name split_fanout_$index
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $::block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $::block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
      }
      incr buffers
    }
    puts "split fanout: [$net getName], [llength $loads] loads, slowest [format %.1f $worst] ps, [llength $groups] groups"
  }
  puts "split fanout: [expr {[llength $selected] / 3}] nets, $buffers buffers of $master_name"
}
