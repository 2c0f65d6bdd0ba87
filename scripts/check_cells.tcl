# ----------------------------------------------------------------------
# check_cells.tcl  Hold-buffer area, SLVT share and utilization
# ----------------------------------------------------------------------

# Limits
set hold_limit 8.0
set slvt_limit 28.0

# repair_timing -hold names its buffers hold1, hold2 and so on, and the
# shift step's delay cells on the scan inputs are scan_in_N_hold_K
set hold_name {^(hold[0-9]+|scan_in_[0-9]+_hold_[0-9]+)$}
set slvt_name {_ASAP7_75t_SL$}

set lines    {}
set failures 0

proc say {line} {
  lappend ::lines $line
  puts $line
}

proc item {name value verdict detail} {
  if {$verdict ne "pass"} {
    incr ::failures
  }
  say [format "%-22s %7.2f%%  %-4s  %s" $name $value $verdict $detail]
}

proc write_report {} {
  set out [open $::env(CELLS_REPORT) w]
  puts $out [join $::lines \n]
  close $out
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc open_block {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error "cannot read $path: $message"
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [[$db getChip] getBlock]
}

# Standard cells are LEF class CORE with its tie cells, which are netlist
# cells like any other; fill and decap (CORE SPACER) are left out, taps
# and endcaps (CORE WELLTAP, ENDCAP) and macros (BLOCK) are counted apart,
# and any other class stops the check.
proc kind {master} {
  switch -glob -- [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW { return cell }
    CORE_SPACER                       { return fill }
    CORE_WELLTAP - ENDCAP*            { return tap }
    BLOCK*                            { return macro }
  }
  error "master [$master getName] is of class [$master getType]"
}

# Counts and areas in um2 of a block's cells, placed or not
proc census {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set tally [dict create]
  foreach key {cell fill tap macro hold slvt unplaced} {
    dict set tally $key [list 0 0.0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set keys [list [kind $master]]
    if {$keys eq "cell"} {
      if {[regexp $::hold_name [$inst getName]]} {
        lappend keys hold
      }
      if {[regexp $::slvt_name [$master getName]]} {
        lappend keys slvt
      }
      if {![$inst isPlaced]} {
        lappend keys unplaced
      }
    }
    foreach key $keys {
      lassign [dict get $tally $key] count sum
      dict set tally $key [list [expr {$count + 1}] [expr {$sum + $area}]]
    }
  }
  if {[lindex [dict get $tally cell] 0] == 0} {
    error "no standard cells in [$block getName]"
  }
  set core [$block getCoreArea]
  dict set tally core [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  if {[dict get $tally core] <= 0} {
    error "[$block getName] has no core area"
  }
  return $tally
}

# Cells, taps and macros over the core. Only a figure outside 0 to 100%,
# which no sound database gives, fails.
proc utilization {name tally source} {
  set used 0.0
  foreach key {cell tap macro} {
    set used [expr {$used + [lindex [dict get $tally $key] 1]}]
  }
  set core [dict get $tally core]
  set pct  [expr {100.0 * $used / $core}]
  item $name $pct [expr {$pct > 0 && $pct <= 100 ? "pass" : "FAIL"}] \
    [format "%.1f um2 of cells, taps and macros in %.1f um2 of core, %s" $used $core $source]
}

proc check {} {
  set path [setting CELLS_DB]
  setting CELLS_REPORT
  set tally [census [open_block $path]]
  lassign [dict get $tally cell] cells cell_area
  lassign [dict get $tally hold] holds hold_area
  lassign [dict get $tally slvt] slvts

  say "cells_db               $path"
  foreach key {cell tap macro fill} label {"standard cells" "taps and endcaps" macros "fill (left out)"} {
    lassign [dict get $tally $key] count sum
    say [format "%-22s %7d   %10.1f um2" $label $count $sum]
  }
  say [format "%-22s %7d" "unplaced cells" [lindex [dict get $tally unplaced] 0]]

  set pct [expr {100.0 * $hold_area / $cell_area}]
  item hold_buffer_area_pct $pct [expr {$pct < $::hold_limit ? "pass" : "FAIL"}] \
    [format "%d hold buffers, %.1f of %.1f um2; limit under %.0f%%" $holds $hold_area $cell_area $::hold_limit]

  set pct [expr {100.0 * $slvts / $cells}]
  item slvt_share_pct $pct [expr {$pct <= $::slvt_limit ? "pass" : "FAIL"}] \
    [format "%d of %d cells; limit at most %.0f%%" $slvts $cells $::slvt_limit]

  utilization utilization_pct $tally [file tail $path]
  if {[info exists ::env(CELLS_START_DB)] && $::env(CELLS_START_DB) ne ""} {
    utilization start_utilization_pct [census [open_block $::env(CELLS_START_DB)]] \
      [file tail $::env(CELLS_START_DB)]
  } else {
    say "start_utilization_pct  not measured, CELLS_START_DB not given"
  }
}

# A check that cannot run fails, and its report says so
if {[catch check message]} {
  say "CELLS FAIL: cannot check: $message"
  catch write_report
  exit 1
}
say [expr {$failures > 0 ? "CELLS FAIL: $failures items" : "CELLS PASS"}]
if {[catch write_report message]} {
  puts "CELLS FAIL: cannot write the report: $message"
  exit 1
}
exit [expr {$failures > 0}]
