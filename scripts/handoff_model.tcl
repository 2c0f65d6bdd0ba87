# ----------------------------------------------------------------------
# handoff_model.tcl  Liberty timing model of the block, one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output. The SDC has no set_driving_cell, because the
# model would count the clock port's driver into every arc.
set corner $::env(HANDOFF_CORNER)

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design navelwort_trc
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# The model carries no derate, so its arrivals below are timed without
unset_timing_derate

report_parasitic_annotation
write_timing_model -library_name navelwort_trc_[string tolower $corner] -cell_name navelwort_trc $::env(HANDOFF_MODEL)

# ----------------------------------------------------------------------
# Flat figures for the early and late models
# ----------------------------------------------------------------------

set_cmd_units -time ps -capacitance fF

# Arrivals are read as delays from the launching edge, so every clock
# must rise at 0
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "handoff_model.tcl: clock [get_name $clock] does not rise at 0"
  }
}

# Every port: its external load and its net's capacitance with that load,
# which the Liberty range of each pin makes smaller in the early model
set output [open $::env(HANDOFF_FIGURES) w]
set scene  [sta::cmd_scene]
set ports  0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set net  [get_nets $name]
  if {[llength $net] != 1} {
    error "handoff_model.tcl: [llength $net] nets named $name"
  }
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  puts $output "capacitance $name $load [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net capacitance $scene min] * 1e15}]"
  incr ports
}

# Outputs: the latest and earliest arrival of each edge with the port's
# external load, and the slews
proc write_arrivals {output} {
  set outputs 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    foreach path_delay {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $path_delay -unconstrained]
        if {[llength $ends] != 1} {
          error "handoff_model.tcl: [llength $ends] $path_delay $edge paths to $name"
        }
        set end    [lindex $ends 0]
        set clock  [get_property $end startpoint_clock]
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        set last   [lindex [get_property $end points] end]
        puts $output "arrival $name $path_delay $edge $source $load [get_property $last arrival]"
      }
    }
    incr outputs
  }
  return $outputs
}

set outputs [write_arrivals $output]
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach path_delay {max min} {
    foreach edge {rise fall} {
      puts $output "slew [get_full_name $port] $path_delay $edge [expr {[$vertex slew $edge $path_delay] * 1e12}]"
    }
  }
}

# The driver's delay tables leave out the port net's resistance, so the
# arrivals are timed again with a second load to fit the tables' slope.
# OpenSTA keeps each net's reduced parasitics with the load that they were
# reduced with, so the SPEF is read again after the load changes.
set_load $::env(HANDOFF_SLOPE_LOAD) [all_outputs]
read_spef $::env(HANDOFF_SPEF)
write_arrivals $output
close $output
puts "flat figures of $ports ports, arrivals of $outputs outputs at two loads"
