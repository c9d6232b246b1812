# ============================================================================
# timing_model.tcl
# Liberty timing model of one level at one corner
# ============================================================================
# Each corner gets a session of its own, since with several loaded every
# view gets the slow clock-to-output.
source [file dirname [info script]]/load.tcl

read_sdc $::env(HANDOFF_MODEL_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_LEVEL) \
  $::env(HANDOFF_LIB)
