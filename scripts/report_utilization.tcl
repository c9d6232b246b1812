# ============================================================================
# report_utilization.tcl
# Partition utilization at the start and on the final database
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
set stage [expr {[info exists ::env(PHYS_STAGE)] ? $::env(PHYS_STAGE) : "final"}]
set tolerance [expr {[info exists ::env(PHYS_START_TOLERANCE)] ? $::env(PHYS_START_TOLERANCE) : 1.0}]
set targets {mse_lane 58.0 mse_frame 52.0}

# Standard-cell plus macro area over the core, in um2. Taps, fillers and
# decaps are left out, as in the outline's sizing rule.
proc utilization {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $core_area $cell_area $macro_area]
}

# ============================================================================
# Measurements
# ============================================================================
set failures 0
set rows {}
dict for {level target} $targets {
  set start_path $root/build/flow/$level/2_1_floorplan.odb
  if {[info exists ::env(PHYS_START_DB_$level)]} {
    set start_path $::env(PHYS_START_DB_$level)
  }
  set final_path $root/build/flow/$level/$stage.odb
  if {[info exists ::env(PHYS_DB_$level)]} {
    set final_path $::env(PHYS_DB_$level)
  }
  foreach path [list $start_path $final_path] {
    if {![file exists $path]} {
      puts "FAIL $level: no database $path"
      incr failures
    }
  }
  if {![file exists $start_path]} {
    continue
  }

  lassign [utilization $start_path] core_area cell_area macro_area
  if {$core_area <= 0} {
    puts "FAIL $level: no core area in $start_path"
    incr failures
    continue
  }
  set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set ok [expr {abs($start - $target) <= $tolerance}]
  if {!$ok} {
    incr failures
  }

  # Synthesis area is the netlist before scan flops replace the plain ones.
  set synth "-"
  set stat_file $root/build/flow/$level/synth_stat.txt
  if {[file exists $stat_file]} {
    set stream [open $stat_file]
    set text [read $stream]
    close $stream
    if {[regexp {Chip area for top module '\\?[^']*': ([0-9.]+)} $text -> synth_area]} {
      set synth [format %.1f%% [expr {100.0 * $synth_area / $core_area}]]
    }
  }

  set final "-"
  set drift "-"
  if {[file exists $final_path]} {
    lassign [utilization $final_path] final_core final_cells final_macros
    set final_share [expr {100.0 * ($final_cells + $final_macros) / $final_core}]
    set final [format %.1f%% $final_share]
    set drift [format %+.1f [expr {$final_share - $target}]]
  }
  lappend rows [list $level [format %.1f%% $target] [format %.1f $core_area] $synth [format %.2f%% $start] \
    [format %+.2f [expr {round(100 * ($start - $target)) / 100.0}]] $final $drift [expr {$ok ? "PASS" : "FAIL"}]]
}

# ============================================================================
# Table
# ============================================================================
puts [format "Utilization at the start (floorplan) and on %s, start within %.1f points of target" $stage $tolerance]
set columns "%-10s %7s %10s %7s %7s %7s %10s %7s  %s"
puts [format $columns Level Target "Core um2" Synth Start Dev $stage Dev Result]
foreach row $rows {
  puts [format $columns {*}$row]
}

if {$failures} {
  puts "report_utilization: $failures failed"
  exit 1
}
puts "report_utilization: all passed"
