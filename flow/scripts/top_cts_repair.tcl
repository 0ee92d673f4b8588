# Top clock padding and timing repair
source $::env(PROJECT_SCRIPTS)/top_cts_report.tcl
set block [ord::get_db_block]
set ::corner [lindex $::env(CORNERS) 0]
set ::pad_count 0

# supply the builder's buffers
global_connect

# Release the register roots that the setup hook held for the builder, and
# count any copy of a root that the builder made all the same.
foreach root $::register_roots {
  $root setPlacementStatus PLACED
}
set copies [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^clone_[0-9]+_registers_}]
puts "Register roots released: [llength $::register_roots]; copies of register roots: [llength $copies] $copies"

# drop tie cells left without loads
source $::env(PROJECT_SCRIPTS)/remove_dead_ties.tcl

# read the constraints against the built trees
set ::clock_tree_built 1
source $::env(SOURCE_SDC_FILE)
estimate_parasitics -placement

# Return the macro clock pins behind a branch's root, through its buffers.
proc branch_pins { inst } {
  set sinks {}
  set pending [list $inst]
  while { [llength $pending] } {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [[$load getMaster] isBlock] } {
        dict set sinks [$load getName]/[[$iterm getMTerm] getName] 1
      } elseif { [string match BUF* [[$load getMaster] getName]] } {
        lappend pending $load
      }
    }
  }
  return $sinks
}

# mean arrival in ps at some clock pins, and their clock
proc sinks_mean { sinks } {
  set values {}
  set clock ""
  dict for {name pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if { [dict exists $sinks [get_full_name $pin]] && [dict exists $corners $::corner] } {
        lappend values [expr { [dict get $corners $::corner] * 1e12 }]
        set clock $name
      }
    }
  }
  return [list [mean $values] $clock]
}

# arrival in ps of a pin's first clock
proc pin_arrival { name } {
  dict for {clock corners} [pin_arrivals $name] {
    return [dict get $corners $::corner]
  }
  return 0.0
}

proc clock_mean { clock { corners "" } } {
  if { $corners eq "" } {
    set corners $::corner
  }
  set values {}
  dict for {name arrivals} [partition_arrivals] {
    if { [lindex [split $name /] end] eq $clock } {
      foreach corner $corners {
        lappend values [dict get $arrivals $corner]
      }
    }
  }
  return [mean $values]
}

# Put buffers ahead of a load pin until a measure reaches a goal in ps:
# TOP_PAD_CELL while more than one of its steps is missing, then
# TOP_PAD_FINE_CELL to within TOP_PAD_TOLERANCE. The first buffer of each
# kind gives its step, from which the rest are counted. The pads switch in
# idle wherever their tree runs: at SS a BUFx2 in SLVT gives 16.2 ps for
# 0.50 uW of idle power and in RVT 25.5 ps for 0.31 uW
# (top-route-12), so the slow cell takes the bulk of each delay.
proc pad { pin_name goal measure } {
  set now [{*}$measure]
  set count 0
  foreach {cell step stop} [list $::env(TOP_PAD_CELL) $::env(TOP_PAD_STEP) $::env(TOP_PAD_STEP) \
      $::env(TOP_PAD_FINE_CELL) 15.0 $::env(TOP_PAD_TOLERANCE)] {
    set placed 0
    while { $goal - $now > $stop && $count < $::env(TOP_PAD_MOST) } {
      set number [expr { $placed ? max(1, int(($goal - $now) / $step)) : 1 }]
      set number [expr { min($number, $::env(TOP_PAD_MOST) - $count) }]
      for { set index 0 } { $index < $number } { incr index } {
        set pin [sta::sta_to_db_pin [get_pins $pin_name]]
        set box [$pin getBBox]
        insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins $pin_name] \
          -buffer_cell $cell -buffer_name clock_pad_[incr ::pad_count] \
          -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      }
      estimate_parasitics -placement
      set later [{*}$measure]
      set step [expr { max(2.0, ($later - $now) / $number) }]
      set now $later
      incr count $number
      incr placed $number
    }
  }
  return [list $count $now]
}

write_top_clock_report $::env(REPORTS_DIR)/4_top_clock_built.txt

# Return the main input of the clock unit's mux ahead of a trunk root, if
# both mux inputs take the same net, as clk_f's mux does. Pads there delay
# clk_f in the functional mode only. In shift mode every mux passes its
# bypass input, the pin itself, so all three trunks then start together.
proc match_pin { root } {
  set inst $root
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set master [[$inst getMaster] getName]
    if { [string match AO22* $master] } {
      # Follow the pads that an earlier pass put ahead of the main input
      set main [$inst findITerm A1]
      set net [$main getNet]
      for { set hop 0 } { $hop < $::env(TOP_PAD_MOST) && $net ne [[$inst findITerm B1] getNet] } { incr hop } {
        set pad ""
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]] } {
            set pad [$iterm getInst]
          }
        }
        if { $pad eq "" } {
          return ""
        }
        set net [[$pad findITerm A] getNet]
      }
      if { $net eq [[$inst findITerm B1] getNet] } {
        return $main
      }
      return ""
    }
    set input [$inst findITerm [expr { [string match ICG* $master] ? "CLK" : "A" }]]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst $driver
  }
  return ""
}

# Pad the early trunks, so that every clock reaches the partitions with
# the latest: clk_f at its mux's main input, the others at their roots. The
# gate's path to clk_f is slower than the dividers' at SS and faster at FF,
# so the means of both corners are matched, which leaves the two corners'
# offsets equal and opposite. A clock of TOP_TRUNK_OFFSETS aims that many
# ps from the others' common mean.
proc trunk_offset { clock } {
  foreach {name offset} $::env(TOP_TRUNK_OFFSETS) {
    if { $name eq $clock } {
      return $offset
    }
  }
  return 0.0
}
# The goal comes from the trunks without pads of their own, because a
# padded trunk lies up to one pad's step past its goal. Aiming the others at
# that would move every clock later once for each time the trunks are
# aligned.
set ::trunk_pads {}
proc align_trunks { } {
  set goal -1e9
  set free {}
  foreach clock $::env(TOP_PARTITION_CLOCKS) {
    if { ![dict exists $::trunk_pads $clock] || [dict get $::trunk_pads $clock] == 0 } {
      lappend free $clock
    }
  }
  if { ![llength $free] } {
    set free $::env(TOP_PARTITION_CLOCKS)
  }
  foreach clock $free {
    set goal [expr { max($goal, [clock_mean $clock $::env(CORNERS)] - [trunk_offset $clock]) }]
  }
  foreach entry $::clock_roots {
    lassign $entry kind name inst
    if { $kind ne "trunk" } {
      continue
    }
    set main [match_pin $inst]
    if { $main eq "" } {
      set pin [$inst getName]/A
    } else {
      # Release the unit's mux and its net while the pads go in
      set mux [$main getInst]
      set net [$main getNet]
      set held [list [$mux isDoNotTouch] [$net isDoNotTouch]]
      $mux setDoNotTouch 0
      $net setDoNotTouch 0
      set pin [$mux getName]/A1
    }
    set target [expr { $goal + [trunk_offset $name] }]
    lassign [pad $pin $target [list clock_mean $name $::env(CORNERS)]] count now
    dict incr ::trunk_pads $name $count
    if { $main ne "" } {
      $mux setDoNotTouch [lindex $held 0]
      $net setDoNotTouch [lindex $held 1]
    }
    puts [format "Trunk %s: %d pads at %s, mean of corners %.1f ps against %.1f ps" $name $count $pin $now $target]
  }
}
align_trunks

# Pad each early partition pin to the latest pin of its clock
foreach clock $::env(TOP_PARTITION_CLOCKS) {
  set goal 0.0
  dict for {name corners} [partition_arrivals] {
    if { [lindex [split $name /] end] eq $clock } {
      set goal [expr { max($goal, [dict get $corners $::corner]) }]
    }
  }
  dict for {name corners} [partition_arrivals] {
    if { [lindex [split $name /] end] eq $clock } {
      lassign [pad $name $goal [list pin_arrival $name]] count now
      puts [format "Pin %-16s %d pads, %.1f ps against %.1f ps" $name $count $now $goal]
    }
  }
}

# Pad the register roots and SRAM branches so that each clock's registers
# and SRAMs are clocked with the partitions' own registers. Those sit the
# view's longest clock tree path behind the pin, because the partition's own
# report puts its mean insertion at SS (179 ps) above the view's bounds
# (119 to 156 ps), and the midway point would leave the top's registers 40 ps early.
foreach clock $::env(TOP_PARTITION_CLOCKS) {
  dict set ::targets $clock [expr { [clock_mean $clock] + [view_latency $clock max] }]
}

proc branch_mean { sinks } {
  return [mean [lmap name [dict keys $sinks] { pin_arrival $name }]]
}
proc group_mean { sinks } {
  return [lindex [sinks_mean $sinks] 0]
}

# Give the buffer at the far end of a root's lead, at its registers' or
# SRAMs' centre. Pads go in there, because some 600 pads at the leads' start
# beside the clock unit were spread so far by legalization that the top's
# registers came out 40 to 65 ps later than the pads had measured.
proc far_buffer { inst kind } {
  set name [$inst getName]
  if { $kind eq "branch" } {
    regsub {_root$} $name _centre name
  } else {
    regsub {_lead$} $name _root name
  }
  set far [[ord::get_db_block] findInst $name]
  if { $far eq "NULL" } {
    error "no buffer $name at the end of the lead from [$inst getName]"
  }
  return $far
}

# Pad each reset copy, which hangs on its partition's clock leaf, and each
# register root and SRAM branch to its clock's target less a holdback. Each
# reset copy is padded to the partitions' own registers, so that it neither
# launches early into them nor adds skew to the domain.
proc pad_registers { holdback } {
  foreach entry $::reset_copies {
    lassign $entry inst partition clock
    set name [$inst getName]/CLK
    set target [expr { [dict get $::targets $clock] - $holdback }]
    lassign [pad $name $target [list pin_arrival $name]] count now
    puts [format "Reset copy for %s: %d pads, %.1f ps against %.1f ps" [$partition getName] $count $now $target]
  }
  foreach entry $::clock_roots {
    lassign $entry kind name inst
    if { $kind eq "trunk" } {
      continue
    }
    if { $kind eq "branch" } {
      set sinks [branch_pins $inst]
      set measure [list branch_mean $sinks]
      set clock [dict keys [pin_arrivals [lindex [dict keys $sinks] 0]]]
    } else {
      set sinks {}
      foreach name [dict get $::register_members [$inst getName]] {
        dict set sinks $name 1
      }
      set measure [list group_mean $sinks]
      set clock [lindex [sinks_mean $sinks] 1]
    }
    if { ![dict exists $::targets $clock] } {
      puts "Root [$inst getName] ($clock) has no partition target, left as built"
      continue
    }
    set target [expr { [dict get $::targets $clock] - $holdback }]
    lassign [pad [[far_buffer $inst $kind] getName]/A $target $measure] count now
    puts [format "Root %-30s %s, %d sinks, %d pads: %.1f ps against %.1f ps" [$inst getName] $clock \
      [dict size $sinks] $count $now $target]
  }
}

# Pad short of the targets first, then legalize and pad the rest, because
# legalization spreads the pads that go in at one pin.
pad_registers $::env(TOP_PAD_HOLDBACK)
detailed_placement
estimate_parasitics -placement
pad_registers 0

# Keep repair off the unit's clock path, whose dividers and inverters it
# would otherwise size as data cells and so move the divided trunks.
foreach name $::clock_path_cells {
  set_dont_touch [get_cells [string map {\\ {}} $name]]
}
foreach name $::clock_path_nets {
  set_dont_touch [get_nets [string map {\\ {}} $name]]
}

# Legalize the pads and align the trunks once more, because the pads on the
# shared roots and their legalization move the trunks by up to 40 ps.
detailed_placement
estimate_parasitics -placement
align_trunks
detailed_placement
estimate_parasitics -placement
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^(trunk_|branch_|clock_pad_|registers_)} [[$iterm getInst] getName]] } {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Read the constraints once more, so that the port budgets count from the
# registers' arrival on the finished trees.
source $::env(SOURCE_SDC_FILE)
estimate_parasitics -placement
write_top_clock_report $::env(REPORTS_DIR)/4_top_clock_pre_repair.txt
write_slack_by_clock $::env(REPORTS_DIR)/4_top_slack_pre_repair.txt

# keep the trees before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc

# Repair slew and capacitance first, because scan hops between clock
# domains leave nets of some 300 um that setup repair alone does not buffer.
repair_design_helper
estimate_parasitics -placement

# repair setup and hold at both corners
repair_timing_helper

# Repair hold on its own, because the combined repair keeps the setup margin
# and refuses hold buffers on paths with less setup slack than that.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

check_placement -verbose

# report the trees and slack
write_top_clock_report $::env(REPORTS_DIR)/4_top_clock.txt
write_slack_by_clock $::env(REPORTS_DIR)/4_top_slack.txt
