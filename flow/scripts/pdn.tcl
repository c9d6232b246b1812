# ============================================================================
# pdn.tcl
# Partition power grid, supply pins on M6
# ============================================================================
set input_db $::env(BUILD_DIR)/2_2_pins.odb
source $::env(FLOW_DIR)/scripts/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
# M5 and M6 straps cover the core at the level's strap pitch, and the M6
# straps are the partition's supply pins, which the top reaches from above.
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================
# The SRAMs' supply rails are on M4, under the core grid's M5 straps.
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -default \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen

write_db $::env(BUILD_DIR)/2_3_pdn.odb
