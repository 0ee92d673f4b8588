# Thetford-DPD top, layout flow

# Leave scan_en switching, so that the flow repairs hold on shift paths too
set ::scan_enable_free 1
source [file join [file dirname [info script]] thetford_dpd.func.sdc]

# Time scan_en for hold only
# Shift runs at 10 ns and the functional mode holds scan_en at 0, so a setup
# check of scan_en at the clk_f period is no real path. Sign-off's shift mode
# times its setup at 10 ns.
set_false_path -setup -from [get_ports scan_en]

# Time the scan outputs for hold only
# Their gates hold them low while scan_en is 0, so they carry no data in the
# functional mode. Sign-off's shift mode times their setup at 10 ns.
set_false_path -setup -to [get_ports scan_out*]

# Derate the partitions' setup checks
# Each partition view gives a setup check for every input pin, written from
# the partition's routed netlist without the derates and at the ideal input
# slew that the view's session had. Flat timing of top-route-9 put the worst
# ring input of u_phase4 at 469.8 ps where the view gives 410.6 ps, and the
# flow, which saw the ring hop from u_phase3 that much easier, left 36 of its
# 57 nets unbuffered and the hop 19.8 ps short (run record top-route-8
# traced, Flat setup). Sign-off reads the views as they are.
set_timing_derate -cell_check -late 1.15 [get_cells u_phase*]
