# ----------------------------------------------------------------------
# eco_hold_removed.tcl  Routed block with scan hold chains removed
# ----------------------------------------------------------------------

# The ECO stage must repair the block written here. The hold buffer
# chains into the scan inputs of the first ECO_TRIAL_PINS registers whose
# names begin with ECO_TRIAL_PREFIX are removed, and each scan input is
# joined again to the net that fed its chain. The joined nets keep global
# routes and lose their wires, so the stage has shift hold misses to
# repair and open nets to route.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_TRIAL_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block     [ord::get_db_block]
set hold_name {^hold[0-9]+$}

# Chains
set registers {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_TRIAL_PREFIX)* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    lappend registers [$inst getName]
  }
}
set chains {}
foreach name [lsort $registers] {
  if {[llength $chains] == $::env(ECO_TRIAL_PINS)} {
    break
  }
  set iterm [[$block findInst $name] findITerm SI]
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
  error "eco_hold_removed.tcl: [llength $chains] hold chains into scan inputs under $::env(ECO_TRIAL_PREFIX), $::env(ECO_TRIAL_PINS) asked for"
}

# Removal
global_route -start_incremental

set removed 0
foreach chain $chains {
  lassign $chain iterm buffers feed
  set pin_name "[[$iterm getInst] getName]/SI"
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
puts "eco trial: $removed hold buffers removed from [llength $chains] chains into scan inputs under $::env(ECO_TRIAL_PREFIX)"
