# ----------------------------------------------------------------------
# hold_budget.tcl  Hold buffers by mode and path class
# ----------------------------------------------------------------------

# repair_timing -hold names its buffers hold1, hold2 and so on, and the
# shift step names the delay cells at the scan input ports after the port
set hold_name {^(hold[0-9]+|scan_in_[0-9]+_hold_[0-9]+)$}
set slvt_name {_ASAP7_75t_SL$}

set lines {}

proc say {line} {
  lappend ::lines $line
  puts $line
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc write_report {} {
  set out [open $::env(HOLD_REPORT) w]
  puts $out [join $::lines \n]
  close $out
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_hold {inst} {
  return [regexp $::hold_name [$inst getName]]
}

proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / double($::dbu)}]
}

# ----------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------

# A scan input is the SI of a scan flop or the D of a lockup latch, and
# serves shift. The other classes serve the mode that times their path.
set classes {
  scan     "scan inputs (SI, lockup D)"
  macro    "macro inputs"
  port     "paths from input ports"
  register "register data pins"
  output   "output ports"
}

proc is_scan_input {inst pin} {
  set master [[$inst getMaster] getName]
  return [expr {([string match SDFH* $master] && $pin eq "SI") ||
                ([string match DLL* $master] && $pin eq "D" && [string match scan_lockup_* [$inst getName]])}]
}

# Class of a hold path from its endpoint and startpoint, as timing pins
proc path_class {endpoint startpoint} {
  if {[get_property $endpoint is_port]} {
    set end_kind output
  } else {
    set iterm [lindex [sta::sta_to_db_pin $endpoint] 0]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "no database pin for endpoint [get_full_name $endpoint]"
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[is_scan_input $inst [[$iterm getMTerm] getName]]} {
      return scan
    } elseif {[$master isBlock]} {
      return macro
    } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
      set end_kind register
    } else {
      error "endpoint [get_full_name $endpoint] is on a [$master getName]"
    }
  }
  if {[get_property $startpoint is_port] && [get_property $startpoint direction] eq "input"} {
    return port
  }
  return $end_kind
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

proc open_design {} {
  set run  [setting HOLD_RUN]
  set path [readable [setting HOLD_DB]]
  readable [setting FLOW_SDC]
  readable [setting SHIFT_SDC]
  set ::spef ""
  if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    set ::spef [readable $::env(HOLD_SPEF)]
  }
  setting HOLD_REPORT

  foreach library [setting FAST_LIB_FILES] {
    read_liberty [readable $library]
  }
  if {[catch {read_db $path} message]} {
    error "cannot read $path: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "$path holds no block"
  }
  set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]

  say [format "%-14s %s" run $run]
  say [format "%-14s %s" database $path]
  say [format "%-14s %s" parasitics [expr {$::spef eq "" ? "placement estimate" : $::spef}]]
  say [format "%-14s %s" timing "fast corner, [file tail $::env(FLOW_SDC)], and [file tail $::env(SHIFT_SDC)] where that times no path"]
}

# Constraints of one mode with the parasitics
proc time_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(LAYER_PARASITICS_FILE)
  if {$::spef eq ""} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif {[catch {read_spef $::spef} message]} {
    error "cannot read $::spef: $message"
  }
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# Standard cells as the cell check counts them: LEF class CORE with its
# tie cells, without fill, taps, endcaps and macros
proc census {} {
  set cells 0
  set cell_area 0.0
  set slvt 0
  set ::holds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[regexp $::slvt_name [$master getName]]} {
      incr slvt
    }
    if {[is_hold $inst]} {
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        error "[$inst getName] is a [$master getName], not a buffer"
      }
      lappend ::holds $inst
    }
  }
  if {$cells == 0} {
    error "no standard cells in the block"
  }
  if {[llength $::holds] == 0} {
    error "no hold buffers (instances named hold1, hold2 ...) in the block"
  }
  return [list $cells $cell_area $slvt]
}

# ----------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------

# A chain is a run of hold buffers that drive one another. Its loads are
# the pins that it drives outside the chain.
proc chains {} {
  set chains {}
  foreach inst $::holds {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      error "[$inst getName] has no input net"
    }
    set driver [driver_of $input]
    if {$driver ne "" && [is_hold [$driver getInst]]} {
      continue
    }
    set members {}
    set loads {}
    set front [list $inst]
    while {[llength $front]} {
      set next {}
      foreach buffer $front {
        lappend members $buffer
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
          error "[$buffer getName] drives nothing"
        }
        foreach iterm [$output getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[is_hold [$iterm getInst]]} {
            lappend next [$iterm getInst]
          } else {
            lappend loads [list pin $iterm]
          }
        }
        foreach bterm [$output getBTerms] {
          lappend loads [list port $bterm]
        }
      }
      set front $next
    }
    if {[llength $loads] == 0} {
      error "the chain from [$inst getName] drives no pin"
    }
    lappend chains [list $inst $members $loads]
  }
  set counted [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 1]}]]
  if {$counted != [llength $::holds]} {
    error "[expr {[llength $::holds] - $counted}] hold buffers belong to no chain from a driver"
  }
  return $chains
}

# A chain whose loads are all scan inputs serves shift. Any other chain
# serves the endpoint of the worst hold path through its first buffer, and
# nothing when no hold path through it is timed.
proc classify {chain} {
  lassign $chain first members loads
  set scan 1
  foreach load $loads {
    lassign $load kind iterm
    if {$kind eq "port" || ![is_scan_input [$iterm getInst] [[$iterm getMTerm] getName]]} {
      set scan 0
    }
  }
  if {$scan} {
    set iterm [lindex $loads 0 1]
    return [list scan "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set ends [find_timing_paths -through [get_pins "[$first getName]/Y"] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set endpoint [get_property $end endpoint]
  set name [get_full_name $endpoint]
  if {![get_property $endpoint is_port]} {
    set iterm [lindex [sta::sta_to_db_pin $endpoint] 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [path_class $endpoint [get_property $end startpoint]] $name]
}

# ----------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------

# The functional pass classifies every chain that the functional SDC
# times and lists the rest. The shift pass reads that list, classifies the
# rest under the shift SDC, where a chain behind a scan input port or on
# a crossing that the functional SDC cuts is timed, and writes the report.
# The two SDCs cannot share a session, because an input delay with a
# reference pin cannot be replaced.
proc functional_pass {chains} {
  time_mode $::env(FLOW_SDC)
  set path $::env(HOLD_REPORT).func
  set out [open $path.new w]
  puts $out "# written by scripts/hold_budget.tcl, functional pass, for [setting HOLD_RUN] from [setting HOLD_DB]"
  set untimed 0
  foreach chain $chains {
    set result [classify $chain]
    if {$result eq ""} {
      puts $out "[[lindex $chain 0] getName] untimed"
      incr untimed
    } else {
      puts $out "[[lindex $chain 0] getName] [join $result { }]"
    }
  }
  close $out
  file rename -force $path.new $path
  say "functional pass: [expr {[llength $chains] - $untimed}] chains timed, $untimed left to the shift pass"
}

proc shift_pass {chains} {
  set path [readable $::env(HOLD_REPORT).func]
  set listed {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {!([llength $fields] == 2 && [lindex $fields 1] eq "untimed") && [llength $fields] != 3} {
      close $in
      error "$path: cannot read the line '$line'"
    }
    dict set listed [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  if {[dict size $listed] != [llength $chains]} {
    error "$path lists [dict size $listed] chains, the block has [llength $chains]"
  }

  set found {}
  set untimed {}
  foreach chain $chains {
    set name [[lindex $chain 0] getName]
    if {![dict exists $listed $name]} {
      error "$path does not list the chain from $name"
    }
    set result [dict get $listed $name]
    if {$result eq "untimed"} {
      lappend untimed $chain
      continue
    }
    lassign $result class endpoint
    lappend found [list $chain $class [expr {$class eq "scan" ? "shift" : "func"}] $endpoint]
  }
  if {[llength $untimed]} {
    time_mode $::env(SHIFT_SDC)
    foreach chain $untimed {
      set result [classify $chain]
      if {$result eq ""} {
        error "no hold path through [[lindex $chain 0] getName] is timed in either mode"
      }
      lassign $result class endpoint
      lappend found [list $chain $class shift $endpoint]
    }
  }
  return $found
}

proc budget {} {
  open_design
  lassign [census] cells cell_area slvt
  set chains [chains]
  switch -- [setting HOLD_PASS] {
    func {
      functional_pass $chains
      return
    }
    shift {
      set found [shift_pass $chains]
    }
    default {
      error "HOLD_PASS is $::env(HOLD_PASS), not func or shift"
    }
  }

  dict for {class label} $::classes {
    foreach mode {shift func} {
      dict set tally $class $mode [list 0 0 0.0]
    }
  }
  set detail {}
  set hold_area 0.0
  set hold_slvt 0
  foreach record $found {
    lassign $record chain class mode endpoint
    set area 0.0
    foreach buffer [lindex $chain 1] {
      set area [expr {$area + [area_um2 [$buffer getMaster]]}]
      if {[regexp $::slvt_name [[$buffer getMaster] getName]]} {
        incr hold_slvt
      }
    }
    set hold_area [expr {$hold_area + $area}]
    lassign [dict get $tally $class $mode] count buffers sum
    dict set tally $class $mode [list [expr {$count + 1}] [expr {$buffers + [llength [lindex $chain 1]]}] [expr {$sum + $area}]]
    lappend detail [format "%-8s %-5s %3d  %-10s %s" $class $mode [llength [lindex $chain 1]] \
      [[lindex $chain 0] getName] $endpoint]
  }

  set holds [llength $::holds]
  say ""
  say [format "%-28s %8d  %10.1f um2" "standard cells" $cells $cell_area]
  say [format "%-28s %8d  %10.1f um2  %6.2f%% of cell area, %d chains" "hold buffers" $holds $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] [llength $chains]]
  say [format "%-28s %8d             %6.2f%% of cells, %d of them hold buffers" "SLVT cells" $slvt \
    [expr {100.0 * $slvt / $cells}] $hold_slvt]

  say ""
  say [format "%-28s %-5s  %7s  %7s  %9s  %8s  %7s" "path class" mode chains buffers "area um2" "% cells" "% hold"]
  foreach mode {shift func} {
    set totals [list 0 0 0.0]
    dict for {class label} $::classes {
      lassign [dict get $tally $class $mode] count buffers area
      if {$count == 0} {
        continue
      }
      say [format "%-28s %-5s  %7d  %7d  %9.1f  %7.2f%%  %6.1f%%" $label $mode $count $buffers \
        $area [expr {100.0 * $area / $cell_area}] [expr {100.0 * $buffers / $holds}]]
      set totals [lmap total $totals figure [list $count $buffers $area] {expr {$total + $figure}}]
    }
    lassign $totals count buffers area
    say [format "%-28s %-5s  %7d  %7d  %9.1f  %7.2f%%  %6.1f%%" "all paths of mode $mode" $mode $count $buffers \
      $area [expr {100.0 * $area / $cell_area}] [expr {100.0 * $buffers / $holds}]]
  }

  set out [open $::env(HOLD_REPORT).chains w]
  puts $out "# written by scripts/hold_budget.tcl for [setting HOLD_RUN] from [setting HOLD_DB]"
  puts $out "# class  mode  buffers  first  endpoint"
  puts $out [join $detail \n]
  close $out
}

# A budget that cannot be made fails, and its report says so
if {[catch budget message]} {
  say "HOLD BUDGET FAIL: $message"
  catch write_report
  exit 1
}
if {$::env(HOLD_PASS) eq "shift"} {
  say "HOLD BUDGET done: every hold buffer classified"
}
if {[catch write_report message]} {
  puts "HOLD BUDGET FAIL: cannot write the report: $message"
  exit 1
}
exit 0
