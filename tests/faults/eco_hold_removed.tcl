# ----------------------------------------------------------------------
# eco_hold_removed.tcl  Routed block with hold chains removed
# ----------------------------------------------------------------------

# The ECO stage must repair the block written here. The ECO_TRIAL_CHAINS
# longest hold buffer chains of the block are removed, and each chain's
# load is joined again to the net that fed the chain. A chain that long
# stands for more delay than the repair's margin, so every removal leaves
# a hold miss. The joined nets keep global routes and lose their wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_TRIAL_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block     [ord::get_db_block]
set hold_name {^hold[0-9]+$}

# Chains

# A chain ends at the one load of a hold buffer that is not itself one,
# and runs back through hold buffers that each drive a single pin
proc chain_into {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
      incr loads [$pin isInputSignal]
    }
    if {$driver eq "" || ![regexp $::hold_name [[$driver getInst] getName]] ||
        $loads != 1 || [llength [$net getBTerms]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $buffers $net]
}

set candidates {}
foreach inst [$block getInsts] {
  if {[regexp $hold_name [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [chain_into $iterm] buffers feed
    if {[llength $buffers]} {
      lappend candidates [list [llength $buffers] "[$inst getName]/[[$iterm getMTerm] getName]" $iterm $buffers $feed]
    }
  }
}
set candidates [lsort -index 1 -dictionary $candidates]
set candidates [lsort -index 0 -integer -decreasing $candidates]
set chains [lmap candidate [lrange $candidates 0 [expr {$::env(ECO_TRIAL_CHAINS) - 1}]] { lrange $candidate 2 4 }]
if {[llength $chains] < $::env(ECO_TRIAL_CHAINS)} {
  error "eco_hold_removed.tcl: [llength $chains] hold chains, $::env(ECO_TRIAL_CHAINS) asked for"
}

# Removal
global_route -start_incremental

set removed 0
foreach chain $chains {
  lassign $chain iterm buffers feed
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
puts "eco trial: $removed hold buffers removed from [llength $chains] chains"
