# ----------------------------------------------------------------------
# slvt_swap.tcl  Block with too many cells swapped to SLVT
# ----------------------------------------------------------------------

# The cell check must fail on the database written here, since its SLVT
# share passes 28%. Standard cells take their SLVT twin in database
# order until 35% of them are SLVT.
set target 35.0

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CELLS_DB)
set block [[$db getChip] getBlock]

set cells {}
set slvts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvts
  }
}
if {[llength $cells] == 0} {
  error "slvt_swap.tcl: no standard cells in $::env(CELLS_DB)"
}

set swapped 0
foreach inst $cells {
  if {100.0 * $slvts / [llength $cells] >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr slvts
    incr swapped
  }
}
set share [expr {100.0 * $slvts / [llength $cells]}]
if {$share < $target} {
  error [format "slvt_swap.tcl: SLVT share only %.1f%% after %d swaps" $share $swapped]
}
puts [format "slvt_swap.tcl: %d cells swapped, SLVT share %.1f%%" $swapped $share]

odb::write_db $db $::env(FAULT_DB)
