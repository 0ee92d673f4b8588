# Top hold repair after global routing
source $::env(PROJECT_SCRIPTS)/top_cts_report.tcl

# Repair hold on its own, because the flow's combined repair keeps the
# setup margin and so refuses hold buffers on paths short of it.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# legalize and reroute what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# report the trees and slack on global route parasitics
write_top_clock_report $::env(REPORTS_DIR)/5_top_clock.txt
write_slack_by_clock $::env(REPORTS_DIR)/5_top_slack.txt
