# ============================================================================
# outline_lef.tcl
# LEF abstract of the top with its L-shaped outline
# ============================================================================
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ============================================================================
# Notch
# ============================================================================
# The floorplan obstructs the notch on every routing layer, so its corner is
# read from the obstructions that reach the die's northeast corner.
set corners {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend corners [list [$box xMin] [$box yMin]]
  }
}
set corners [lsort -unique $corners]
if {[llength $corners] != 1} {
  error "outline_lef: expected one notch corner, found [llength $corners]: $corners"
}
lassign [lindex $corners 0] notch_x notch_y
puts "notch from [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] um"

proc microns {value} {
  return [format %g [expr {$value / double($::dbu)}]]
}

# The south leg across the whole width, and the west leg above it
set legs [list \
  [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
  [list [$die xMin] $notch_y $notch_x [$die yMax]]]

# ============================================================================
# Abstract
# ============================================================================
set bloated $::env(HANDOFF_WORK)/mse_tx_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

set channel [open $bloated]
set lines [split [read $channel] \n]
close $channel

# Each layer's obstruction covers the whole square. It is cut to the two
# legs. An OVERLAP layer polygon would state the L more directly, but the
# kit's technology LEF defines no OVERLAP layer, and OpenROAD then drops the
# whole OBS section of the macro, so the obstructions alone carry the L.
set output {}
set in_obs 0
set layers 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$in_obs && $line eq "  END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s+LAYER\s+(\S+)\s*;} $line]} {
    incr layers
  } elseif {$in_obs && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    foreach leg $legs {
      lassign $leg lx1 ly1 lx2 ly2
      set cx1 [expr {max(round($x1 * $dbu), $lx1)}]
      set cy1 [expr {max(round($y1 * $dbu), $ly1)}]
      set cx2 [expr {min(round($x2 * $dbu), $lx2)}]
      set cy2 [expr {min(round($y2 * $dbu), $ly2)}]
      if {$cx1 < $cx2 && $cy1 < $cy2} {
        lappend output [format "     RECT  %s %s %s %s ;" \
          [microns $cx1] [microns $cy1] [microns $cx2] [microns $cy2]]
      }
    }
    continue
  } elseif {$in_obs && [string trim $line] ne ""} {
    error "outline_lef: unexpected line in the obstructions: $line"
  }
  lappend output $line
}
if {$layers == 0} {
  error "outline_lef: the abstract has no obstructions"
}
puts "obstructions cut to the L on $layers layers"

set channel [open $::env(HANDOFF_LEF) w]
puts -nonewline $channel [join $output \n]
close $channel
