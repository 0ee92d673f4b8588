# Dead tie cells

# Remove each tie cell whose output reaches no pin or port. The scan stitch
# leaves the one that held a scan_out port low in the RTL on a net that
# still bears the port's name, and the written netlist would join that net
# to the chain's last flop.
set dead_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set tie_nets {}
  set reached 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    lappend tie_nets $net
    incr reached [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
  }
  if { $reached == 0 } {
    lappend dead_ties $inst $tie_nets
  }
}
foreach {inst tie_nets} $dead_ties {
  puts "Removed [$inst getName], which drives nothing"
  odb::dbInst_destroy $inst
  foreach net $tie_nets {
    odb::dbNet_destroy $net
  }
}
