# ----------------------------------------------------------------------
# trace_chains.tcl  Chain list against the chains traced in the database
# ----------------------------------------------------------------------

# The shift simulation sees only each chain's length and parity, so a
# list in another order passes it. This check follows every chain from
# scan_in to scan_out through buffers and compares it cell by cell.

proc fail {message} {
  puts "TRACE FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Scan cells driven from a net, through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set path [setting SCAN_DB]
set list_path [setting SCAN_CHAIN_LIST]
if {![file readable $path]} {
  fail "cannot read $path"
}
if {[catch {read_db $path} message]} {
  fail "cannot read $path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$path holds no block"
}

# ----------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------

# Names keep the escapes of the database, so the fields are split without
# list parsing
if {[catch {open $list_path} list]} {
  fail "cannot read $list_path"
}
set listed {}
set number 0
while {[gets $list line] >= 0} {
  incr number
  if {[string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 || ![string is integer [lindex $fields 0]] || [lindex $fields 2] ni {flop lockup}} {
    fail "$list_path line $number: cannot read '$line'"
  }
  dict lappend listed [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 4]]
}
close $list

# ----------------------------------------------------------------------
# Traced chains
# ----------------------------------------------------------------------

set chains 0
set cells  0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  if {![dict exists $listed $chain]} {
    fail "chain $chain is not in $list_path"
  }
  set expected [dict get $listed $chain]
  set position 0
  set loads [scan_loads [$bterm getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $chain branches or breaks after $position cells ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      break
    }
    set name [$object getName]
    if {$position >= [llength $expected]} {
      fail "chain $chain goes on past the list's $position cells to $name"
    }
    lassign [lindex $expected $position] listed_kind listed_name
    if {$kind ne $listed_kind || $name ne $listed_name} {
      fail "chain $chain cell $position is $kind $name, the list has $listed_kind $listed_name"
    }
    incr position
    set loads [scan_loads [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]]
  }
  if {$position != [llength $expected]} {
    fail "chain $chain has $position cells, the list has [llength $expected]"
  }
  incr chains
  incr cells $position
  dict unset listed $chain
}
if {$chains == 0} {
  fail "no scan_in ports in $path"
}
if {[dict size $listed]} {
  fail "the list has chains [dict keys $listed], which have no scan_in port"
}
puts "TRACE PASS $chains chains, $cells cells in the order of $list_path"
