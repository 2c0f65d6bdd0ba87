# ----------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of the placed block
# ----------------------------------------------------------------------

set utilization_target    52.0
set utilization_tolerance 2.0
set aspect_tolerance      0.01
set channel_width         15.0
set least_gap             14.0
set chain_balance         1.10
set top_signal_layer      M7

set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------

# Cells after synthesis and the scan swap, with the macros, over the core.
# Taps and endcaps are left out.
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization  %.1f%% (%.0f um2 of cells and macros in %.0f um2)" $utilization $cell_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "starting utilization %.1f%%, not %.0f%% within %.0f points" \
    $utilization $utilization_target $utilization_tolerance]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  puts [format "%-5s        %.2f x %.2f um" $name [um [$box dx]] [um [$box dy]]]
  if {abs($ratio - 2.0) > $aspect_tolerance} {
    fail [format "%s is %.3f:1, not 2:1 with the long side north" $name $ratio]
  }
}
if {[corners $core] ne [corners $floorplan_core]} {
  fail "placed core differs from the floorplan"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master match $pattern"
    return ""
  }
  return [lindex $found 0]
}

# Side of the macro on which its signal pins lie
proc pin_side {inst} {
  set box  [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  }
  if {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

set tag_tables {
  inbound_bank0  R0 west
  inbound_bank1  MY east
  inbound_bank2  R0 west
  inbound_bank3  MY east
  outbound_bank0 R0 west
  outbound_bank1 MY east
}
set fifo_slices {
  slice0 R0 west 0 0
  slice1 R0 west 0 1
  slice2 R0 west 1 0
  slice3 R0 west 1 1
}

set macros {}
set previous ""
foreach {pattern orientation side} $tag_tables {
  set inst [macro fakeregfile_128x64 $pattern]
  if {$inst eq ""} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$pattern is [$inst getOrient], not $orientation"
  }
  if {[pin_side $inst] ne $side} {
    fail "$pattern has its pins on the [pin_side $inst] side, not $side"
  }
  if {[$box yMin] != [$core yMin]} {
    fail "$pattern is not flush with the south edge"
  }
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$orientation eq "MY" && $gap != 0} {
      fail [format "%s stands %.2f um from its pair" $pattern $gap]
    }
    if {$orientation eq "R0" && $gap < $channel_width} {
      fail [format "channel west of %s is %.2f um" $pattern $gap]
    }
  } elseif {[um [expr {[$box xMin] - [$core xMin]}]] < $channel_width} {
    fail "channel west of $pattern is narrower than $channel_width um"
  }
  set previous $inst
}

set column_x {}
foreach {pattern orientation side column row} $fifo_slices {
  set inst [macro fakeregfile_64x64 $pattern]
  if {$inst eq ""} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$pattern is [$inst getOrient], not $orientation"
  }
  if {[pin_side $inst] ne $side} {
    fail "$pattern has its pins on the [pin_side $inst] side, not $side"
  }
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set step [expr {int(ceil([[$inst getMaster] getHeight] / double($pitch))) * $pitch}]
  if {[$box yMin] != [$core yMin] + $row * $step} {
    fail "$pattern is not in row $row of its column from the south edge"
  }
  dict lappend column_x $column [$box xMin]
  if {$column == 1 && [$box xMax] != [$core xMax]} {
    fail "$pattern is not flush with the east edge"
  }
}
foreach column {0 1} {
  if {[llength [lsort -unique [dict get $column_x $column]]] != 1} {
    fail "FIFO column $column is not straight"
  }
}
set fifo_gap [um [expr {[lindex [dict get $column_x 1] 0] - [lindex [dict get $column_x 0] 0] \
  - [[[macro fakeregfile_64x64 slice0] getMaster] getWidth]}]]
if {abs($fifo_gap - $channel_width) > 0.1} {
  fail [format "FIFO columns stand %.2f um apart, not %.0f" $fifo_gap $channel_width]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $macros $inst] < 0} {
    fail "macro [$inst getName] has no place in the plan"
  }
}

# Gaps beside a macro, to another macro or to the core edge, are zero or
# wide enough for rows with taps
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$box xMin] - [$core xMin]}]
  set east [expr {[$core xMax] - [$box xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$box yMax] <= [$other_box yMin]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set west [expr {min($west, [$box xMin] - [$other_box xMax])}]
    }
    if {[$other_box xMin] >= [$box xMax]} {
      set east [expr {min($east, [$other_box xMin] - [$box xMax])}]
    }
  }
  foreach gap [list $west $east] {
    if {$gap != 0 && [um $gap] < $least_gap} {
      fail [format "%s has a gap of %.2f um beside it" [$inst getName] [um $gap]]
    }
  }
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No row within the halo of a macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * 1000)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * 1000)}]
foreach inst $macros {
  set box  [$inst getBBox]
  set keep [list [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
    [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
  foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $keep]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# Every channel that pins face, between macros or at the core edge,
# holds a partial blockage over its whole height
foreach inst $macros {
  set box [$inst getBBox]
  set channel_dbu [expr {round($channel_width * 1000)}]
  if {[pin_side $inst] eq "west"} {
    set x1 [expr {[$box xMin] - $channel_dbu}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $channel_dbu}]
  }
  set enclosed [expr {$x1 <= [$core xMin] || $x2 >= [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] &&
        [$other_box xMax] >= $x1 - $channel_dbu && [$other_box xMin] <= $x2 + $channel_dbu &&
        ([$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax])} {
      set enclosed 1
    }
  }
  if {!$enclosed} {
    continue
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
        [$area xMin] <= $x1 + 1 && [$area xMax] >= $x2 - 1 &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "the channel at the pins of [$inst getName] has no partial blockage"
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc tap {name} {
  set pins {}
  foreach slot {0 1} {
    lappend pins "${name}_valid\[$slot\]"
    lappend pins {*}[bus ${name}_hdr    [expr {128 * $slot}] [expr {128 * $slot + 127}]]
    lappend pins {*}[bus ${name}_bytes  [expr {13 * $slot}]  [expr {13 * $slot + 12}]]
    lappend pins {*}[bus ${name}_status [expr {4 * $slot}]   [expr {4 * $slot + 3}]]
  }
  return $pins
}

set north_order [concat \
  [tap rx_tap] core_clk core_rst_n \
  [tap tx_tap] trace_clk trace_rst_n \
  trace_valid trace_ready [bus trace_data 0 255]]
set west_set [concat \
  apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] [bus apb_pwdata 0 31] \
  [bus apb_prdata 0 31] apb_pready apb_pslverr \
  apb_pclk apb_presetn test_mode scan_en \
  [bus scan_in 0 15] [bus scan_out 0 15]]

set north {}
set west  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port [$bterm getName] has [llength $pins] pins"
    continue
  }
  set box   [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    fail "port [$bterm getName] is on [$layer getName], above $top_signal_layer"
  }
  if {[$box yMax] == [$die yMax]} {
    lappend north [list [$box xMin] [$bterm getName] [$layer getName] [$layer getDirection]]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list [$box yMin] [$bterm getName] [$layer getName] [$layer getDirection]]
  } else {
    fail "port [$bterm getName] is on neither the north nor the west edge"
  }
}

set north_names {}
set previous_layer ""
foreach pin [lsort -integer -index 0 $north] {
  lassign $pin x name layer direction
  lappend north_names $name
  if {$direction ne "VERTICAL" || $layer eq $previous_layer} {
    fail "north port $name is on $layer after $previous_layer"
  }
  set previous_layer $layer
}
if {$north_names ne $north_order} {
  set index 0
  while {[lindex $north_names $index] eq [lindex $north_order $index]} {
    incr index
  }
  fail "north ports leave the controller's order at position $index ([lindex $north_names $index])"
}

set west_names {}
foreach pin $west {
  lassign $pin y name layer direction
  lappend west_names $name
  if {$direction ne "HORIZONTAL"} {
    fail "west port $name is on $layer"
  }
}
if {[lsort $west_names] ne [lsort $west_set]} {
  fail "west ports differ from the APB, clock, reset and test set"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set lowest  [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set highest [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$lowest eq "NULL" || [$lowest getRoutingLevel] < 1} {
  fail "signal routing starts on $::env(MIN_ROUTING_LAYER)"
}
if {$highest eq "NULL" || $::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
  fail "signal routing ends on $::env(MAX_ROUTING_LAYER), not $top_signal_layer"
}
puts "routing      $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Next cell of a chain: the scan input reached from a net through
# buffers, inverters and lockup latches, and the latches passed
proc next_in_chain {net} {
  set found {}
  set latches {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend latches $inst
        lappend nets [[$inst findITerm Q] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $latches]
}

set chains $::env(SCAN_CHAINS)
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set previous ""
  while {1} {
    lassign [next_in_chain $net] found latches
    if {[llength $found] != 1} {
      fail "chain $chain forks or ends after $length flops"
      break
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $item"
      }
      if {[regexp {\.stage1_reg$} [$previous getName]]} {
        fail "chain $chain ends on the synchronizer stage [$previous getName]"
      }
      break
    }
    if {[info exists seen($item)]} {
      fail "chain $chain passes [$item getName] twice"
      break
    }
    set seen($item) $chain
    if {$previous ne "" && [clock_port $item] ne [clock_port $previous] && [llength $latches] != 1} {
      fail "chain $chain passes from [clock_port $previous] to [clock_port $item] with [llength $latches] lockup latches"
    }
    set previous $item
    set net [[$item findITerm QN] getNet]
    incr length
  }
  lappend lengths $length
  incr stitched $length
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flops"
}
if {[llength $lengths] == $chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  puts "chains       $chains of $shortest to $longest flops"
  if {$shortest == 0 || $longest > $chain_balance * $shortest} {
    fail "chains of $shortest to $longest flops are not balanced within 10%"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan.tcl: $failures failures"
  exit 1
}
puts "check_floorplan.tcl: floorplan and scan targets met"
