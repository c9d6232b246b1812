# ============================================================================
# report_slvt.tcl
# SLVT share of the standard cells per level
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
set stage [expr {[info exists ::env(PHYS_STAGE)] ? $::env(PHYS_STAGE) : "final"}]
set limit [expr {[info exists ::env(PHYS_SLVT_MAX_PCT)] ? $::env(PHYS_SLVT_MAX_PCT) : 28.0}]
set levels {mse_lane mse_frame mse_tx}

# ============================================================================
# Cell counts
# ============================================================================
# Taps, fillers and decaps are physical only, and macros (SRAMs and the
# partitions at the top) are not standard cells, so none of them count.
set failures 0
set counts {}
set instances {}
foreach level $levels {
  if {[info exists ::env(PHYS_DB_$level)]} {
    set path $::env(PHYS_DB_$level)
  } else {
    set path $root/build/flow/$level/$stage.odb
  }
  if {![file exists $path]} {
    puts "FAIL $level: no database $path"
    incr failures
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]

  set cells 0
  set slvt 0
  set copies {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr copies $name
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  dict set counts $level [list $cells $slvt $path]
  dict set instances $level $copies
}

# ============================================================================
# Whole design
# ============================================================================
# Each partition counts once for every copy that the top places.
if {[dict exists $counts mse_tx]} {
  lassign [dict get $counts mse_tx] total_cells total_slvt
  set complete 1
  dict for {master copies} [dict get $instances mse_tx] {
    if {$master ni $levels} {
      continue
    }
    if {![dict exists $counts $master]} {
      set complete 0
      continue
    }
    lassign [dict get $counts $master] cells slvt
    set total_cells [expr {$total_cells + $copies * $cells}]
    set total_slvt [expr {$total_slvt + $copies * $slvt}]
  }
  if {$complete} {
    dict set counts "all levels" [list $total_cells $total_slvt "top with every partition copy"]
  }
}

# ============================================================================
# Table
# ============================================================================
puts [format "SLVT share on %s, limit %.1f%%" $stage $limit]
puts [format "%-12s %10s %10s %8s  %-6s %s" Level Cells SLVT Share Result Database]
dict for {level entry} $counts {
  lassign $entry cells slvt path
  if {$cells == 0} {
    puts [format "%-12s %10d %10d %8s  %-6s %s" $level 0 0 - FAIL $path]
    incr failures
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  set result [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  puts [format "%-12s %10d %10d %7.2f%%  %-6s %s" $level $cells $slvt $share $result $path]
}

if {$failures} {
  puts "report_slvt: $failures failed"
  exit 1
}
puts "report_slvt: all passed"
