# ============================================================================
# floorplan.tcl
# Partition outline, macros, taps and scan flops
# ============================================================================
source $::env(FLOW_DIR)/scripts/load.tcl

# ============================================================================
# Scan flops
# ============================================================================
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# ============================================================================
# Synthesis buffers
# ============================================================================
# The mapper buffers fanout without knowing wire lengths. The buffers go
# before the outline is sized, and placement repair buffers again from the
# placed wires.
remove_buffers

# ============================================================================
# Outline
# ============================================================================
# The height is the partition row's and the width follows from the area of
# the unbuffered scan netlist, macros included, at the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_height $::env(PARTITION_HEIGHT)
set core_height [expr {floor(($die_height - 2 * $margin_y) / 0.27) * 0.27}]
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $margin_x) / 0.432) * 0.432}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / 0.054) * 0.054}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Macros
# ============================================================================
# The SRAMs stand in a row centred on the south edge of the core, in R0 so
# that their pins on the west edge face the logic. Each keeps a pin channel
# to its west and a halo elsewhere, both free of cells.
set pin_channel $::env(MACRO_PIN_CHANNEL)
set halo $::env(MACRO_HALO)
set macros {}
set row_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$master getWidth] [$inst getName] $inst]
    set row_width [expr {$row_width + $pin_channel + [$master getWidth] / double($dbu) + $halo}]
  }
}
set x [expr {$margin_x + ($core_width - $row_width) / 2.0}]
set y [expr {$margin_y + $halo}]
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $macros]] {
  set inst [lindex $entry 2]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$x + $pin_channel}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create $block \
    [expr {[[$inst getBBox] xMin] - round($pin_channel * $dbu)}] \
    [expr {[[$inst getBBox] yMin] - round($halo * $dbu)}] \
    [expr {[[$inst getBBox] xMax] + round($halo * $dbu)}] \
    [expr {[[$inst getBBox] yMax] + round($halo * $dbu)}]
  set x [expr {$x + $width + $halo}]
}

# ============================================================================
# Taps
# ============================================================================
# Rows stop a pin channel short of each macro on both sides, so that no
# end cap falls inside a pin channel's blockage.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $pin_channel \
  -halo_width_y $halo

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
