# Phase partition, layout flow

# Leave scan_en switching, so that the flow repairs hold on shift paths too
set ::scan_enable_free 1
source [file join [file dirname [info script]] dpd_phase.func.sdc]

# Layout margins for the top's clock trees (run record top-route-7, Flat
# timing). The partition is timed alone from its pins, but at the top its
# clk_q and clk_f trees part at the clock unit, and the 5% derates on some
# 600 ps of divergent tree took 53 to 62 ps of hold in functional mode and
# 85 ps in shift mode from every clk_q shadow to clk_f active transfer. The
# ring hop between two partitions lost 61 ps of setup the same way. Sign-off
# reads the functional and shift constraints without these margins.
set_clock_uncertainty -hold 110 -from [get_clocks clk_q] -to [get_clocks clk_f]
# The top's clk_h and clk_f trees part at the clock unit too, and its clk_h
# pins arrive 54 to 81 ps ahead of its clk_f pins at FF (70 to 97 ps in
# shift mode): flat, the clk_h to clk_f transfer inside every partition
# missed hold by up to 32.5 ps in the functional mode and 48.7 ps in shift
# mode (run record top-route-8 traced, Flat hold).
set_clock_uncertainty -hold 110 -from [get_clocks clk_h] -to [get_clocks clk_f]
set_input_delay {*}$fast -max 240 [get_ports ring_in_*]
set_output_delay {*}$fast -max 690 [get_ports ring_out_*]
