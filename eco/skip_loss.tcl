# ----------------------------------------------------------------------
# skip_loss.tcl  Netlist change and placement on the routed block
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json

read_db $::env(SKIP_BASE_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db     [ord::get_db]
set block  [ord::get_db_block]
set cone   [json::json2dict [read [open $::env(SKIP_CONE)]]]
set prefix skip_loss_

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# The routed block escapes the brackets of flattened names, and keeps
# port bits as they are
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    error "skip-loss: no instance $name in the block"
  }
  return $inst
}

proc find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if { $net eq "NULL" } {
    set net [$block findNet $name]
  }
  if { $net eq "NULL" } {
    error "skip-loss: no net $name in the block"
  }
  return $net
}

# Pins of every signal net, to find the nets whose connections change
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

proc is_filler { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_SPACER" }]
}

# ----------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------

set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  if { ![is_filler $inst] } {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Nets of the patched netlist, new or taken from the block
set nets [dict create]
proc cone_net { reference } {
  global nets block
  if { [dict exists $reference block] } {
    return [find_net [dict get $reference block]]
  }
  if { [dict exists $reference new] } {
    set name [dict get $reference new]
    if { ![dict exists $nets $name] } {
      dict set nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $name]
  }
  error "skip-loss: constant nets are not handled: $reference"
}

set added {}
foreach cell [dict get $cone cells] {
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    error "skip-loss: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [cone_net $reference]
  }
  lappend added $inst
}

# The changed registers take their new next state
set old_inputs {}
foreach register [dict get $cone registers] {
  set iterm [[find_inst [dict get $register name]] findITerm [dict get $register pin]]
  lappend old_inputs [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [cone_net [dict get $register net]]
}
puts "skip-loss: [llength $added] cells added, [llength [dict get $cone registers]] registers reconnected"

# Buffered copies

# A net of the block can drive a buffer tree that spans the die, such as
# a reset or a test port. A new cell takes the buffered copy whose driver
# lies nearest the changed registers, which keeps its wires short.
proc buffered_copies { net } {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        set copy [$output getNet]
        if { [$output isOutputSignal] && $copy ne "NULL" && [$copy getSigType] eq "SIGNAL" } {
          lappend copies $copy
        }
      }
    }
  }
  return $copies
}

proc driver_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

set centre_x 0
set centre_y 0
foreach register [dict get $cone registers] {
  lassign [[find_inst [dict get $register name]] getLocation] x y
  set centre_x [expr { $centre_x + $x }]
  set centre_y [expr { $centre_y + $y }]
}
set centre_x [expr { $centre_x / [llength [dict get $cone registers]] }]
set centre_y [expr { $centre_y / [llength [dict get $cone registers]] }]

set moved_inputs 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [string match ${prefix}* [$net getName]] } {
      continue
    }
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
      set place [driver_place $copy]
      if { $place eq "" } {
        continue
      }
      lassign $place x y
      set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $copy
        set best_distance $distance
      }
    }
    if { $best ne $net } {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "skip-loss: $moved_inputs inputs of new cells moved to a nearer buffered copy"

# Dead logic

# Cells whose outputs no longer reach a load are removed, back from the
# registers' old inputs, with hold and repair buffers on the way. The
# list holds names, since a net can be destroyed while it waits.
set removed {}
set removed_nets 0
set work $old_inputs
while { [llength $work] } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || $driver eq "" } {
    continue
  }
  if { [regexp {DFF|SDF|DHL|DLL|ICG|fakeregfile} [[$driver getMaster] getName]] } {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
      set busy 1
    }
  }
  if { $busy } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input ne "NULL" && $input ne $net && [$iterm isInputSignal] } {
      lappend work [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "skip-loss: [llength $removed] cells and $removed_nets nets removed"

# ----------------------------------------------------------------------
# Timing of the change
# ----------------------------------------------------------------------

# Parasitics of the routed block for every net the change leaves alone,
# and the placement estimate for the others
proc changed_nets {} {
  set pins_after [net_pins]
  set changed {}
  dict for {name pins} $pins_after {
    if { ![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins } {
      lappend changed $name
    }
  }
  return $changed
}

# New cells start at the centre of the pins they connect, which the
# legalization then moves to free sites
proc seed_places { cells } {
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if { $peer ne $inst && ($round > 0 || [$peer getPlacementStatus] ne "NONE") } {
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if { [llength $xs] } {
        set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
        set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
}
seed_places $added

set sdc_file [dict create func $::env(FLOW_SDC) shift $::env(SHIFT_SDC)]
set corners  [dict create slow SS fast FF]

proc load_mode { mode } {
  sta::clear_sta
  if { [namespace exists ::clock_arrival] } {
    set ::clock_arrival::referenced {}
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SKIP_BASE_SPEF)
  }
  foreach name [changed_nets] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  read_sdc [dict get $::sdc_file $mode]
}

proc worst_slack { side scene } {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if { ![llength $paths] } {
    return "none"
  }
  return [sta::format_time [[lindex $paths 0] slack] 1]
}

proc summarize { stage mode } {
  dict for {scene corner} $::corners {
    set row [list $stage $mode $corner [worst_slack max $scene] [worst_slack min $scene]]
    lappend ::summary $row
    puts "skip-loss: [join $row { }]"
  }
}


# Paths through the added cells, at each corner of the loaded mode
proc summarize_added { stage mode } {
  set pins [get_pins -quiet [lmap inst $::added { string cat [$inst getName] /* }]]
  dict for {scene corner} $::corners {
    set row [list $stage $mode $corner]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -through $pins -group_path_count 1 -sort_by_slack]
      lappend row [expr { [llength $paths] ? [sta::format_time [[lindex $paths 0] slack] 1] : "none" }]
    }
    lappend ::summary_added $row
    puts "skip-loss: through added cells [join $row { }]"
  }
}

set summary {}
set summary_added {}
foreach mode {func shift} {
  load_mode $mode
  summarize placed $mode
  summarize_added placed $mode
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Filler cells are taken out and put back where no new cell lands, so
# that every other cell keeps its place and the new cells find sites
set fillers {}
foreach inst [$block getInsts] {
  if { [is_filler $inst] } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Cells of the routed block are locked, so that only new cells move
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Filler cells back, except where a new cell lies. The placer leaves
# filler cells out of its grid, so the gaps around the new cells are
# filled here, widest filler first, in the row's orientation.
set taken {}
foreach inst $added {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set kept_fillers 0
set dropped_fillers {}
set gaps [dict create]
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x_end [expr { $x + [$master getWidth] }]
  set y_end [expr { $y + [$master getHeight] }]
  set overlap 0
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    if { $x < $x1 && $x_end > $x0 && $y < $y1 && $y_end > $y0 } {
      set overlap 1
      break
    }
  }
  if { $overlap } {
    lappend dropped_fillers $name
    dict lappend gaps $y [list $x $x_end $orient]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept_fillers
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filler_masters [lsort -integer -decreasing -index 0 [lmap name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  list [expr { [$master getWidth] / $site_width }] $master
}]]
set new_fillers 0
dict for {y spans} $gaps {
  foreach span $spans {
    lassign $span x x_end orient
    # Sites of the span that no new cell covers
    set free [list [list $x $x_end]]
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if { $y0 > $y || $y1 <= $y } {
        continue
      }
      set pieces {}
      foreach piece $free {
        lassign $piece start end
        if { $x1 <= $start || $x0 >= $end } {
          lappend pieces $piece
          continue
        }
        if { $x0 > $start } {
          lappend pieces [list $start $x0]
        }
        if { $x1 < $end } {
          lappend pieces [list $x1 $end]
        }
      }
      set free $pieces
    }
    foreach piece $free {
      lassign $piece start end
      set sites [expr { ($end - $start) / $site_width }]
      while { $sites > 0 } {
        foreach entry $filler_masters {
          lassign $entry width master
          if { $width <= $sites } {
            break
          }
        }
        set inst [odb::dbInst_create $block $master ${prefix}FILLER_$new_fillers]
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus PLACED
        incr new_fillers
        set start [expr { $start + $width * $site_width }]
        set sites [expr { $sites - $width }]
      }
    }
  }
}
check_placement -verbose
puts "skip-loss: $kept_fillers filler cells kept, [llength $dropped_fillers] taken out for new cells, $new_fillers placed in the gaps"

# ----------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------

# Every net whose pins changed loses its wire, and the route gives it a
# new one. All other wires stay as they are.
set rerouted [lsort [changed_nets]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_connect

set listing [open $::env(RESULTS_DIR)/skip_loss_rerouted.txt w]
puts $listing [join $rerouted \n]
close $listing
set listing [open $::env(RESULTS_DIR)/skip_loss_cells.txt w]
foreach name [lsort [lmap inst $added { $inst getName }]] {
  puts $listing "added $name"
}
foreach name [lsort $removed] {
  puts $listing "removed $name"
}
foreach name [lsort $dropped_fillers] {
  puts $listing "filler $name"
}
close $listing
puts "skip-loss: [llength $rerouted] nets to route"

write_db $::env(RESULTS_DIR)/skip_loss_placed.odb
write_def $::env(RESULTS_DIR)/skip_loss_placed.def
