# Phase partition flow settings

# design
export DESIGN_NAME = dpd_phase
export DESIGN_NICKNAME = dpd_phase
export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export VERILOG_FILES = $(PROJECT_DIR)/rtl/dpd_phase.v $(sort $(wildcard $(PROJECT_DIR)/rtl/phase_*.v))
export SOURCE_SDC_FILE = $(PROJECT_DIR)/constraints/dpd_phase.flow.sdc

# The flow copies SDC_FILE into its results folder, where the project SDC's
# relative sources would break, so it is given a one-line wrapper instead.
# The constraint checks read SOURCE_SDC_FILE, which later stages keep.
export SDC_FILE = $(WORK_HOME)/$(DESIGN_NICKNAME).sdc
$(shell mkdir -p $(WORK_HOME) && echo "source $(SOURCE_SDC_FILE)" | cmp -s - $(SDC_FILE) || \
  echo "source $(SOURCE_SDC_FILE)" > $(SDC_FILE))

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_SCRIPT = $(PROJECT_SCRIPTS)/synth_gates.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 904.22
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# Leave enables of fewer than eight flops as muxes, where a gate saves nothing.
export CLOCK_GATE_MIN_FLOPS = 8

# floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6

# Route signals from M2, because M1 holds only the rails and cell pins.
export MIN_ROUTING_LAYER = M2

# pins
# Each edge takes its groups in the order listed, west to east or south to
# north. Each ring_out pin stands straight below its ring_in pin, so a ring
# hop between stacked partitions is a straight wire.
export FOOTPRINT_TCL = $(PROJECT_SCRIPTS)/place_pins.tcl
export PINS_NORTH = ring_in_* ctl_* clk_* rst_* scan_* coef_*
export PINS_WEST = in_*
export PINS_EAST = out_*
export PINS_SOUTH = ring_out_*
export PINS_ALIGNED = ring_out_ ring_in_
export PINS_LAYER_H = M4
export PINS_LAYER_V = M5

# scan
export POST_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R

# power grid
export PDN_TCL = $(PROJECT_SCRIPTS)/pdn_partition.tcl
export POST_PDN_TCL = $(PROJECT_SCRIPTS)/check_constraints.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_SCRIPTS)/check_constraints.tcl

# clock tree
# Insertion delay at the slow corner, without padding, was 200 ps with
# BUFx12f in SLVT, 230 ps in LVT and 259 ps with the builder's own choice.
export PRE_CTS_TCL = $(PROJECT_SCRIPTS)/cts_partition.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/post_cts.tcl
export CLOCK_PAD_REFERENCE = clk_f
export CLOCK_PAD_CLOCKS = clk_h clk_q
export CLOCK_PAD_CELL = BUFx2_ASAP7_75t_SL
export CLOCK_PAD_MOST = 40
# the top's leaf cell (TOP_LEAF_CELL), which drives each partition clock pin
export CLOCK_PAD_DRIVER = BUFx6f_ASAP7_75t_SL
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_SL

# timing repair
# Placement was repaired at the slow corner alone and keeps that. From the
# tree on, hold is repaired at the fast corner too, so flow.mk sets
# PHASE_BOTH_CORNERS for those stages only.
ifeq ($(PHASE_BOTH_CORNERS),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Repair setup with margin, because legalizing and rerouting after the repair
# at global route cost the multiplier paths up to 13 ps. Leave hold margin for
# the top's flat timing, which reads hold inside the partition a few ps worse.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
endif

# global route
# Repair slew with a 30% margin, because routed nets came out up to 31% slower
# than the global route's estimate. One net of 77 loads reached 336 ps at the
# fast corner, against its 320 ps limit, after an estimate of 256 ps.
export SLEW_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/post_grt.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_SCRIPTS)/final_report_setup.tcl

# views
export VIEWS_DIR = $(WORK_HOME)/views
