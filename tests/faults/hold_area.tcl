# ----------------------------------------------------------------------
# hold_area.tcl  Block with too much hold-buffer area
# ----------------------------------------------------------------------

# The cell check must fail on the database written here, since its hold
# buffers take more than 8% of the standard-cell area. Unconnected BUFx2
# cells, named as repair_timing -hold names its buffers, are placed at
# the core's corner until they take 10%.
set target 10.0

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CELLS_DB)
set block  [[$db getChip] getBlock]
set master [$db findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "hold_area.tcl: no BUFx2_ASAP7_75t_R in $::env(CELLS_DB)"
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}

set cell_area 0.0
set hold_area 0.0
set index     0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    set hold_area [expr {$hold_area + [area [$inst getMaster]]}]
    set index [expr {max($index, $number)}]
  }
}
if {$cell_area == 0} {
  error "hold_area.tcl: no standard cells in $::env(CELLS_DB)"
}

set core  [$block getCoreArea]
set added 0
while {100.0 * $hold_area / $cell_area < $target} {
  set inst [odb::dbInst_create $block $master hold[incr index]]
  if {$inst eq "NULL"} {
    error "hold_area.tcl: cannot add hold$index"
  }
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set cell_area [expr {$cell_area + [area $master]}]
  set hold_area [expr {$hold_area + [area $master]}]
  incr added
}
puts [format "hold_area.tcl: %d buffers added, hold-buffer area %.1f%%" $added [expr {100.0 * $hold_area / $cell_area}]]

odb::write_db $db $::env(FAULT_DB)
