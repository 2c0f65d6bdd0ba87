# ----------------------------------------------------------------------
# handoff_check_sdc.tcl  Hand-off SDC read back on the final netlist
# ----------------------------------------------------------------------

set sdc $::env(HANDOFF_SDC)
set mode [lindex [split [file tail $sdc] .] 1]

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design navelwort_trc

if {![file readable $sdc]} {
  puts "FAIL $mode: cannot read $sdc"
  exit 1
}

# Every message of the reading counts, a warning as much as an error
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]

set problems {}
foreach line [split $text \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems $line
  }
}
if {$failed} {
  lappend problems "Error: $message"
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name]
}
set clocks [lsort $clocks]
if {$clocks ne {apb_pclk core_clk trace_clk}} {
  lappend problems "clocks are '$clocks', not apb_pclk, core_clk and trace_clk"
}

foreach problem $problems {
  puts "FAIL $mode: $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "PASS $mode: [file tail $sdc] reads without a warning, clocks $clocks"
