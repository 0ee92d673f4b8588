# Top timing repair on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set block [ord::get_db_block]
set ::db [ord::get_db]

# Extract the routed wires and read them back, because the timer takes no
# parasitics from the extractor itself and would time the nets without load.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
set ::clock_tree_built 1
source $::env(SOURCE_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

proc eco_summary { label } {
  puts [format "%s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, worst slew slack %.1f ps" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}
eco_summary "Before repair"

# note every cell's master, to list the swaps at the end
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Return the same cell in the next slower or faster threshold voltage, or
# nothing. The three flavours share one footprint and pin layout, so a swap
# needs no new wiring.
proc swapped_master { master order } {
  foreach {from to} $order {
    if { [string match *$from $master] } {
      set other [$::db findMaster [string range $master 0 end-[string length $from]]$to]
      if { $other ne "NULL" } {
        return $other
      }
    }
  }
  return ""
}
set slower_order {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set faster_order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

# Take the data cells of each path short of its target, last first, before
# any swap retimes the paths. Setup is repaired to TOP_ECO_SETUP_TARGET,
# because the hold and slew cells routed after this session cost a few ps:
# in top-route-10 this session ended at -0.9 ps and sign-off found -3.1 ps
# on a path that one more swap would have met.
proc failing_paths { delay } {
  set target [expr { $delay eq "max" ? $::env(TOP_ECO_SETUP_TARGET) : 0.0 }]
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 300 -endpoint_path_count 1 -slack_max $target] {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { ![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm CLK] eq "NULL" } {
        lappend cells $inst
      }
    }
    lappend paths $cells
  }
  return $paths
}

# Swap one cell of each path short of its target a threshold step, and take
# the swap back where it makes the other check worse than it was or below
# zero.
proc swap_round { delay order guard } {
  set changed 0
  set paths [failing_paths $delay]
  foreach cells $paths {
    foreach inst $cells {
      set master [$inst getMaster]
      set other [swapped_master [$master getName] $order]
      if { $other eq "" } {
        continue
      }
      set before [sta::worst_slack $guard]
      $inst swapMaster $other
      if { [sta::worst_slack $guard] < min(0.0, $before) } {
        $inst swapMaster $master
        continue
      }
      incr changed
      break
    }
  }
  return [list [llength $paths] $changed]
}

# Speed up the data cells of setup paths and slow those of hold paths, a
# threshold step at a time. Clock cells are left alone, so the trees stay
# as they were routed.
set swaps 0
foreach {delay order guard label} [list max $faster_order -min setup min $slower_order -max hold] {
  for { set round 1 } { $round <= $::env(TOP_ECO_ROUNDS) } { incr round } {
    lassign [swap_round $delay $order $guard] count changed
    puts "ECO $label round $round: $count paths short of the target, $changed cells swapped"
    incr swaps $changed
    if { !$changed } {
      break
    }
  }
}
puts "ECO: $swaps threshold swaps"

# Give the worst slew on the nets of a cell's signal pins, and its worst
# setup and hold slack.
proc driver_figures { inst_name } {
  set slew 0.0
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      set slew [expr { max($slew, [get_property $other slew_max]) }]
    }
    if { [get_property $pin direction] eq "output" } {
      set setup [expr { min($setup, [get_property $pin slack_max]) }]
      set hold [expr { min($hold, [get_property $pin slack_min]) }]
    }
  }
  return [list $slew $setup $hold]
}

# Speed up the drivers of nets whose slew the router took past the limit
# less TOP_ECO_SLEW_MARGIN, a threshold step at a time. A faster flavour of
# the same size sharpens the edge without new wiring. A swap stays only where
# it keeps hold on the driver's own pins and the design's worst hold.
proc net_slew_drivers { bound } {
  set drivers {}
  foreach pin [get_pins -quiet *] {
    if { [get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $bound } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}
set slew_limit [sta::max_slew_check_limit]
if { $slew_limit <= 0 } {
  utl::error FLW 961 "No slew limit in the constraints"
}
set slew_swaps 0
set slew_kept 0
for { set round 1 } { $round <= 3 } { incr round } {
  set hold_floor [expr { min(0.0, [sta::worst_slack -min]) }]
  set changed 0
  set names [net_slew_drivers [expr { $slew_limit - $::env(TOP_ECO_SLEW_MARGIN) }]]
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch] } {
      continue
    }
    set other [swapped_master [$master getName] $faster_order]
    if { $other eq "" } {
      continue
    }
    set hold_before [lindex [driver_figures $name] 2]
    $inst swapMaster $other
    set hold [lindex [driver_figures $name] 2]
    if { $hold < min($::env(HOLD_SLACK_MARGIN), $hold_before) || [sta::worst_slack -min] < $hold_floor } {
      $inst swapMaster $master
      incr slew_kept
      continue
    }
    incr changed
  }
  puts "ECO slew round $round: [llength $names] drivers of nets within $::env(TOP_ECO_SLEW_MARGIN) ps of [format %.0f $slew_limit] ps, $changed swapped"
  incr slew_swaps $changed
  if { !$changed } {
    break
  }
}
puts "ECO: $slew_swaps slew swaps, $slew_kept taken back"

# Move data cells with ample setup slack to a slower, less leaky flavour,
# one at a time. Leakage and the always-running trees make up most of the
# idle power, and SLVT cells leak several times more than the others.
# A slower driver sharpens no edge, so each swap is taken back unless its
# own pins keep both margins and every pin on its nets stays under the slew
# limit less TOP_ECO_SLEW_MARGIN. The design's worst capacitance slack must
# not fall either.
set slew_bound [expr { $slew_limit - $::env(TOP_ECO_SLEW_MARGIN) }]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set capacitance_floor [expr { min(0.0, [sta::max_capacitance_check_slack]) }]
puts [format "ECO: leakage pass holds slew under %.0f ps, setup %.0f ps, hold %.0f ps" \
  $slew_bound $setup_margin $hold_margin]

set setup_floor [expr { min(0.0, [sta::worst_slack -max]) }]
set hold_floor [expr { min(0.0, [sta::worst_slack -min]) }]
set recovered 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch] } {
    continue
  }
  set other [swapped_master [$master getName] $slower_order]
  if { $other eq "" } {
    continue
  }
  set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if { ![llength $outputs] } {
    continue
  }
  set slack 1e9
  set clock_cell 0
  foreach pin $outputs {
    set slack [expr { min($slack, [get_property $pin slack_max]) }]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch]) } {
      set clock_cell 1
    }
  }
  if { $clock_cell || $slack < $::env(TOP_ECO_LEAKAGE_SLACK) } {
    continue
  }
  lassign [driver_figures [$inst getName]] slew_before setup_before hold_before
  $inst swapMaster $other
  lassign [driver_figures [$inst getName]] slew setup hold
  if { ($slew > $slew_bound && $slew > $slew_before) \
      || $setup < min($setup_margin, $setup_before) || $hold < min($hold_margin, $hold_before) \
      || [sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor \
      || [sta::max_capacitance_check_slack] < $capacitance_floor } {
    $inst swapMaster $master
    incr kept
  } else {
    incr recovered
  }
}
puts "ECO: $recovered cells moved to a slower flavour for leakage, $kept taken back"
eco_summary "After repair"

# List the swaps for a session of their own. The extraction above drops the
# router's patches from this database, so it must not be written.
set listing [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ne [dict get $masters [$inst getName]] } {
    puts $listing [list [$inst getName] $master]
  }
}
close $listing
