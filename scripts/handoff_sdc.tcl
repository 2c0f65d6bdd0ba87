# ----------------------------------------------------------------------
# handoff_sdc.tcl  Mode constraints with their reference registers fixed
# ----------------------------------------------------------------------

# The block's SDC takes each port budget's reference register from the
# sign-off helper, which the chip does not have. The hand-off copy names
# the register that helper chooses on the routed block with the three
# corners loaded, so it is nearest the mean arrival at every corner.
set corners {SS TT FF}
set source  $::env(HANDOFF_SDC_SOURCE)
set target  $::env(HANDOFF_SDC)

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design navelwort_trc
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set ::clock_tree_built 1
source $source

# ----------------------------------------------------------------------
# Resolved copy
# ----------------------------------------------------------------------

set input [open $source]
set text  [read $input]
close $input

# Banner of the generated file
set lines [split $text \n]
if {![regexp {^# -+$} [lindex $lines 0]] || ![regexp {^# -+$} [lindex $lines 2]]} {
  error "handoff_sdc.tcl: $source has no banner"
}
set rule [lindex $lines 0]
set mode [file rootname [file tail $source]]
set body [join [lrange $lines 3 end] \n]

set guard "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}"
if {[set at [string first $guard $body]] < 0} {
  error "handoff_sdc.tcl: no propagated-clock guard in $source"
}
set body [string replace $body $at [expr {$at + [string length $guard] - 1}] "set_propagated_clock \[all_clocks\]"]

if {![regsub -line {^source /opt/signoff/sdc\.tcl\n\n?} $body {} body]} {
  error "handoff_sdc.tcl: $source does not source the sign-off helper"
}

set resolved 0
foreach {line variable clock} [regexp -all -inline -line {^set (\w+)\s+\[at_mean_arrival (\w+)\]} $body] {
  lassign [set ::$variable] clock_flag name pin_flag pin
  if {$pin_flag ne "-reference_pin"} {
    error "handoff_sdc.tcl: no reference register for $clock"
  }
  set pin_name [get_full_name $pin]
  set words [string range $line 0 [string first {[} $line]-1]
  set body [string map [list $line "$words\[list -clock $name -reference_pin \[get_pins {$pin_name}\]\]"] $body]
  puts "reference $mode $name $pin_name"
  incr resolved
}
if {$resolved == 0 || [regexp {at_mean_arrival|/opt/signoff} $body]} {
  error "handoff_sdc.tcl: the helper's calls are not all resolved in $source"
}

set output [open $target w]
puts $output $rule
puts $output "# [file tail $target]  Hand-off constraints of the $mode mode"
puts $output $rule
puts $output ""
puts $output "# Written by scripts/handoff_sdc.tcl from constraints/[file tail $source],"
puts $output "# with the reference registers of the routed block"
puts -nonewline $output $body
close $output
