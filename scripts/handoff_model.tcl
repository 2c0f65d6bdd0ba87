# ----------------------------------------------------------------------
# handoff_model.tcl  Liberty timing model of the block, one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output. The SDC has no set_driving_cell, because the
# model would count the clock port's driver into every arc.
set corner $::env(HANDOFF_CORNER)

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design navelwort_trc
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

report_parasitic_annotation
write_timing_model -library_name navelwort_trc_[string tolower $corner] -cell_name navelwort_trc $::env(HANDOFF_LIB)
