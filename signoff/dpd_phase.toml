# Thetford-DPD phase partition: implementation
include = "signoff/dpd_phase.limits.toml"
design = "designs/dpd_phase.json"

# The partition's clock pins carry clk_f and the two clocks that the top divides from it
related_clocks = [["clk_f", "clk_h", "clk_q"]]

[files]
synth = "build/dpd_phase/results/asap7/dpd_phase/base/1_2_yosys.v"
odb = "build/dpd_phase/results/asap7/dpd_phase/base/6_final.odb"
gds = "build/dpd_phase/results/asap7/dpd_phase/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_phase.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_phase.shift.sdc"]

# Port budgets from the top floorplan, moved where the routed top's flat
# figures and the partition's own slack showed room (run record top-route-7,
# Flat timing, and run record top-route-8 traced, Partition budget groups)
[[timing.port]]
name = ["in_data", "in_valid"]
input_ns = [0.0, 1.47]

[[timing.port]]
name = ["ring_in_*"]
input_ns = [-0.01, 0.18]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [-0.04, 0.65]

[[timing.port]]
name = ["out_*"]
output_ns = [-0.035, 0.71]

[[timing.port]]
name = ["coef_*"]
input_ns = [0.04, 1.8]

[[timing.port]]
name = ["ctl_take"]
input_ns = [0.04, 0.44]

[[timing.port]]
name = ["ctl_swap_*"]
input_ns = [0.03, 0.52]

[[timing.port]]
name = ["rst_f"]
input_ns = [0.04, 0.405]

[[timing.port]]
name = ["rst_h"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["rst_q"]
input_ns = [0.05, 1.8]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["ring_in_valid"]
reason = "an invalid sample enters the ring as zero, so the filter memory needs no valid flag of its own"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments that cross clock trees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the clock gates' test enable are added after floorplan"

# Take power over the workload's sustained burst alone, so that the drop is
# judged at full load. Most of the whole run lies before the burst or in the
# idle receive slot.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
