# Top stage timing and clock report
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_SCRIPTS)/top_cts_report.tcl
set stage $::env(STAGE_NAME)
set corners $::env(CORNERS)

# Load the stage with its own constraints, or with shift mode's alone, since
# a second mode in one session made the parasitic estimate abort.
set mode [expr { [info exists ::env(STAGE_MODE)] ? $::env(STAGE_MODE) : "func" }]
if { $mode eq "func" } {
  load_design $::env(STAGE_DB) $::env(STAGE_SDC)
  set name $stage
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
  set ::clock_tree_built 1
  read_sdc [file join $::env(PROJECT_DIR) constraints thetford_dpd.$mode.sdc]
  source $::env(LAYER_PARASITICS_FILE)
  set name ${stage}_$mode
}

# annotate the stage's parasitics
set_propagated_clock [all_clocks]
switch $::env(STAGE_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner $corners {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

set summary [open $::env(REPORTS_DIR)/${name}_summary.txt w]
proc note { text } {
  puts $text
  puts $::summary $text
}

# worst slack, total negative slack and failing endpoints of a clock
proc clock_slack { clock delay corner } {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { [llength $paths] == 0 } {
    return [list "-" 0.0 0]
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# report slack by corner and clock
set worst_setup 1e9
set worst_hold 1e9
foreach corner $corners {
  note "Timing in $mode mode at $corner, $::env(STAGE_PARASITICS) parasitics (ps)"
  note [format "%-8s %10s %12s %8s %10s %12s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach clock [lsort [lmap clock_object [all_clocks] { get_name $clock_object }]] {
    lassign [clock_slack $clock max $corner] setup_wns setup_tns setup_failing
    lassign [clock_slack $clock min $corner] hold_wns hold_tns hold_failing
    if { $setup_wns ne "-" && $corner eq [lindex $corners 0] } {
      set worst_setup [expr { min($worst_setup, $setup_wns) }]
    }
    if { $hold_wns ne "-" } {
      set worst_hold [expr { min($worst_hold, $hold_wns) }]
    }
    note [format "%-8s %10s %12.1f %8d %10s %12.1f %8d" $clock \
      [expr { $setup_wns eq "-" ? "-" : [format %.1f $setup_wns] }] $setup_tns $setup_failing \
      [expr { $hold_wns eq "-" ? "-" : [format %.1f $hold_wns] }] $hold_tns $hold_failing]
  }
  note ""
}

# list the worst paths
report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/${name}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/${name}_hold_paths.txt

# count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 buffers 0 clock_buffers 0 hold_buffers 0 fill 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [string match TAPCELL* $name] } {
    continue
  }
  if { [regexp {^(FILLER|DECAP)} $name] } {
    dict incr counts fill
    continue
  }
  dict incr counts cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [regexp {^(BUF|HB)} $name] } {
    dict incr counts buffers
    if { [regexp {^(clkbuf|clkload|trunk_|branch_|clock_pad_|registers_)} [$inst getName]] } {
      dict incr counts clock_buffers
    }
    if { [string match hold* [$inst getName]] } {
      dict incr counts hold_buffers
    }
  }
}
note "Cells (taps, fill and macros left out)"
dict for {kind count} $counts {
  note [format "%-14s %d" $kind $count]
}
note [format "%-14s %.1f um2" cell_area $cell_area]
close $summary

# report the clock trees
if { $mode eq "func" } {
  write_top_clock_report $::env(REPORTS_DIR)/${stage}_clock_tree.txt
}

# hold the stage to its floors
set failures {}
if { [info exists ::env(STAGE_SETUP_FLOOR)] && $worst_setup < $::env(STAGE_SETUP_FLOOR) } {
  lappend failures [format "setup WNS %.1f ps at %s, floor %s ps" $worst_setup [lindex $corners 0] $::env(STAGE_SETUP_FLOOR)]
}
if { [info exists ::env(STAGE_HOLD_FLOOR)] && $worst_hold < $::env(STAGE_HOLD_FLOOR) } {
  lappend failures [format "hold WNS %.1f ps, floor %s ps" $worst_hold $::env(STAGE_HOLD_FLOOR)]
}
if { [llength $failures] > 0 } {
  puts "Stage $stage stopped: [join $failures {; }]"
  exit 1
}
puts "Stage $stage report written"
