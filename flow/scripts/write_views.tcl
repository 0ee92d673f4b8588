# Timing views and abstract
source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)

# load one corner and the routed partition
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without their driving cells, because
# write_timing_model counts the clock port's driver into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } { }
set ::clock_tree_built 1
source $::env(SOURCE_SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# read the parasitics again after the SDC's loads
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Leave source latency out, because the top times its own tree to the pins.
set_clock_latency -source 0 [all_clocks]

# write the Liberty view
set lib_file $::env(VIEWS_DIR)/${design}_$view_corner.lib
write_timing_model -library_name ${design}_$view_corner -cell_name $design $lib_file
puts "Wrote $lib_file"

# write the abstract in one of the sessions
if { [env_var_equals VIEW_LEF 1] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
  puts "Wrote $::env(VIEWS_DIR)/$design.lef"
}
