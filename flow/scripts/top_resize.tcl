# Top repair setup

# Lift the case analysis on scan_mode for this repair, because the resizer
# leaves a constant net unbuffered and the net then breaks the slew limit in
# shift mode. Later steps read the SDC afresh.
unset_case_analysis [get_ports scan_mode]

# release the scan enable held for global placement
set enable [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
unset_dont_touch [get_nets [$enable getName]]

# release the clock unit held for global placement
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
