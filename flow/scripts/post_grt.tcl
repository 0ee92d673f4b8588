# Hold repair after global routing

# Repair hold on its own. The flow's combined repair keeps the setup margin
# and so refuses hold buffers on paths with less setup slack than that, such
# as scan_in to the first flop of a chain.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# legalize and reroute what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
