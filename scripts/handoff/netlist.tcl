# ============================================================================
# netlist.tcl
# Timing netlist and master list of one level
# ============================================================================
suppress_message STA 1212

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# ============================================================================
# Masters
# ============================================================================
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] [$master getType]
}

# Fill, decap and tap cells have no Liberty view, and a timer warns on every
# instance of them, so they are left out of the netlist. The GDS keeps them.
set physical {}
dict for {name type} $masters {
  if {[get_lib_cells -quiet */$name] ne ""} {
    continue
  }
  if {![regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP.*)$} $type]} {
    error "netlist: $name ($type) has no Liberty view"
  }
  lappend physical $name
}
puts "physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

set channel [open $::env(HANDOFF_MASTERS) w]
foreach name [lsort [dict keys $masters]] {
  puts $channel "$name [dict get $masters $name]"
}
close $channel
