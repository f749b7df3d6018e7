# =============================================================================
# stages.mk : synthesis and implementation stages of one level
# =============================================================================

LEVEL ?= zsc_lane
export PROJECT_ROOT := $(CURDIR)
include flow/$(LEVEL)/config.mk

export LEVEL
export SYNTH_DIR := build/$(LEVEL)
export OUT       ?= build/$(LEVEL)

STAGE    = python3 scripts/flow_stage.py --dir $(OUT)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# A stage is redone when the content of its files or the value of one of
# these settings changes, never because of a date.
COMMON     = flow/scripts/load.tcl $(SDC_FILE) $(PARTITION_LEFS) $(PARTITION_LIBS)
SYNTH_VARS = DESIGN_NAME VERILOG_FILES SDC_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS SYNTH_BLACKBOXES \
             CORNER ASAP7_USE_VT SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ADDER_MAP_FILE SYNTH_ARGS \
             ABC_AREA ABC_CLOCK_PERIOD_IN_PS DONT_USE_LIST CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS
STAGE_VARS = DESIGN_NAME OUT SDC_FILE NUM_CORES DONT_USE_LIST ADDITIONAL_LEFS ADDITIONAL_LIBS \
             PARTITION_LEFS PARTITION_LIBS

KIT_LEFS     = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ADDITIONAL_LEFS) $(PARTITION_LEFS)

.PHONY: synth floorplan scan pdn place report abstract

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

ORFS_WORK    = $(PROJECT_ROOT)/build/$(LEVEL)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
       WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS="$(DONT_USE_LIST)"

synth:
	python3 scripts/flow_stage.py --dir $(SYNTH_DIR) --stage synth \
	  --inputs $(VERILOG_FILES) $(SDC_FILE) flow/scripts/synth.tcl --vars $(SYNTH_VARS) \
	  --outputs $(SYNTH_DIR)/synth.v -- bash -c '\
	  $(ORFS) clean_synth && $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_DIR)/synth.v && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_clock_gates.txt $(SYNTH_DIR)/'

# -----------------------------------------------------------------------------
# Implementation
# -----------------------------------------------------------------------------

floorplan: synth
	$(STAGE) --stage floorplan --vars $(STAGE_VARS) UTILIZATION PIN_RULES BANK_ARRANGEMENT \
	  CHANNEL_WIDTH DIE_MARGINS \
	  --inputs $(SYNTH_DIR)/synth.v $(COMMON) $(FLOORPLAN_SCRIPT) flow/scripts/pins.tcl \
	  --outputs $(OUT)/2_floorplan.odb -- $(OPENROAD) $(FLOORPLAN_SCRIPT)

scan: floorplan
	$(STAGE) --stage scan --vars $(STAGE_VARS) \
	  --inputs $(OUT)/2_floorplan.odb $(COMMON) flow/scripts/scan_replace.tcl \
	  --outputs $(OUT)/3_scan.odb -- $(OPENROAD) flow/scripts/scan_replace.tcl

pdn: scan
	$(STAGE) --stage pdn --vars $(STAGE_VARS) \
	  --inputs $(OUT)/3_scan.odb $(COMMON) $(PDN_SCRIPT) \
	  --outputs $(OUT)/4_pdn.odb -- $(OPENROAD) $(PDN_SCRIPT)

place: pdn
	$(STAGE) --stage place --vars $(STAGE_VARS) SCAN_CHAINS SCAN_TAIL_EXCLUDE PLACE_DENSITY MAX_FANOUT SLVT_RECOVERY_PS \
	  --inputs $(OUT)/4_pdn.odb $(COMMON) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/port_registers.tcl \
	  --outputs $(OUT)/placed.odb -- $(OPENROAD) flow/scripts/place.tcl

report: place
	$(STAGE) --stage report --vars $(STAGE_VARS) PATH_CHECKS TOP_ROUTING_LAYER GRT_ITERATIONS \
	  --inputs $(OUT)/placed.odb $(COMMON) flow/scripts/report.tcl flow/scripts/picture.py \
	  --outputs $(OUT)/reports/summary.txt $(OUT)/$(DESIGN_NAME)_placed.png -- bash -c '\
	  $(OPENROAD) flow/scripts/report.tcl && \
	  klayout -b -r flow/scripts/picture.py -rd def_file=$(OUT)/placed.def \
	    -rd png=$(OUT)/$(DESIGN_NAME)_placed.png -rd lefs="$(PICTURE_LEFS)"'

# -----------------------------------------------------------------------------
# Partition views for the top
# -----------------------------------------------------------------------------

abstract: report
	$(STAGE) --stage abstract --vars $(STAGE_VARS) \
	  --inputs $(OUT)/placed.odb $(COMMON) flow/scripts/abstract.tcl \
	  --outputs $(OUT)/$(DESIGN_NAME).lef $(OUT)/$(DESIGN_NAME)_ss.lib $(OUT)/$(DESIGN_NAME)_ff.lib -- bash -c '\
	  LIB_CORNER=SS $(OPENROAD) flow/scripts/abstract.tcl && \
	  LIB_CORNER=FF $(OPENROAD) flow/scripts/abstract.tcl'
