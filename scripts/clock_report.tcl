# ----------------------------------------------------------------------
# clock_report.tcl  Insertion delay, skew and group offsets, one corner
# ----------------------------------------------------------------------

# One corner a session, so that no delay of another corner leaks in.
# Latencies are read without the OCV derates.
set corner  $::env(CLOCK_CORNER)
set results $::env(RESULTS_DIR)

source [file join [file dirname [info script]] .. flow clock_plan.tcl]
if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) ne ""} {
  source $::env(CLOCK_PLAN)
} else {
  source [file join [file dirname [info script]] clock_offsets.tcl]
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

set libraries [dict create SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $libraries $corner]} {
  error "clock_report.tcl: unknown corner '$corner'"
}
foreach library [concat [dict get $libraries $corner] $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_timing_derate -early 1.0
set_timing_derate -late  1.0

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Latency of every clock sink
# ----------------------------------------------------------------------

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_report.tcl: no timing pin for $name"
  }
  return $pin
}

proc latency {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock_report.tcl: no clock arrival at [[$iterm getInst] getName]"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set members [clock_group_members]
set grouped {}
dict for {group iterms} $members {
  foreach iterm $iterms {
    dict set grouped $iterm $group
  }
}

# Register clock pins and macro clock pins, by the clock port that
# reaches them
set outside [dict create core_clk {} trace_clk {}]
foreach port {core_clk trace_clk} {
  foreach pin [all_registers -clock $port -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $grouped $iterm]} {
      dict lappend outside $port [get_property $pin arrival_max_rise]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_64x64 [[$inst getMaster] getName]]} continue
  dict lappend outside core_clk  [latency [$inst findITerm wclk]]
  dict lappend outside trace_clk [latency [$inst findITerm rclk]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set failures 0
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner"
puts $report [format "%-16s %8s %8s %8s %8s %8s  %s" clock sinks insertion min max skew result]

foreach port {core_clk trace_clk} {
  set values [dict get $outside $port]
  if {[llength $values] == 0} {
    error "clock_report.tcl: no sinks found on $port"
  }
  set insertion [mean $values]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  dict set nominal $port $insertion
  set result pass
  if {$corner eq "SS" && ($insertion > 350.0 || $skew > 80.0)} {
    set result FAIL
    incr failures
  }
  puts $report [format "%-16s %8d %8.1f %8.1f %8.1f %8.1f  %s" $port [llength $values] $insertion \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $skew $result]
}

puts $report ""
puts $report [format "%-16s %8s %8s %8s %8s %8s %8s  %s" group sinks latency offset plan error spread result]
dict for {group iterms} $members {
  set values [lmap iterm $iterms {latency $iterm}]
  set offset [expr {[mean $values] - [dict get $nominal core_clk]}]
  # A measurement of the tree stage, from which the plan is taken, has no
  # plan to meet yet
  if {$::env(CLOCK_MEASURE)} {
    set plan $offset
  } elseif {![dict exists $::clock_group_plan $group $corner]} {
    error "clock_report.tcl: no plan for $group at $corner"
  } else {
    set plan [dict get $::clock_group_plan $group $corner]
  }
  set error [expr {$offset - $plan}]
  set result pass
  if {abs($offset) > 120.0 || abs($error) > 15.0} {
    set result FAIL
    incr failures
  }
  puts $report [format "%-16s %8d %8.1f %+8.1f %+8.1f %+8.1f %8.1f  %s" $group [llength $values] [mean $values] \
    $offset $plan $error [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $result]
}
close $report

set text [open $::env(CLOCK_REPORT)]
puts [read $text]
close $text

if {$failures} {
  puts "CLOCK REPORT FAIL $corner: $failures items"
  exit 1
}
puts "CLOCK REPORT PASS $corner"
