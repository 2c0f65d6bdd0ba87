# ----------------------------------------------------------------------
# ir_network.tcl  Supply networks of the final block as SPICE decks
# ----------------------------------------------------------------------

read_db $::env(IR_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)

# Sheet and cut resistances
# The platform's RC rules, with M8 and M9 at M7's figure, as the
# specification's drop budget takes them
foreach {layer ohms} {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487
  V4 11.8   M5 0.463 V5 11.8   M6 0.380 V6 8.2   M7 0.401  V7 8.2
  M8 0.401  V8 6.3   M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power
# The power report gives each instance's total at the workload's
# activity. The macros' own Liberty power leaves out the specified 1.5 mW
# a tag-table macro and 1.0 mW a FIFO macro, which are added here.
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}

set report [open $::env(IR_POWER)]
set header [split [gets $report] \t]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
  error "ir_network.tcl: $::env(IR_POWER) has columns '$header'"
}

set count 0
set total 0.0
while {[gets $report line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set cell [lindex $fields 1]
  set watts [lindex $fields end]
  if {![info exists by_name($name)]} {
    error "ir_network.tcl: no instance $name in $::env(IR_DB)"
  }
  if {![string is double -strict $watts]} {
    error "ir_network.tcl: unparsed line '$line'"
  }
  switch -glob -- $cell {
    fakeregfile_128x64* { set watts [expr {$watts + 1.5e-3}] }
    fakeregfile_64x64*  { set watts [expr {$watts + 1.0e-3}] }
  }
  psm::set_inst_power $by_name($name) [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
  incr count
}
close $report
if {$count == 0} {
  error "ir_network.tcl: no instances in $::env(IR_POWER)"
}
puts [format "power: %d instances, %.2f mW" $count [expr {$total * 1e3}]]

# Macro outlines
set macros [open $out/macros.txt w]
puts $macros "dbu $dbu"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  puts $macros "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $macros

# Feed points
# The chip's bumps, 2 um squares on M9 at the sign-off configuration's
# sources. The supply pins along the whole straps become plain wires, so
# that the solver feeds the grid at the bumps alone.
foreach {net_name points} $::env(IR_SOURCES) {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set half $dbu
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net_name
  write_pg_spice -net $net_name $out/$net_name.sp
}
