# ============================================================================
# edge_pins.tcl
# Procedures to spread pins along an edge
# ============================================================================
# Chain pins of every partition share one slot per bus field and bit, so the
# near side of a lane, its far side and the frame partition's chain edges
# line up across each channel. The key drops the direction and side.
proc pin_key {name} {
  regsub -all {_(in|out|west|east)_} $name {_} key
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $key -> field bit
  if {$bit eq ""} {
    set bit 0
  }
  set rank [lsearch -exact {bc blk ct ph} [lindex [split $field _] 0]]
  return [list $rank $field $bit $name]
}

# Spreads names evenly over [first, last] of one edge, in the given order,
# alternating over the layers, each pin on a track of its layer. An inner
# edge, such as the notch's, is given by its coordinate.
proc place_edge {edge names layers first last {line ""}} {
  global block tech die dbu
  set count [llength $names]
  set layer_count [llength $layers]
  set span [expr {$last - $first}]
  foreach layer_name $layers {
    set index [lsearch $layers $layer_name]
    set names_on($layer_name) {}
    for {set i $index} {$i < $count} {incr i $layer_count} {
      lappend names_on($layer_name) [lindex $names $i]
    }
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set origin [lindex $tracks 0]
    set number [llength $names_on($layer_name)]
    if {$number == 0} {
      continue
    }
    set step [expr {max(2, int($span / $number / $pitch)) * $pitch}]
    if {($number - 1) * $step > $span} {
      error "pins: $number pins on $layer_name do not fit $edge edge span [expr {$span / double($dbu)}] um"
    }
    set start [expr {$first + ($span - ($number - 1) * $step) / 2}]
    set start [expr {$origin + int(ceil(double($start - $origin) / $pitch)) * $pitch}]
    set position $start
    foreach name $names_on($layer_name) {
      switch $edge {
        west  { set location [list [$die xMin] $position] }
        east  { set location [list [$die xMax] $position] }
        south { set location [list $position [$die yMin]] }
        north { set location [list $position [$die yMax]] }
      }
      if {$line ne ""} {
        set location [expr {$edge in {west east} ? [list $line $position] : [list $position $line]}]
      }
      set microns [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      if {$line eq ""} {
        place_pin -pin_name $name -layer $layer_name -location $microns -force_to_die_boundary -placed_status
      } else {
        place_pin -pin_name $name -layer $layer_name -location $microns -placed_status
        # A pin on an inner edge is centred on the line, so half of it lies
        # in the notch, which must stay free on every layer. It is moved
        # back by that half.
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set overhang [expr {$edge in {west east} ? [$box xMax] - $line : [$box yMax] - $line}]
        if {$overhang > 0} {
          set location [expr {$edge in {west east} ? [list [expr {$line - $overhang}] $position] : [list $position [expr {$line - $overhang}]]}]
          set microns [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
          place_pin -pin_name $name -layer $layer_name -location $microns -placed_status
        }
      }
      set position [expr {$position + $step}]
    }
  }
}
