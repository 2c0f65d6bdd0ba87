# ----------------------------------------------------------------------
# clock_plan_shift.tcl  Clock group plan moved 20 ps late
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. scripts clock_offsets.tcl]

# Inside a lambda, so that no name of the report's own is overwritten
set ::clock_group_plan [apply {{plan} {
  set shifted {}
  dict for {group offsets} $plan {
    dict for {corner offset} $offsets {
      dict set shifted $group $corner [expr {$offset + 20.0}]
    }
  }
  return $shifted
}} $::clock_group_plan]
