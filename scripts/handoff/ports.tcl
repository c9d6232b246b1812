# ============================================================================
# ports.tcl
# Port list of one level's hand-off netlist
# ============================================================================
suppress_msg 1212

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

set channel [open $::env(HANDOFF_PORTS) w]
foreach port [get_ports *] {
  puts $channel "[get_full_name $port] [get_property $port direction]"
}
close $channel
puts "ports [llength [get_ports *]]"
