# ============================================================================
# load.tcl
# One corner's Liberty, routed database and parasitics
# ============================================================================
suppress_message STA 1212

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
