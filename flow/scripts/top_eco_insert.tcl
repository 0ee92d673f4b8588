# Top routed hold and slew cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# read the plans
set corners {slow typical fast}
set hold {}
set setup {}
set slew {}
foreach corner $corners {
  set stream [open $::env(RESULTS_DIR)/5_6_eco_plan_$corner.txt]
  while { [gets $stream line] >= 0 } {
    if { [string match #* $line] } {
      continue
    }
    switch -- [lindex $line 0] {
      hold {
        lassign $line - name slack setup_slack
        dict set hold $name $corner $slack
        if { ![dict exists $setup $name] || $setup_slack < [dict get $setup $name] } {
          dict set setup $name $setup_slack
        }
      }
      slew {
        lassign $line - net driver load value pins
        if { $pins == 2 } {
          dict set slew $net [list $driver $load]
        } else {
          puts "ECO: net $net has $pins pins and is left as it is ([format %.1f $value] ps at $corner)"
        }
      }
      default {
        error "unparsed plan line at $corner: $line"
      }
    }
  }
  close $stream
}

# Count each endpoint's cells. An endpoint short of the margin at any
# corner takes as many as the corner that lacks the most needs, at that
# corner's delay a cell, while the least setup slack that a plan gives it
# keeps the floor.
set margin $::env(TOP_ECO_SHIFT_HOLD_MARGIN)
set cost $::env(TOP_SCAN_HOLD_SETUP_COST)
set floor $::env(TOP_SCAN_HOLD_SETUP_FLOOR)
set chains {}
set short 0
set held 0
dict for {name slacks} $hold {
  set count 0
  dict for {corner slack} $slacks {
    set count [expr { max($count, int(ceil(($margin - $slack) / $::env(TOP_ECO_HOLD_STEP_[string toupper $corner])))) }]
  }
  set room [expr { int(floor(([dict get $setup $name] - $floor) / $cost)) }]
  if { $room < $count } {
    puts "ECO: $name takes $room of $count cells, for its setup slack"
    set count $room
    incr short
  }
  set db_pin [sta::sta_to_db_pin [get_pins $name]]
  if { $count > 0 && ([[$db_pin getInst] isDoNotTouch] || [[$db_pin getNet] isDoNotTouch]) } {
    puts "ECO: $name is held and takes none of its $count cells"
    incr held
  } elseif { $count > 0 } {
    dict set chains $name $count
  }
}

# the corners of every block instance, to keep a cell off a partition
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_block { x y } {
  foreach box $::blocks {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}
proc pin_point { name } {
  set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Half-way along an L-shaped route between two points, horizontal leg
# first or vertical leg first, whichever point lies outside the partitions.
proc half_way { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  set half [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / 2 }]
  set dx [expr { $x1 >= $x0 ? 1 : -1 }]
  set dy [expr { $y1 >= $y0 ? 1 : -1 }]
  set run_x [expr { abs($x1 - $x0) }]
  set run_y [expr { abs($y1 - $y0) }]
  set first [expr { $half <= $run_x ? [list [expr { $x0 + $dx * $half }] $y0] \
    : [list $x1 [expr { $y0 + $dy * ($half - $run_x) }]] }]
  set second [expr { $half <= $run_y ? [list $x0 [expr { $y0 + $dy * $half }]] \
    : [list [expr { $x0 + $dx * ($half - $run_y) }] $y1] }]
  foreach point [list $first $second] {
    if { ![in_block {*}$point] } {
      return $point
    }
  }
  return $first
}

# Route incrementally from the router's own result, so that only the nets
# without wires are routed. The fillers go first, so that the new cells find
# free sites, and come back after routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
remove_fillers
set where {}
foreach inst [$block getInsts] {
  dict set where [$inst getName] [$inst getLocation]
}

set number 0
dict for {name count} $chains {
  lassign [pin_point $name] x y
  for { set i 0 } { $i < $count } { incr i } {
    incr number
    insert_buffer -load_pins [list $name] -buffer_cell $::env(TOP_SCAN_HOLD_CELL) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$number -net_name eco_hold_net_$number
  }
}
set hold_cells $number
dict for {net ends} $slew {
  lassign $ends driver load
  lassign [half_way [pin_point $driver] [pin_point $load]] x y
  incr number
  insert_buffer -load_pins [list $load] -buffer_cell $::env(TOP_ECO_SLEW_CELL) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_$number -net_name eco_slew_net_$number
  puts [format "ECO: net %s split at (%.1f, %.1f)" $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts [format "ECO: %d hold cells on %d scan endpoints (%d short of setup, %d held), %d slew cells" \
  $hold_cells [dict size $chains] $short $held [expr { $number - $hold_cells }]]

# legalize, then take the wires off every net of a new or moved cell
detailed_placement
set moved {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $where $name] } {
    lappend added $inst
  } elseif { [dict get $where $name] ne [$inst getLocation] } {
    lappend moved $inst
  }
}
if { [llength $added] != $number } {
  error "ECO: [llength $added] new cells found for $number inserted"
}
set stripped 0
foreach inst [concat $added $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
}
puts "ECO: [llength $moved] placed cells moved by legalization, $stripped nets to route again"

# Route the nets of the router's last markers again
# The detailed route of top-route-10 ended its last pass on one M4 spacing
# marker between a partition's obstruction and a net that the ECO does not
# otherwise touch.
set marked {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "ECO: net $name of the router's report not found"
    }
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend marked $name
    }
  }
}
close $report
puts "ECO: [llength $marked] nets of the router's markers to route again: [join $marked { }]"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$arguments
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
