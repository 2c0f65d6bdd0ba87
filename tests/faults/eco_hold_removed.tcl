# ----------------------------------------------------------------------
# eco_hold_removed.tcl  Routed block with macro hold chains removed
# ----------------------------------------------------------------------

# The ECO stage must repair the block written here. Every hold buffer
# chain into the first ECO_TRIAL_PINS address and data pins of one
# tag-table macro is removed, and each pin is joined again to the net
# that fed its chain. The joined nets keep global routes and lose their
# wires, so the stage has hold misses to repair and open nets to route.
source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(ECO_TRIAL_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block     [ord::get_db_block]
set hold_name {^hold[0-9]+$}
set macro     [$block findInst $::env(ECO_TRIAL_MACRO)]
if {$macro eq "NULL"} {
  error "eco_hold_removed.tcl: no instance $::env(ECO_TRIAL_MACRO)"
}

# Chains
set chains {}
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$macro getITerms]] {
  if {[llength $chains] == $::env(ECO_TRIAL_PINS)} {
    break
  }
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set buffers {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![regexp $hold_name [[$driver getInst] getName]]} {
      break
    }
    set loads 0
    foreach pin [$net getITerms] {
      incr loads [$pin isInputSignal]
    }
    if {$loads != 1 || [llength [$net getBTerms]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $buffers]} {
    lappend chains [list $iterm $buffers $net]
  }
}
if {[llength $chains] < $::env(ECO_TRIAL_PINS)} {
  error "eco_hold_removed.tcl: [llength $chains] hold chains into $::env(ECO_TRIAL_MACRO), $::env(ECO_TRIAL_PINS) asked for"
}

# Removal
global_route -start_incremental

set removed 0
foreach chain $chains {
  lassign $chain iterm buffers feed
  set pin_name [[$iterm getMTerm] getName]
  $iterm disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  $iterm connect $feed
  if {[$feed getWire] ne "NULL"} {
    odb::dbWire_destroy [$feed getWire]
  }
  puts "eco trial: $pin_name lost [llength $buffers] hold buffers, fed by [$feed getName]"
}

global_route -end_incremental

write_db $::env(ECO_TRIAL_DB)
puts "eco trial: $removed hold buffers removed from [llength $chains] chains into [$macro getName]"
