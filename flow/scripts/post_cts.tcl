# Clock padding and timing repair
source $::env(PROJECT_SCRIPTS)/clock_arrivals.tcl
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set reference $::env(CLOCK_PAD_REFERENCE)

# Remove tie cells that drive nothing. The scan swap and stitch leave those
# that held the clock gates' test enables and scan_out low, and the written
# netlist would join the two on nets named scan_out[0] and scan_out[1] to
# the ports.
set dead {}
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set nets {}
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      lappend nets $net
      incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    }
  }
  if { $loads == 0 } {
    lappend dead $inst $nets
  }
}
foreach {inst nets} $dead {
  puts "Removed [$inst getName], which drives nothing"
  odb::dbInst_destroy $inst
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# read the constraints against the built tree
set ::clock_tree_built 1
source $::env(SOURCE_SDC_FILE)
estimate_parasitics -placement

# Pad each divided clock's root with buffers below its pin until its registers
# see the clock as late as the clk_f registers that capture from them. The
# tree builder balances each clock alone, and clk_h has only a few sinks.
# Drive the clock pins here as the top does, with its leaf cell beside each
# pin: the constraints' input driver loads the clk_f pin's two roots far
# more than it loads a divided clock's single pad, and padding against it
# put the clk_q registers 62 ps behind the clk_f registers in the top
# (run record top-route-8 traced, clk_q skew and crossing windows).
set_driving_cell -lib_cell $::env(CLOCK_PAD_DRIVER) -pin Y \
  [get_ports [concat $reference $::env(CLOCK_PAD_CLOCKS)]]
foreach clock $::env(CLOCK_PAD_CLOCKS) {
  set captures [crossing_captures $clock $reference]
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [$box yMin]]
  set arrivals [register_arrivals]
  set launches [dict keys [dict get $arrivals $clock]]
  set goal [lindex [arrival_spread $arrivals $reference $captures $corner] 1]
  set now [lindex [arrival_spread $arrivals $clock $launches $corner] 1]
  puts [format "Padding %s: %.1f ps at %d registers, %d %s captures at %.1f ps" \
    $clock $now [llength $launches] [llength $captures] $reference $goal]
  set step 0.0
  set count 0
  while { $goal - $now > $step / 2 && $count < $::env(CLOCK_PAD_MOST) } {
    set location [list $x [expr { $y - 1.0 - $count }]]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CLOCK_PAD_CELL) \
      -location $location -buffer_name clock_pad_${clock}_$count
    estimate_parasitics -placement
    set later [lindex [arrival_spread [register_arrivals] $clock $launches $corner] 1]
    set step [expr { $later - $now }]
    set now $later
    incr count
  }
  puts [format "Padded %s with %d buffers: %.1f ps against %.1f ps" $clock $count $now $goal]
}

# Buffer every output that a cell drives directly. The scan stitch joins each
# scan_out to its chain's last flop after the ports were buffered.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net == "NULL" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    insert_buffer -net [$net getName] -load_pins [get_ports [$bterm getName]] \
      -buffer_cell $::env(PORT_BUFFER_CELL) -location $location -buffer_name port_buffer
    puts "Buffered output [$bterm getName]"
  }
}

# legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints once more, so that each port budget counts from the
# register nearest the padded clock's mean arrival, and the clock pins take
# the constraints' input driver again for the repair.
source $::env(SOURCE_SDC_FILE)
estimate_parasitics -placement

# repair setup and hold at both corners
repair_timing_helper

# Repair hold on its own, because the combined repair keeps the setup margin
# and refuses hold buffers on paths with less setup slack than that.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report the tree
write_clock_report $::env(REPORTS_DIR)/4_clock_tree.txt $reference $::env(CLOCK_PAD_CLOCKS)
