# =============================================================================
# config.mk : zsc_eq synthesis and implementation settings
# =============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = zsc_eq
export DESIGN_NICKNAME  = zsc_eq

export VERILOG_FILES   ?= $(PROJECT_ROOT)/rtl/zsc_pkg.sv \
                          $(PROJECT_ROOT)/rtl/zsc_eq_pkg.sv \
                          $(PROJECT_ROOT)/rtl/zsc_m31_add.sv \
                          $(PROJECT_ROOT)/rtl/zsc_m31_mul.sv \
                          $(PROJECT_ROOT)/rtl/zsc_qm31_addsub.sv \
                          $(PROJECT_ROOT)/rtl/zsc_qm31_mul.sv \
                          $(PROJECT_ROOT)/rtl/zsc_bank.sv \
                          $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/zsc_eq*.sv)))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/zsc_eq.sdc

export ADDITIONAL_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

include $(PROJECT_ROOT)/flow/common.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The banks form one row along the north edge, which faces the die's north
# margin. The west face holds u_lane0's eqv copy and sum, the east face those
# of u_lane1, and the rest faces the top region below. The copies and sums of
# the lower lanes stand at the ends of the south face, u_lane2's at the west
# end and u_lane3's at the east end: on the side faces they crossed the
# junctions of the vertical and horizontal channels, where 571 vertical wires
# met about 514 usable tracks (run 25).
export FLOORPLAN_SCRIPT = flow/scripts/floorplan.tcl
export PDN_SCRIPT       = flow/scripts/pdn.tcl
export BANK_ARRANGEMENT = row
export PIN_RULES        = sum2_*:south eqv2_*:south eqv0_*:west sum0_*:west eqv1_*:east sum1_*:east \
                          [a-d]*:south scan_*:south sum_room:south tau_zero:south eqv3_*:south sum3_*:south

# Taps, repair, the tree and hold buffers add 2.9 points to the planned
# utilization (run 18: 51.4% planned, 54.3% routed), so the plan is 49.5%
# for 52% after routing.
export UTILIZATION      = 49.5

# The bank clock buffers and enables crowd the short rows east of the bank
# row, where the rails dropped 0.79% between M5 straps 5.4 um apart.
export PDN_M5_PITCH     = 1.8

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

export SCAN_CHAINS       = core_clk:0,1,2,3
export SCAN_TAIL_EXCLUDE = *u_sync*
export PLACE_DENSITY     = 0.60
export TOP_ROUTING_LAYER = M6
export GRT_ITERATIONS    = 20

# The first ECO round routes every net again and moved the worst paths by up
# to 66 ps (zsc_eq, run 30), so a second round repairs the routed result to a
# setup margin and routes it once more. As in the lane, paths that still miss
# setup then take faster flavors on the routed wires. A third round mends the
# few paths, pins and ports left and routes only the nets that it touches,
# and its trim also slows cells on paths under 6 ps of hold, because the
# output registers' hold at FF read -1.1 ps in the flow where sign-off found
# -3.4 ps (run 34). A fourth round only places repeaters and delay buffers
# at the misses that remain. Its hold target is 4 ps, because sign-off read
# the output hold at FF 3.0 ps below the flow (run 43), and an output keeps
# 25 ps of setup slack at SS after its delay buffer.
export ECO_ROUNDS          = 4
export ECO_TARGET_HOLD_PS  = 4
export ECO_TARGET_SETUP_GUARD_PS = 25
export TRIM                = 1
export TRIM_HOLD_TARGET_PS = 6
