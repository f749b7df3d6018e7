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
# margin. The west face holds the sums of the west lanes and the eqv copy
# that serves them, the east face the same for the east lanes, lower lane
# first, and the rest faces the top region below.
export FLOORPLAN_SCRIPT = flow/scripts/floorplan.tcl
export PDN_SCRIPT       = flow/scripts/pdn.tcl
export UTILIZATION      = 52
export BANK_ARRANGEMENT = row
export PIN_RULES        = sum2_*:west eqv_west_*:west sum0_*:west sum3_*:east eqv_east_*:east sum1_*:east *:south

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

export SCAN_CHAINS       = core_clk:0,1,2,3
export SCAN_TAIL_EXCLUDE = *u_sync*
export PLACE_DENSITY     = 0.60
export TOP_ROUTING_LAYER = M6
export GRT_ITERATIONS    = 20
