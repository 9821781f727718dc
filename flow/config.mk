export DESIGN_NAME = pte
export DESIGN_NICKNAME = pte
export PLATFORM = asap7

PTE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PTE_ROOT

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PTE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PTE_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export SDC_FILE = $(PTE_ROOT)/constraints/pte_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export PTE_CLOCK_GATE = ICGx1_ASAP7_75t_R

# Macros and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: a square of side PTE_SIDE without its north-east quarter
export PTE_SIDE ?= 268.1
export PTE_TARGET_UTILIZATION = 51.0
export PTE_CORE_MARGIN = 2.16
export DIE_AREA = $(shell awk 'BEGIN { s = $(PTE_SIDE); h = s / 2; \
  printf "0 0 %g 0 %g %g %g %g %g %g 0 %g", s, s, h, h, h, h, s, s }')
# The core's inner corner snaps down to the row and site grid, so that no row crosses into the notch.
export CORE_AREA = $(shell awk 'BEGIN { s = $(PTE_SIDE); h = s / 2; m = $(PTE_CORE_MARGIN); \
  x = m + 0.054 * int((h - 2 * m) / 0.054 + 1e-6); y = m + 0.27 * int((h - 2 * m) / 0.27 + 1e-6); \
  printf "%g %g %g %g %g %g %g %g %g %g %g %g", m, m, s - m, m, s - m, y, x, y, x, s - m, m, s - m }')
export FOOTPRINT_TCL = $(PTE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PTE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PTE_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PTE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PTE_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# Routability mode added three and a half minutes to global placement of the base netlist,
# so congestion is left to global routing.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PTE_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PTE_ROOT)/flow/place_repair.tcl
export PTE_SCAN_CHAINS = 16
# Electrical repair aims 20% under the slew and capacitance limits, since routed wires load the
# nets more than the placement estimate (155 pins over 320 ps in signoff-base-2).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Clock tree
# Timing repair runs in the hook, after the constraints are read again on the built tree.
export PRE_CTS_TCL = $(PTE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PTE_ROOT)/flow/cts_post.tcl
export PTE_FLOW_SDC = $(PTE_ROOT)/constraints/pte_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Clock buffers in SLVT. The LVT tree of route-base-3 had 494 ps of insertion at the slow corner, and
# the 5% derates act on every picosecond of it below the common point.
export PTE_CLOCK_VT ?= SL
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PTE_CLOCK_VT)
# The split hook can also pad early leaf groups towards the latest sinks. Six rounds took the
# skew from 160 to 63 ps but added 5,419 clock buffers and cost the clock-gate enables 74 ps of
# setup (cts-trial-3), so the padding is left off and hold repair takes the spread.
export PTE_CLOCK_BALANCE_ROUNDS = 0
# The macros' address and data pins ask for 50 ps of hold, and the fast corner is read one corner at a time at sign-off.
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PTE_ROOT)/flow/grt_pre.tcl
# Electrical and hold repair on the global routes (flow/grt_post.tcl). Their parasitics read hold
# as sign-off reads the routed layout (-23.9 ps here, -24.4 ps at sign-off's fast corner on
# route-base-5), so the margin is the ECO's 5 ps. 25 ps put 18,388 endpoints under the margin, at
# about six seconds an endpoint.
export POST_GLOBAL_ROUTE_TCL = $(PTE_ROOT)/flow/grt_post.tcl
export PTE_GRT_HOLD_MARGIN = 5
# Paths from input ports get 15 ps more: sign-off read the base's scan input at -7.8 ps after
# this repair (gate-swap-1), an error of at least 11.7 ps against the worst hold of 3.9 ps that
# the repair left here, and the final revision's host write inputs at -2.9 ps (grt-repair-1). Endpoints that the
# repair leaves under the margin get one PTE_GRT_HOLD_CELL each where the slow corner's setup at
# the pin has 50 ps to spare.
export PTE_GRT_PORT_HOLD_MARGIN = 15
export PTE_GRT_HOLD_CELL = BUFx2_ASAP7_75t_R
export PTE_GRT_HOLD_PIN_SETUP_GUARD = 50
# Data nets of more than 64 loads are split by the electrical repair here: the base's layout of
# gate-swap-1 kept a placement buffer of 133 loads at 376 to 411 ps against 320, which the
# placement estimate had read under the limit.
export PTE_GRT_MAX_FANOUT = 64
export PTE_GRT_FANOUT_CELL = BUFx10_ASAP7_75t_L
# Tree nets with a load pin over 80% of the constraints' clock-path slew limit on the global routes
# (48 ps, the tree stage's own aim on its estimate of all clock wire on M5) have their driver sized
# up or are split (flow/grt_clock_slew.tcl).
export PTE_GRT_CLOCK_SLEW_MARGIN = 20
export PTE_GRT_CLOCK_SPLIT_CELL = BUFx12_ASAP7_75t_$(PTE_CLOCK_VT)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(PTE_ROOT)/flow/final_pre.tcl
