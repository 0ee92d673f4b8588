# Top final report setup

# Read the extracted parasitics into each corner. A plain read_spef with
# two corners loaded leaves fast-corner hold a few ps off.
rename ::read_spef ::read_spef_plain
proc ::read_spef { args } {
  foreach corner $::env(CORNERS) {
    ::read_spef_plain -corner $corner {*}$args
  }
}

# Rename each net that shares its name with an instance, because the SPEF
# reader takes the net's internal nodes for that instance's pins and drops
# them (STA-1652).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"
