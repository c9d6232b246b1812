# ============================================================================
# report_channels.tcl
# Channel widths around the partitions at the top
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
set stage [expr {[info exists ::env(PHYS_STAGE)] ? $::env(PHYS_STAGE) : "final"}]
set limit [expr {[info exists ::env(PHYS_CHANNEL_MAX_UM)] ? $::env(PHYS_CHANNEL_MAX_UM) : 12.0}]
set path $root/build/flow/mse_tx/$stage.odb
if {[info exists ::env(PHYS_DB_mse_tx)]} {
  set path $::env(PHYS_DB_mse_tx)
}
if {![file exists $path]} {
  puts "FAIL mse_tx: no database $path"
  puts "report_channels: 1 failed"
  exit 1
}

set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Objects
# ============================================================================
# Boxes are {x0 y0 x1 y1} in database units. The die edges are boxes of no
# width, and the notch is the placement blockage that reaches the die's
# northeast corner.
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set objects [dict create \
  "west edge"  [list $die_x0 $die_y0 $die_x0 $die_y1] \
  "east edge"  [list $die_x1 $die_y0 $die_x1 $die_y1] \
  "south edge" [list $die_x0 $die_y0 $die_x1 $die_y0] \
  "north edge" [list $die_x0 $die_y1 $die_x1 $die_y1]]

set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] == $die_x1 && [$box yMax] == $die_y1} {
    dict set objects notch $corners
  } else {
    lappend keepouts $corners
  }
}

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set objects [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] in {mse_lane mse_frame}} {
    lappend partitions [list [$box xMin] [$inst getName]]
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

# ============================================================================
# Partition row
# ============================================================================
set channels {}
set partitions [lsort -integer -index 0 $partitions]
for {set i 1} {$i < [llength $partitions]} {incr i} {
  set west [lindex $partitions [expr {$i - 1}] 1]
  set east [lindex $partitions $i 1]
  lassign [dict get $objects $west] west_x0 west_y0 west_x1 west_y1
  lassign [dict get $objects $east] east_x0 east_y0 east_x1 east_y1
  if {[overlap $west_y0 $west_y1 $east_y0 $east_y1] > 0} {
    dict set channels [list $west $east] [list row [expr {$east_x0 - $west_x1}]]
  }
}

# ============================================================================
# Keep-out channels
# ============================================================================
# The floorplan keeps logic out of every channel with a placement blockage.
# The objects that face each other across a blockage bound its channel, and
# their own boxes give the width, so a moved macro shows even where the
# blockage stayed behind. An object is hidden when another one stands between
# it and the blockage over part of its span.
proc facing {objects channel across} {
  set along [expr {1 - $across}]
  set low_index $across
  set high_index [expr {$across + 2}]
  set center [expr {([lindex $channel $low_index] + [lindex $channel $high_index]) / 2.0}]
  set channel_low [lindex $channel $along]
  set channel_high [lindex $channel [expr {$along + 2}]]

  set below {}
  set above {}
  dict for {name box} $objects {
    if {[overlap [lindex $box $along] [lindex $box [expr {$along + 2}]] $channel_low $channel_high] <= 0} {
      continue
    }
    if {[lindex $box $high_index] <= $center} {
      dict set below $name $box
    } elseif {[lindex $box $low_index] >= $center} {
      dict set above $name $box
    }
  }

  set sides {}
  foreach side [list $below $above] direction {1 -1} {
    set visible {}
    dict for {name box} $side {
      set span_low [expr {max([lindex $box $along], $channel_low)}]
      set span_high [expr {min([lindex $box [expr {$along + 2}]], $channel_high)}]
      set hidden 0
      dict for {other other_box} $side {
        if {$other eq $name || [overlap [lindex $other_box $along] [lindex $other_box [expr {$along + 2}]] $span_low $span_high] <= 0} {
          continue
        }
        if {$direction > 0 && [lindex $other_box $low_index] >= [lindex $box $high_index]} {
          set hidden 1
        }
        if {$direction < 0 && [lindex $other_box $high_index] <= [lindex $box $low_index]} {
          set hidden 1
        }
      }
      if {!$hidden} {
        dict set visible $name $box
      }
    }
    lappend sides $visible
  }

  set pairs {}
  lassign $sides below above
  dict for {low_name low_box} $below {
    dict for {high_name high_box} $above {
      set low_span [list [expr {max([lindex $low_box $along], $channel_low)}] [expr {min([lindex $low_box [expr {$along + 2}]], $channel_high)}]]
      if {[overlap {*}$low_span [lindex $high_box $along] [lindex $high_box [expr {$along + 2}]]] > 0} {
        lappend pairs [list $low_name $high_name [expr {[lindex $high_box $low_index] - [lindex $low_box $high_index]}]]
      }
    }
  }
  return $pairs
}

set failures 0
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  set across [expr {$x1 - $x0 <= $y1 - $y0 ? 0 : 1}]
  set pairs [facing $objects $keepout $across]
  if {![llength $pairs]} {
    puts "FAIL keep-out at ([microns $x0], [microns $y0]): no object faces it on both sides"
    incr failures
  }
  foreach pair $pairs {
    lassign $pair low high width
    if {![dict exists $channels [list $low $high]]} {
      dict set channels [list $low $high] [list keep-out $width]
    }
  }
}

# ============================================================================
# Table
# ============================================================================
if {[llength $partitions] < 2} {
  puts "FAIL mse_tx: [llength $partitions] partitions in $path"
  incr failures
}
puts [format "Top channels on %s, limit %.1f um" $stage $limit]
puts [format "%-36s %-36s %-9s %10s  %s" "West or south" "East or north" Kind "Width um" Result]
dict for {pair entry} $channels {
  lassign $pair low high
  lassign $entry kind width
  set ok [expr {$width > 0 && [microns $width] <= $limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-36s %-36s %-9s %10.3f  %s" $low $high $kind [microns $width] [expr {$ok ? "PASS" : "FAIL"}]]
}

if {$failures} {
  puts "report_channels: $failures failed"
  exit 1
}
puts "report_channels: all passed"
