# ----------------------------------------------------------------------
# eco_patches_dropped.tcl  Routed block saved after extraction
# ----------------------------------------------------------------------

# The wire check must fail on the database written here: the extraction
# drops the router's patches from the wires in memory, and the database
# is saved after it, as the ECO stage once did.
read_db $::env(ECO_FAULT_SOURCE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

write_db $::env(ECO_FAULT_DB)
