# ----------------------------------------------------------------------
# handoff_netlist.tcl  Final netlist with and without supply pins
# ----------------------------------------------------------------------

read_db $::env(HANDOFF_DB)

# Fill, decap and tap cells carry no logic, so the plain netlist leaves
# them out. The netlist with supply pins keeps every cell for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
