# =============================================================================
# config.mk : zsc_top synthesis and implementation settings
# =============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = zsc_top
export DESIGN_NICKNAME  = zsc_top

RTL = $(PROJECT_ROOT)/rtl
export VERILOG_FILES   ?= $(RTL)/zsc_pkg.sv \
                          $(RTL)/zsc_eq_pkg.sv \
                          $(RTL)/zsc_m31_add.sv \
                          $(RTL)/zsc_m31_mul.sv \
                          $(RTL)/zsc_qm31_addsub.sv \
                          $(RTL)/zsc_qm31_mul.sv \
                          $(RTL)/zsc_bank.sv \
                          $(sort $(wildcard $(RTL)/zsc_lane*.sv)) \
                          $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL)/zsc_eq*.sv))) \
                          $(RTL)/zsc_sync.sv \
                          $(RTL)/zsc_clock_gate.sv \
                          $(RTL)/zsc_ucode_ram.sv \
                          $(sort $(wildcard $(RTL)/zsc_top*.sv))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/zsc_top.sdc

# The partitions are hardened, so synthesis keeps them as black boxes and the
# stages read their own abstracts. The bank view is read only so that the
# front end knows the macro inside the black boxes.
export SYNTH_BLACKBOXES = zsc_lane zsc_eq
export ADDITIONAL_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                          $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export PARTITION_LEFS   = $(PROJECT_ROOT)/build/zsc_lane/zsc_lane.lef \
                          $(PROJECT_ROOT)/build/zsc_eq/zsc_eq.lef
export PARTITION_LIBS   = $(PROJECT_ROOT)/build/zsc_lane/zsc_lane_ss.lib \
                          $(PROJECT_ROOT)/build/zsc_eq/zsc_eq_ss.lib

include $(PROJECT_ROOT)/flow/common.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Margins are west, south, north and east. The east margin holds the tr_
# boundary registers and takes whatever width the 1.5:1 outline leaves.
export FLOORPLAN_SCRIPT = flow/scripts/floorplan_top.tcl
export PDN_SCRIPT       = flow/scripts/pdn_top.tcl
export CHANNEL_WIDTH    = 12
export DIE_MARGINS      = 12 16 16 32
export PIN_RULES        = sout_*:west sin_*:west tr_*:east ahb_*:north fabric_*:north *:south

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

export SCAN_CHAINS       = core_clk:20 fabric_clk:21
export SCAN_TAIL_EXCLUDE = *u_sync*
export PLACE_DENSITY     = 0.60
export TOP_ROUTING_LAYER = M7
export GRT_ITERATIONS    = 2
