# ----------------------------------------------------------------------
# clock_plan_shift.tcl  Clock group plan moved 20 ps late
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. scripts clock_offsets.tcl]

set shifted {}
dict for {group plan} $::clock_group_plan {
  dict for {corner offset} $plan {
    dict set shifted $group $corner [expr {$offset + 20.0}]
  }
}
set ::clock_group_plan $shifted
