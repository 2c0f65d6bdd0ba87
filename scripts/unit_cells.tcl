# ----------------------------------------------------------------------
# unit_cells.tcl  Synthesized cell count of each unit
# ----------------------------------------------------------------------

# Runs as the flow's synthesis script (make unit-cells), so it sees the
# same sources, cells and ABC script as flow/synth.tcl. Each unit keeps
# its own hierarchy, so nothing is optimized across a unit's boundary.
yosys -import
package require json

set top     $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)

set units {
  u_capture     capture
  u_filter      filter
  u_dict        {dictionary coder}
  u_tracker     {tag tracker}
  u_packer      packer
  u_trace_fifo  {trace FIFO control and crossings}
  u_apb_regs    {APB registers and counters}
}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

set design  [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set sources {}
foreach file [dict get $design files] {
  lappend sources [file join $::env(DESIGN_ROOT) $file]
}
read_slang --keep-hierarchy --top $top -D SYNTHESIS {*}$sources
hierarchy -check -top $top

# ----------------------------------------------------------------------
# Synthesis with the units kept
# ----------------------------------------------------------------------

# The front end names a module after its instance path
foreach {instance label} $units {
  setattr -mod -set keep_hierarchy 1 *\$$top.$instance
}

synth -top $top -flatten -noabc
opt -purge

source [file join $::env(DESIGN_ROOT) flow synth_map.tcl]

# ----------------------------------------------------------------------
# Count by unit
# ----------------------------------------------------------------------

# Only standard cells count, so the macros inside the tracker and the
# FIFO are left out
proc count_cells {selection} {
  set listed [string trim [yosys tee -q -s result.string select -list $selection]]
  if {$listed eq ""} {
    return 0
  }
  return [llength [split $listed "\n"]]
}

set handle [open $reports/unit_cells.txt w]
puts $handle [format "%-34s %8s %8s" unit cells flops]
set total 0
set total_flops 0

foreach {instance label} $units {
  set module *\$$top.$instance
  set cells  [count_cells $module/t:*_ASAP7_75t_*]
  set flops  [count_cells $module/t:*DFF*_ASAP7_75t_*]
  if {$cells == 0} {
    close $handle
    error "unit_cells: no cells found for $instance"
  }
  puts $handle [format "%-34s %8d %8d" $label $cells $flops]
  incr total $cells
  incr total_flops $flops
}

set cells [count_cells $top/t:*_ASAP7_75t_*]
set flops [count_cells $top/t:*DFF*_ASAP7_75t_*]
puts $handle [format "%-34s %8d %8d" {top level (reset synchronizers)} $cells $flops]
incr total $cells
incr total_flops $flops

puts $handle [format "%-34s %8d %8d" total $total $total_flops]
close $handle
