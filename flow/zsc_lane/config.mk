# =============================================================================
# config.mk : zsc_lane synthesis and implementation settings
# =============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = zsc_lane
export DESIGN_NICKNAME  = zsc_lane

export VERILOG_FILES   ?= $(PROJECT_ROOT)/rtl/zsc_pkg.sv \
                          $(PROJECT_ROOT)/rtl/zsc_m31_add.sv \
                          $(PROJECT_ROOT)/rtl/zsc_m31_mul.sv \
                          $(PROJECT_ROOT)/rtl/zsc_qm31_addsub.sv \
                          $(PROJECT_ROOT)/rtl/zsc_qm31_mul.sv \
                          $(PROJECT_ROOT)/rtl/zsc_bank.sv \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/zsc_lane*.sv))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/zsc_lane.sdc

export ADDITIONAL_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

include $(PROJECT_ROOT)/flow/common.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Every port faces east, toward the center column, since u_lane1 and u_lane3
# are mirrored at the top. Buses to the top region stand at the south end of
# the face and those to zsc_eq at the north end. The banks stand against the
# outer edges, as one row along the north edge (row) or as four columns of
# two against the west edge (columns). The columns were kept because their
# trial placement had less routing demand (global route 20.2% against 22.3%,
# M4 to M6 down by a quarter to a half) and half the multiplier to register
# file distance (27.5 um against 55.4 um).
export FLOORPLAN_SCRIPT = flow/scripts/floorplan.tcl
export PDN_SCRIPT       = flow/scripts/pdn.tcl

# The core is sized from the scan netlist's area, and taps, repair, the tree
# and hold buffers then add 2.8 points (run 19: 53.6% planned, 56.5% routed),
# so the plan is 51.5% for 54% after routing.
export UTILIZATION      = 51.5
export BANK_ARRANGEMENT ?= columns
export PIN_RULES        = scan_*:east load_*:east unload_*:east ucode_*:east core_*:east sum_*:east eqv_*:east

# The bank clock buffers crowd the rows beside the bank columns, where the
# rails dropped 0.60% between M5 straps 5.4 um apart (run 27).
export PDN_M5_PITCH     = 1.8

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

export SCAN_CHAINS       = core_clk:0,1,2,3
export SCAN_TAIL_EXCLUDE = *u_sync*
export PLACE_DENSITY     = 0.60
export TOP_ROUTING_LAYER = M6
export GRT_ITERATIONS    = 20
export PATH_CHECKS       = mul_to_regfile:u_mulunit*:u_regfile/*

# The first ECO round routes every net again and moved the worst paths by up
# to 66 ps (zsc_eq, run 30), so a second round repairs the routed result to a
# setup margin and routes it once more.
export ECO_ROUNDS = 2

# Run 35, the lane that was signed off, ran its first round before registers
# on upper clock nets were moved to leaf nets (eco.tcl), and its second with
# the move; the flow keeps that order. It still does not build run 35 again:
# from the same route (byte for byte), its first round changed 256 cells
# where run 35's changed 267 (run 62, runs/runs.rst section 3.18).
export ECO_CLOCK_LEAF_ROUNDS = 2

# The second round's full route still moved the lane's input paths by up to
# 17 ps, so the routed result takes faster flavors on the paths that miss.
export TRIM = 1
