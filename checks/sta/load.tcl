# Timing session setup

proc require { label path } {
  if { ![file readable $path] } {
    error "$label missing: $path"
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

set design [setting CHECK_DESIGN]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
puts "load: $design, $mode mode, $corner corner"

# read the corner's libraries
foreach library [setting CHECK_LIBERTY] {
  require "liberty" $library
  read_liberty $library
}

# read and link the netlists
foreach netlist [setting CHECK_NETLIST] {
  require "netlist" $netlist
  read_verilog $netlist
}
link_design $design
puts "load: linked [llength [get_cells -hierarchical *]] instances"

# annotate the top and each partition instance
set spef [setting CHECK_SPEF]
require "SPEF" $spef
read_spef $spef
if { [info exists ::env(CHECK_PARTITION_SPEF)] && $::env(CHECK_PARTITION_SPEF) ne "" } {
  require "partition SPEF" $::env(CHECK_PARTITION_SPEF)
  foreach instance [setting CHECK_PARTITION_INSTANCES] {
    if { [get_cells -quiet $instance] eq "" } {
      error "partition instance $instance not found in $design"
    }
    read_spef -path $instance $::env(CHECK_PARTITION_SPEF)
  }
}

# Read the SDC after the SPEF and as after the tree, so each port delay
# refers to the register nearest the annotated mean clock arrival.
set ::clock_tree_built 1
set sdc [setting CHECK_SDC]
require "SDC" $sdc
read_sdc $sdc
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "load: port delays of [lindex [split $key ,] 0] refer to [lindex [split $key ,] 1]"
}

# Drive the clock pins as the top does
# The constraints give every input, clocks too, the same small driver. Its
# load on the partition's clk_f pin (two tree roots) made the clk_f tree
# 47 ps slower alone than in the top, so the partition's clock checks drive
# the clock pins with the top's leaf cell instead.
if { [info exists ::env(CHECK_CLOCK_DRIVER)] && $::env(CHECK_CLOCK_DRIVER) ne "" } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_ports -quiet [get_full_name $source]] ne "" } {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  set clock_ports [lsort -unique $clock_ports]
  if { ![llength $clock_ports] } {
    error "CHECK_CLOCK_DRIVER is set, but no clock has a port as its source"
  }
  set_driving_cell -lib_cell $::env(CHECK_CLOCK_DRIVER) -pin Y [get_ports $clock_ports]
  puts "load: clock ports [join $clock_ports { }] driven by $::env(CHECK_CLOCK_DRIVER)"
}
set_propagated_clock [all_clocks]
puts "load: clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
