# ----------------------------------------------------------------------
# handoff_spef.tcl  Parasitics of the routed block from OpenRCX
# ----------------------------------------------------------------------

# The Liberty gives the units of the platform's layer resistances
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# Via resistances, as the flow's final report extracts
source $::env(HANDOFF_PLATFORM)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
