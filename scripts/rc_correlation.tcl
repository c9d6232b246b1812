# ============================================================================
# rc_correlation.tcl
# Wire lengths, parasitics and endpoint slack of one stage
# ============================================================================
# Settings from the level's flow environment (make -C flow run)
foreach variable {BUILD_DIR FLOW_DIR SDC_FILE RC_STAGE RC_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts stderr "rc_correlation: $variable is not set"
    exit 1
  }
}
set stage $::env(RC_STAGE)
set out $::env(RC_OUT)
set layer_rc [expr {[info exists ::env(RC_LAYER_RC)] ? $::env(RC_LAYER_RC) : ""}]
# The global route is timed on its estimates, the routed database on the
# extraction that the first ECO round reads (RC_SPEF may name another).
switch -- $stage {
  grt   { set input_db $::env(BUILD_DIR)/5_1_grt.odb }
  route { set input_db $::env(BUILD_DIR)/5_2_route.odb }
  default {
    puts stderr "rc_correlation: RC_STAGE must be grt or route, not $stage"
    exit 1
  }
}
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "$::env(BUILD_DIR)/5_2_route.spef"}]
set needed [list $input_db $::env(SDC_FILE)]
if {$stage eq "route"} {
  lappend needed $spef
}
if {$layer_rc ne ""} {
  lappend needed $layer_rc
}
foreach path $needed {
  if {![file readable $path]} {
    puts stderr "rc_correlation: missing $path"
    exit 1
  }
}
file mkdir $out

# ============================================================================
# Design and parasitics, as the flow loads them
# ============================================================================
set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/load_corners.tcl
# A trial layer RC replaces every value of the platform's file.
if {$layer_rc ne ""} {
  source $layer_rc
}
set_propagated_clock [all_clocks]
mse_free_scan_enable

if {$stage eq "grt"} {
  # The estimate is written per corner as <name>_<corner>.spef.
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  mse_constraints_on_parasitics {estimate_parasitics -global_routing}
} else {
  proc mse_read_spef {spef} {
    foreach corner $::mse_corners {
      read_spef -corner $corner $spef
    }
  }
  mse_read_spef $spef
  mse_constraints_on_parasitics [list mse_read_spef $spef]
}
mse_report_slack "$stage[expr {$layer_rc ne "" ? " with [file tail $layer_rc]" : ""}]"

# Every net with wires (route) or guides (grt) must have parasitics: a net
# left without them would pass for a good correlation.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated]} {
  puts stderr "rc_correlation: parasitic annotation report not understood, see $out/annotation.rpt"
  exit 1
}
set unread {}
if {$unannotated > 0} {
  foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [regexp {^(Found|Parasitic|Report)} $pin]} continue
    lappend unread $pin
  }
  set nets_unread 0
  foreach pin $unread {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $pin]
      set net [expr {$bterm ne "NULL" ? [$bterm getNet] : "NULL"}]
    }
    if {$net eq "NULL"} continue
    if {($stage eq "route" && [$net getWire] ne "NULL")
        || ($stage eq "grt" && [llength [$net getGuides]] > 0)} {
      puts stderr "rc_correlation: no parasitics for routed net [$net getName] (driver $pin)"
      incr nets_unread
    }
  }
  if {$nets_unread > 0} {
    exit 1
  }
}

# ============================================================================
# Endpoint slack
# ============================================================================
# Setup at the slow corner and hold at the fast one, one path per endpoint,
# with the arrival at the startpoint (the launch clock, or the input delay
# that counts from the mean clock arrival) and at the endpoint.
foreach {check delay corner} {setup max slow hold min fast} {
  set channel [open $out/slack_$check.csv w]
  puts $channel "endpoint,startpoint,slack_ps,launch_ps,arrival_ps"
  foreach path [find_timing_paths -path_delay $delay -scenes $corner \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set points [get_property $path points]
    puts $channel [join [list [get_full_name [get_property $path endpoint]] \
                           [get_full_name [get_property $path startpoint]] [get_property $path slack] \
                           [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]] ,]
  }
  close $channel
}

# ============================================================================
# Wire length per layer
# ============================================================================
# Routed: the length of the wire segments on each layer and the number of
# vias in each cut layer, from the database's wires. Global route: the guides, whose boxes are
# one global cell wide, so a box's length less its width is the wire that
# the estimate puts between global cell centres.
set tech [[ord::get_db] getTech]
# One decoder serves every net; deleting it crashed OpenROAD.
set decoder [odb::new_dbWireDecoder]
set channel [open $out/wires_$stage.csv w]
puts $channel "net,type,layer,length_um,vias"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set lengths [dict create]
  set vias [dict create]
  if {$stage eq "route"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set level 0
    set previous {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set level [[$decoder getLayer] getRoutingLevel]
          set previous {}
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {[llength $previous] == 2} {
            dict incr lengths M$level [expr {abs([lindex $point 0] - [lindex $previous 0])
                                             + abs([lindex $point 1] - [lindex $previous 1])}]
          }
          set previous $point
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          set above [[$decoder getLayer] getRoutingLevel]
          dict incr vias V[expr {min($level, $above)}]
          set level $above
        }
    }
  } else {
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    foreach guide $guides {
      set box [$guide getBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$guide getLayer] getName] [expr {abs($width - $height)}]
    }
  }
  dict for {layer length} $lengths {
    puts $channel [format "%s,%s,%s,%.3f,0" $name $type $layer [expr {double($length) / $dbu}]]
  }
  dict for {cut count} $vias {
    puts $channel "$name,$type,$cut,0,$count"
  }
}
close $channel

# ============================================================================
# Layer RC in use
# ============================================================================
# The estimator holds them in ohm/m and F/m.
set scene [sta::find_scene slow]
set channel [open $out/layer_rc_$stage.csv w]
puts $channel "layer,resistance_ohm_per_m,capacitance_f_per_m"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  puts $channel "[$layer getName],[est::layer_resistance $layer $scene],[est::layer_capacitance $layer $scene]"
}
puts $channel "signal,[est::wire_signal_resistance $scene],[est::wire_signal_capacitance $scene]"
puts $channel "clock,[est::wire_clk_resistance $scene],[est::wire_clk_capacitance $scene]"
close $channel
puts "rc_correlation: $stage tables in $out"
