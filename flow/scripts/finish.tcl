# ============================================================================
# finish.tcl
# Fill, supply connections and the final database, DEF and netlist
# ============================================================================
set input_db $::env(FINISH_DB)
set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/load_corners.tcl

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set final $::env(BUILD_DIR)/final
write_db  $final.odb
write_def $final.def
write_verilog $final.v

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
