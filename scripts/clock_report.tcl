# ----------------------------------------------------------------------
# clock_report.tcl  Insertion delay, skew and group offsets, one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow clock_plan.tcl]
if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) ne ""} {
  source $::env(CLOCK_PLAN)
} else {
  source [file join [file dirname [info script]] clock_offsets.tcl]
}

set corners {SS TT FF}

# ----------------------------------------------------------------------
# Offset table from the reports of every corner
# ----------------------------------------------------------------------

# The table is written in a session of its own from the three corners'
# reports, which must all come from one database and its parasitics.
proc read_report {path} {
  if {![file exists $path]} {
    error "clock_report.tcl: no clock report $path"
  }
  set text [open $path]
  set lines [split [read $text] "\n"]
  close $text
  set figures [dict create clocks {} groups {}]
  set section ""
  foreach line $lines {
    if {$line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      corner     { dict set figures corner [lindex $fields 1] }
      database   { dict set figures database [lindex $fields 1] }
      parasitics { dict set figures parasitics [lindex $fields 1] }
      clock      { set section clocks }
      group      { set section groups }
      default {
        if {$section eq "clocks" && [llength $fields] == 7} {
          lassign $fields name sinks insertion min max skew result
          dict set figures clocks $name [dict create sinks $sinks insertion $insertion skew $skew result $result]
        } elseif {$section eq "groups" && [llength $fields] == 8} {
          lassign $fields name sinks latency offset plan error spread result
          dict set figures groups $name [dict create latency $latency offset $offset plan $plan error $error result $result]
        } else {
          error "clock_report.tcl: unparsed line in $path: $line"
        }
      }
    }
  }
  foreach key {corner database parasitics} {
    if {![dict exists $figures $key]} {
      error "clock_report.tcl: $path has no $key line"
    }
  }
  return $figures
}

proc rst_table {columns rows} {
  set widths [lmap column $columns {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [string trimright [join [lmap width $widths column $columns {format "%-*s" $width $column}] "  "]] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

if {[info exists ::env(CLOCK_TABLE)] && $::env(CLOCK_TABLE) ne ""} {
  set reports {}
  foreach path $::env(CLOCK_TABLE_REPORTS) {
    set figures [read_report $path]
    dict set reports [dict get $figures corner] $figures
  }
  foreach corner $corners {
    if {![dict exists $reports $corner]} {
      error "clock_report.tcl: no report of corner $corner among $::env(CLOCK_TABLE_REPORTS)"
    }
    foreach key {database parasitics} {
      if {[dict get $reports $corner $key] ne [dict get $reports SS $key]} {
        error "clock_report.tcl: the $corner report reads another $key than the SS report"
      }
    }
    foreach group [dict keys $::clock_groups] {
      if {![dict exists $reports $corner groups $group]} {
        error "clock_report.tcl: the $corner report has no line for $group"
      }
    }
  }

  set script [file normalize [info script]]
  set commit "not in a git checkout"
  if {![catch {exec git -C [file dirname $script] rev-parse --short HEAD} head]} {
    set commit "commit $head"
    if {![catch {exec git -C [file dirname $script] status --porcelain -- $script [file join [file dirname $script] clock_offsets.tcl] \
        [file join [file dirname $script] .. flow clock_plan.tcl]} changes] && $changes ne ""} {
      append commit ", with uncommitted changes to the clock scripts"
    }
  }

  set clock_rows {}
  foreach port {core_clk trace_clk} {
    foreach corner $corners {
      set figures [dict get $reports $corner clocks $port]
      lappend clock_rows [list $port $corner [dict get $figures sinks] [dict get $figures insertion] \
        [dict get $figures skew] [dict get $figures result]]
    }
  }

  set group_rows {}
  foreach group [dict keys $::clock_groups] {
    foreach corner $corners {
      set figures [dict get $reports $corner groups $group]
      lappend group_rows [list $group $corner [dict get $reports $corner clocks core_clk insertion] \
        [dict get $figures plan] [dict get $figures offset] [dict get $figures error] [dict get $figures result]]
    }
  }

  set reason_rows {}
  dict for {group spec} $::clock_groups {
    set corner [dict get $spec corner]
    set offset [dict get $reports $corner groups $group offset]
    set bought [format "%.1f ps at %s" [expr {-$offset}] $corner]
    if {$offset > 0} {
      set bought [format "none, %.1f ps late at %s" $offset $corner]
    }
    lappend reason_rows [list $group [dict get $spec sets] $bought [dict get $spec costs]]
  }

  # Files in the build folder are named from the repository
  set build [file dirname [file normalize $::env(CLOCK_BUILD)/flow]]
  set database [string map [list $build/ $::env(CLOCK_BUILD_NAME)/] [dict get $reports SS database]]
  set parasitics [string map [list $build/ $::env(CLOCK_BUILD_NAME)/] [dict get $reports SS parasitics]]
  set source "the parasitics of $parasitics"
  if {[dict get $reports SS parasitics] eq "placement"} {
    set source "placement estimates"
  }
  set name [file tail $::env(CLOCK_TABLE)]
  set rule ".. [string repeat - 70]"
  set title "Clock group offsets of [file tail $database]"
  set text [join [list $rule ".. $name  Clock group offsets, generated" $rule "" \
    [string repeat = [string length $title]] $title [string repeat = [string length $title]] "" \
    [paragraph "Written by scripts/clock_report.tcl ($commit) from $database with $source,\
 one corner a session and without the OCV derates. It is generated, and is written\
 again by the next clock report."] "" \
    "1 Insertion delay and skew" "==========================" "" \
    [paragraph "Insertion delay is the mean latency of the registers and FIFO macro clock\
 pins outside the scheduled groups, and skew is the spread of the same latencies, in\
 ps. Both are limited at SS, to 350 ps and 80 ps."] "" \
    [rst_table {clock corner sinks insertion skew result} $clock_rows] "" \
    "2 Group offsets" "===============" "" \
    [paragraph "Each group's offset is its mean clock latency less the nominal latency of\
 core_clk at the same corner, in ps. The plan comes from scripts/clock_offsets.tcl,\
 and each offset must lie within 15 ps of it."] "" \
    [rst_table {group corner nominal plan achieved difference result} $group_rows] "" \
    "3 Reasons" "=========" "" \
    [paragraph "The table below names the path class that sets each offset and the slack\
 that the achieved offset buys it at the corner where it binds. The path class that\
 pays gives up the group's offset at every corner."] "" \
    [rst_table {group "set by" "slack bought" "paid by"} $reason_rows] ""] "\n"]
  set output [open $::env(CLOCK_TABLE) w]
  puts -nonewline $output $text
  close $output
  puts $text
  puts "CLOCK TABLE written to $::env(CLOCK_TABLE)"
  exit 0
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

# One corner a session, so that no delay of another corner leaks in.
# Latencies are read without the OCV derates.
set corner $::env(CLOCK_CORNER)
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
  set parasitics [file normalize $::env(CLOCK_SPEF)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}

# ----------------------------------------------------------------------
# Latency of every clock sink
# ----------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set members [clock_group_members]
set outside {}
foreach port {core_clk trace_clk} {
  dict set outside $port [lmap iterm [clock_outside_pins $port $members] {clock_latency $iterm}]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set failures 0
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner"
puts $report "database [file normalize $::env(CLOCK_DB)]"
puts $report "parasitics $parasitics"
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
  set values [lmap iterm $iterms {clock_latency $iterm}]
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
