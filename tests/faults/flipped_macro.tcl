# ----------------------------------------------------------------------
# flipped_macro.tcl  Placed block with one tag-table macro mirrored
# ----------------------------------------------------------------------

# The floorplan check must fail on the database written here, since the
# pins of outbound bank 1 then face into its pair.
read_db $::env(PLACED_DB)

set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp outbound_bank1 [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr flipped
  }
}
if {$flipped != 1} {
  error "flipped_macro.tcl: outbound bank 1 not found"
}

write_db $::env(FAULT_DB)
