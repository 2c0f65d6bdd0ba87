# ----------------------------------------------------------------------
# break_chain.tcl  Stitched netlist with one flop bypassed
# ----------------------------------------------------------------------

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain $::env(SCAN_BROKEN_CHAIN)

# Flops of the chain in shift order. Names keep the escapes of the
# database, so the fields are split without list parsing.
set flops {}
set list [open $::env(SCAN_CHAIN_LIST)]
while {[gets $list line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] == $chain && [lindex $fields 2] eq "flop"} {
    lappend flops [lindex $fields 4]
  }
}
close $list
if {[llength $flops] < 3} {
  error "break_chain.tcl: chain $chain has [llength $flops] flops"
}

# The flop behind the middle one takes the middle one's scan input, so
# the chain loses a flop and its parity flips
set middle   [expr {[llength $flops] / 2}]
set bypassed [$block findInst [lindex $flops $middle]]
set next     [$block findInst [lindex $flops $middle+1]]
if {$bypassed eq "NULL" || $next eq "NULL"} {
  error "break_chain.tcl: flops of chain $chain not found"
}
set feed [[$bypassed findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $feed
puts "break_chain.tcl: chain $chain bypasses [$bypassed getName]"

write_verilog $::env(SCAN_NETLIST)
