# ----------------------------------------------------------------------
# handoff_lef.tcl  Abstract LEF of the routed block
# ----------------------------------------------------------------------

read_db $::env(HANDOFF_DB)

set raw $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# The abstract blocks every layer that holds a shape, the implants and
# the supply straps too. Only the signal layers keep their obstruction,
# so that M8 and M9 carry nothing but the VDD and VSS pins.
set keep {M1 M2 M3 M4 M5 M6 M7}

set input  [open $raw]
set output [open $::env(HANDOFF_LEF) w]
set in_obs  0
set copying 1
set kept    {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs  0
    set copying 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set copying [expr {$layer in $keep}]
    if {$copying} {
      lappend kept $layer
    }
    if {!$copying} {
      continue
    }
  } elseif {$in_obs && !$copying} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $raw

if {$kept ne $keep} {
  error "handoff_lef.tcl: obstructions on '$kept', expected '$keep'"
}
