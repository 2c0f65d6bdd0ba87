# ----------------------------------------------------------------------
# handoff_port_slacks.tcl  Setup and hold slack at every port, one corner
# ----------------------------------------------------------------------

set side  $::env(HANDOFF_SIDE)
set table $::env(HANDOFF_TABLE)

set_cmd_units -time ps -capacitance fF

if {$side eq "flat"} {
  foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design navelwort_trc
  read_spef $::env(HANDOFF_SPEF)

  # Drivers without parasitics, other than the clock tree's dummy loads,
  # must be unread inputs, which the port loop below confirms
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name ne "" && ![regexp {^clkload\d+/Y$} $name] && ![string match "Found *" $name]} {
      lappend unannotated $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "handoff_port_slacks.tcl: no parasitic annotation report"
  }
  puts "$count drivers without parasitics, [llength $unannotated] of them not clock-tree dummy loads"
} elseif {$side eq "model"} {
  # As the chip reads them: the late model for setup, the early for hold
  read_liberty -max $::env(HANDOFF_LATE_LIB)
  read_liberty -min $::env(HANDOFF_EARLY_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design navelwort_trc_top

  # The port SDC adds each reference register's clock arrival, taken
  # from the flat table, to the budgets
  set input [open $::env(HANDOFF_FLAT_TABLE)]
  while {[gets $input line] >= 0} {
    if {[lindex $line 0] eq "latency"} {
      lassign $line word clock port early late
      set ::reference($clock,min) $early
      set ::reference($clock,max) $late
      lappend latencies $line
    }
  }
  close $input
  if {![info exists latencies]} {
    error "handoff_port_slacks.tcl: no reference latency in $::env(HANDOFF_FLAT_TABLE)"
  }
} else {
  error "handoff_port_slacks.tcl: side is flat or model, not '$side'"
}
read_sdc $::env(HANDOFF_CHECK_SDC)

# write_timing_model leaves the derates out, so both sides time without
unset_timing_derate

# ----------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------

set output [open $table w]

if {$side eq "flat"} {
  set input [open $::env(HANDOFF_CHECK_SDC)]
  set text  [read $input]
  close $input
  set found [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text]
  if {![llength $found]} {
    error "handoff_port_slacks.tcl: no reference register in $::env(HANDOFF_CHECK_SDC)"
  }
  foreach {match clock pin} $found {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late  [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "handoff_port_slacks.tcl: no clock arrival at $pin"
    }
    puts $output "latency $clock $pin $early $late"
    puts "latency $clock at $pin: $early to $late ps"
  }
} else {
  puts $output [join $latencies \n]
}

# ----------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Worst slack of the paths that start or end at the port, INF for none.
# A port's own slack property reads 0 under case analysis and counts an
# unread input as a failing endpoint, so the paths are searched instead.
proc worst_slack {port direction path_delay} {
  set worst INF
  foreach path [find_timing_paths $direction $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set search [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [worst_slack $port $search max]
  set hold  [worst_slack $port $search min]
  puts $output "port $name $direction $setup $hold"
  incr ports
  if {$side eq "flat" && $direction eq "input" && $setup eq "INF" && $hold eq "INF"} {
    set unannotated [lsearch -all -inline -exact -not $unannotated $name]
  }
}
if {$side eq "flat" && [llength $unannotated]} {
  error "handoff_port_slacks.tcl: [llength $unannotated] drivers without parasitics, such as [lrange $unannotated 0 4]"
}

# Port paths through a register file rest on its typical-only model
if {$side eq "flat"} {
  set macros     [get_cells -filter "ref_name =~ fakeregfile_*" *]
  set macro_pins [get_pins -of_objects $macros]
  if {[llength $macros] != 10 || ![llength $macro_pins]} {
    error "handoff_port_slacks.tcl: [llength $macros] register files, expected 10"
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  foreach {kind path_delay} {setup max hold min} {
    set paths [concat \
      [find_timing_paths -from $data_inputs -through $macro_pins -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1] \
      [find_timing_paths -through $macro_pins -to [all_outputs] -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1]]
    puts $output "macro_paths $kind [llength $paths]"
    puts "port paths through a register file, $kind: [llength $paths]"
  }
}
close $output
puts "ports $ports"
