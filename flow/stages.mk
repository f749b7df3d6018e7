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
             ABC_AREA ABC_CLOCK_PERIOD_IN_PS DONT_USE_LIST CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS \
             SYNTH_KEEP_MODULES
STAGE_VARS = DESIGN_NAME OUT SDC_FILE NUM_CORES DONT_USE_LIST ADDITIONAL_LEFS ADDITIONAL_LIBS \
             PARTITION_LEFS PARTITION_LIBS

KIT_LEFS     = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS  = $(KIT_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ADDITIONAL_LEFS) $(PARTITION_LEFS)

.PHONY: synth floorplan scan pdn place report cts global_route route eco eco2 trim eco3 trim3 eco4 eco5 eco6 eco7 eco8 eco9 eco10 eco11 finish gds abstract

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
	$(STAGE) --stage pdn --vars $(STAGE_VARS) PDN_M5_PITCH \
	  --inputs $(OUT)/3_scan.odb $(COMMON) $(PDN_SCRIPT) \
	  --outputs $(OUT)/4_pdn.odb -- $(OPENROAD) $(PDN_SCRIPT)

place: pdn
	$(STAGE) --stage place --vars $(STAGE_VARS) FENCES SCAN_CHAINS SCAN_ORDER SCAN_TAIL_EXCLUDE PLACE_DENSITY MAX_FANOUT SLVT_RECOVERY_PS \
	  --inputs $(OUT)/4_pdn.odb $(COMMON) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/port_registers.tcl $(if $(FENCES),flow/scripts/fences.tcl) \
	  --outputs $(OUT)/placed.odb -- $(OPENROAD) flow/scripts/place.tcl

report: place
	$(STAGE) --stage report --vars $(STAGE_VARS) PATH_CHECKS TOP_ROUTING_LAYER GRT_ITERATIONS GLOBAL_ROUTE_ARGS GRT_LAYER_ADJUSTMENTS \
	  --inputs $(OUT)/placed.odb $(COMMON) flow/scripts/report.tcl flow/scripts/picture.py \
	  scripts/congestion_map.py \
	  --outputs $(OUT)/reports/summary.txt $(OUT)/$(DESIGN_NAME)_placed.png $(OUT)/$(DESIGN_NAME)_congestion.png \
	  -- bash -c '\
	  $(OPENROAD) flow/scripts/report.tcl && \
	  python3 scripts/congestion_map.py $(OUT)/reports/global.guide $(OUT)/placed.def \
	    $(OUT)/$(DESIGN_NAME)_congestion.png > $(OUT)/reports/congestion_map.txt && \
	  klayout -b -r flow/scripts/picture.py -rd def_file=$(OUT)/placed.def \
	    -rd png=$(OUT)/$(DESIGN_NAME)_placed.png -rd lefs="$(LAYOUT_LEFS)"'

# -----------------------------------------------------------------------------
# Clock tree, routing and final views
# -----------------------------------------------------------------------------

# From the clock tree on, every stage loads SS, TT and FF together. With SS
# and FF alone, sign-off found 260 hold misses at TT on the routed lane.
BACK_END = STAGE_CORNERS="SS TT FF"
CLOCK_PLAN_VARS = $(if $(CLOCK_ROUTES),CLOCK_ROUTES CLOCK_HUB CLOCK_TRUNK_BUFFER CLOCK_TRUNK_STEP CLOCK_ROOT_GATE \
                  CLOCK_DELAY_CELL CLOCK_DELAY_PS CLOCK_SPLIT_Y $(filter CLOCK_ZONE_% CLOCK_INSERTION_%,$(.VARIABLES)))
HOLD_VARS  = $(if $(HOLD_CELLS),HOLD_CELLS)
KIT_GDS    = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cts: place
	$(STAGE) --stage cts --vars $(STAGE_VARS) CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_ARGS HOLD_MARGIN_PS $(HOLD_VARS) \
	  $(CLOCK_PLAN_VARS) \
	  --inputs $(OUT)/placed.odb $(COMMON) flow/scripts/cts.tcl $(if $(CLOCK_ROUTES),flow/scripts/clock_plan.tcl) \
	  --outputs $(OUT)/6_cts.odb -- env $(BACK_END) $(OPENROAD) flow/scripts/cts.tcl

global_route: cts
	$(STAGE) --stage global_route --vars $(STAGE_VARS) TOP_ROUTING_LAYER HOLD_MARGIN_PS $(HOLD_VARS) GLOBAL_ROUTE_ARGS GRT_LAYER_ADJUSTMENTS REPAIR_TNS_PCT SLEW_MARGIN_PCT \
	  --inputs $(OUT)/6_cts.odb $(COMMON) flow/scripts/global_route.tcl \
	  --outputs $(OUT)/7_1_global.odb -- env $(BACK_END) $(OPENROAD) flow/scripts/global_route.tcl

route: global_route
	$(STAGE) --stage route --vars $(STAGE_VARS) TOP_ROUTING_LAYER FILL_CELL_LIST DRT_END_ITER \
	  $(if $(filter -use_cugr,$(GLOBAL_ROUTE_ARGS)),GLOBAL_ROUTE_ARGS GRT_LAYER_ADJUSTMENTS) \
	  --inputs $(OUT)/7_1_global.odb $(COMMON) flow/scripts/route.tcl \
	  --outputs $(OUT)/7_route.odb -- env $(BACK_END) $(OPENROAD) flow/scripts/route.tcl

eco: route
	$(STAGE) --stage eco --vars $(STAGE_VARS) TOP_ROUTING_LAYER HOLD_MARGIN_PS $(HOLD_VARS) REPAIR_TNS_PCT FILL_CELL_LIST DRT_END_ITER ECO_REPAIR ECO_REROUTE CLOCK_SLEW_LIMIT_PS \
	  $(if $(ECO_CLOCK_LEAF_ROUNDS),ECO_CLOCK_LEAF_ROUNDS) \
	  --inputs $(OUT)/7_route.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco.sh flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_eco.odb -- env $(BACK_END) bash flow/scripts/eco.sh $(OPENROAD)

# A second ECO round (ECO_ROUNDS = 2) repairs the first round's fully routed
# database to a setup margin and routes it again.
eco2: eco
	$(STAGE) --stage eco2 --vars $(STAGE_VARS) TOP_ROUTING_LAYER HOLD_MARGIN_PS $(HOLD_VARS) REPAIR_TNS_PCT FILL_CELL_LIST DRT_END_ITER ECO_REPAIR ECO_REROUTE \
	  $(if $(ECO_CLOCK_LEAF_ROUNDS),ECO_CLOCK_LEAF_ROUNDS) \
	  SLEW_MARGIN_PCT ECO_SETUP_MARGIN_PS CLOCK_SLEW_LIMIT_PS \
	  --inputs $(OUT)/8_eco.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco.sh flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_eco2.odb -- env $(BACK_END) ECO_ROUND=2 bash flow/scripts/eco.sh $(OPENROAD)

ECO_LAST = $(if $(filter 2 3 4,$(ECO_ROUNDS)),eco2,eco)

# With TRIM = 1, cells on paths that still miss setup take a faster flavor
# of the same footprint, on the routed wires.
trim: $(ECO_LAST)
	$(STAGE) --stage trim --vars $(STAGE_VARS) TRIM_SETUP_TARGET_PS TRIM_HOLD_GUARD_PS TRIM_HOLD_TARGET_PS TRIM_SETUP_GUARD_PS \
	  --inputs $(OUT)/8_$(ECO_LAST).odb $(COMMON) flow/scripts/trim.tcl flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_trim.odb -- env $(BACK_END) TRIM_INPUT=$(OUT)/8_$(ECO_LAST).odb $(OPENROAD) flow/scripts/trim.tcl

# A third round (ECO_ROUNDS = 3, after the trim) repairs what the trimmed
# database still misses and routes only the nets that it touches, and its
# result is trimmed once more.
eco3: trim
	$(STAGE) --stage eco3 --vars $(STAGE_VARS) TOP_ROUTING_LAYER HOLD_MARGIN_PS $(HOLD_VARS) REPAIR_TNS_PCT FILL_CELL_LIST DRT_END_ITER \
	  SLEW_MARGIN_PCT ECO_LAST_SETUP_MARGIN_PS CLOCK_SLEW_LIMIT_PS \
	  --inputs $(OUT)/8_trim.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco.sh flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_eco3.odb -- env $(BACK_END) ECO_ROUND=3 ECO_REROUTE=nearby bash flow/scripts/eco.sh $(OPENROAD)

trim3: eco3
	$(STAGE) --stage trim3 --vars $(STAGE_VARS) TRIM_SETUP_TARGET_PS TRIM_HOLD_GUARD_PS TRIM_HOLD_TARGET_PS TRIM_SETUP_GUARD_PS \
	  --inputs $(OUT)/8_eco3.odb $(COMMON) flow/scripts/trim.tcl flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_trim3.odb -- env $(BACK_END) TRIM_INPUT=$(OUT)/8_eco3.odb TRIM_OUTPUT=$(OUT)/8_trim3.odb \
	  $(OPENROAD) flow/scripts/trim.tcl

# A fourth round (ECO_ROUNDS = 4) places repeaters and delay buffers only
# where the second trim still misses (eco_targets.tcl).
#
# With ECO_TARGETS = 1 and fewer rounds (the top), the fourth round follows
# the last stage that the level runs, and eco_drive.tcl first gives weak
# buffers on slow wires a strong cell (ECO_DRIVE_SLEW_PS).
ECO4_FROM  = $(if $(filter 4,$(ECO_ROUNDS)),trim3,$(if $(filter 1,$(TRIM)),trim,$(ECO_LAST)))
ECO_DRIVE  = $(if $(ECO_DRIVE_SLEW_PS),1)

eco4: $(ECO4_FROM)
	$(STAGE) --stage eco4 --vars $(STAGE_VARS) TOP_ROUTING_LAYER FILL_CELL_LIST DRT_END_ITER CLOCK_SLEW_LIMIT_PS \
	  ECO_TARGET_SLEW_PS ECO_TARGET_FAR_UM ECO_TARGET_HOLD_PS ECO_TARGET_SETUP_GUARD_PS \
	  $(if $(ECO_DRIVE),ECO_DRIVE_SLEW_PS) \
	  --inputs $(OUT)/8_$(ECO4_FROM).odb $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_targets.tcl flow/scripts/eco_route.tcl \
	    flow/scripts/eco.sh flow/scripts/extract.tcl $(if $(ECO_DRIVE),flow/scripts/eco_drive.tcl) \
	  --outputs $(OUT)/8_eco4.odb -- env $(BACK_END) ECO_ROUND=4 ECO_REROUTE=nearby \
	    $(if $(filter-out trim3,$(ECO4_FROM)),ECO_INPUT=8_$(ECO4_FROM).odb) bash flow/scripts/eco.sh $(OPENROAD)

# With ECO_CHAINS = 1 (the top), a fifth round follows the fourth: clock
# delay ahead of named zone taps (ECO_CLOCK_DELAYS), clock repeaters for
# registers far from their leaf buffers (ECO_CLOCK_REPEAT_UM) and repeater
# chains along long nets around the partitions (eco_chains.tcl,
# chain_plan.py).
# With ECO_CLOCK_BALANCE_PS set, the fifth round sizes clock delay from the
# extracted arrivals (eco_clock.tcl), against the partitions' insertion.
# ECO5_EDGE_BLOCKS, ECO5_EDGE_KEEPOUT and ECO5_NEW_GUIDES keep its new
# routes off listed blocks' edges, as the later rounds' settings do.
BALANCE_VARS = $(if $(ECO_CLOCK_BALANCE_PS),ECO_CLOCK_BALANCE_PS ECO_CLOCK_BALANCE_MAX \
               $(filter CLOCK_INSERTION_%,$(.VARIABLES)))

eco5: eco4
	$(STAGE) --stage eco5 --vars $(STAGE_VARS) TOP_ROUTING_LAYER FILL_CELL_LIST DRT_END_ITER CLOCK_SLEW_LIMIT_PS \
	  CLOCK_DELAY_CELL CTS_BUFFERS ECO_CLOCK_DELAYS ECO_CLOCK_REPEAT_UM $(BALANCE_VARS) \
	  ECO_CHAIN_STEP_UM ECO_CHAIN_MIN_UM ECO_CHAIN_SLEW_PS ECO_CHAIN_SETUP_PS ECO_CHAIN_CELL \
	  ECO5_EDGE_BLOCKS ECO5_EDGE_KEEPOUT ECO5_NEW_GUIDES \
	  --inputs $(OUT)/8_eco4.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_chains.tcl \
	    flow/scripts/chain_common.tcl flow/scripts/chain_plan.py flow/scripts/eco_route.tcl flow/scripts/eco.sh flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_eco5.odb -- env $(BACK_END) ECO_ROUND=5 ECO_REROUTE=nearby bash flow/scripts/eco.sh $(OPENROAD)

# With ECO_BALANCE = 1 (the top), a sixth round follows the fifth: delay
# cells added (ECO6_CLOCK_DELAYS), taken out (ECO6_CLOCK_REMOVALS) or given
# another flavor (ECO6_CLOCK_SWAPS) on the planned trunk, strong drivers on
# slow wires, the SL flavor on the failing paths' buffers (ECO6_SL_SLACK_PS),
# delay cells taken off setup misses where hold at FF has room
# (ECO6_TRIM_SETUP_PS, eco_trim.tcl), repeater chains on nets over
# ECO6_CHAIN_SLEW_PS, chains past slow runs of buffers, then delay buffers
# for the hold misses
# that remain and for listed register inputs (ECO6_TARGET_HOLD_PINS). It
# loads SS, TT and FF, or the corners that ECO6_CORNERS lists, and times
# the SDC's flow mode, or the mode that ECO6_MODE names (SIGNOFF_MODE).
eco6: eco5
	$(STAGE) --stage eco6 --vars $(STAGE_VARS) TOP_ROUTING_LAYER FILL_CELL_LIST DRT_END_ITER CLOCK_SLEW_LIMIT_PS \
	  CLOCK_DELAY_CELL CTS_BUFFERS ECO6_CLOCK_DELAYS ECO6_CLOCK_REMOVALS ECO6_CLOCK_SWAPS \
	  ECO_TARGET_HOLD_PS ECO_TARGET_SETUP_GUARD_PS ECO_DRIVE_SLEW_PS ECO_BYPASS_SETUP_PS ECO_BYPASS_MIN_UM \
	  ECO_CHAIN_STEP_UM ECO_CHAIN_CELL ECO6_SL_SLACK_PS ECO6_SL_PATHS ECO6_SWAPS ECO6_TARGET_HOLD_PINS \
	  ECO6_SL_KINDS ECO6_TRIM_SETUP_PS ECO_TRIM_HOLD_PS ECO6_CHAIN_SLEW_PS ECO6_CHAIN_MIN_UM ECO6_CHAIN_STEP_UM \
	  --inputs $(OUT)/8_eco5.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_targets.tcl \
	    flow/scripts/eco_drive.tcl flow/scripts/eco_bypass.tcl flow/scripts/eco_swaps.tcl flow/scripts/chain_common.tcl flow/scripts/chain_plan.py \
	    flow/scripts/eco_trim.tcl flow/scripts/trim_table.tcl flow/scripts/eco_chains.tcl \
	    flow/scripts/eco_route.tcl flow/scripts/eco.sh flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_eco6.odb -- env $(BACK_END) $(if $(ECO6_CORNERS),STAGE_CORNERS="$(ECO6_CORNERS)") \
	    $(if $(ECO6_MODE),SIGNOFF_MODE=$(ECO6_MODE)) \
	    ECO_ROUND=6 ECO_REROUTE=nearby ECO_TARGETS_HOLD_ONLY=1 \
	    bash flow/scripts/eco.sh $(OPENROAD)

# With ECO_LAST_ROUND = 1 (the top), a seventh round follows the sixth: delay
# cells added ahead of zone taps (ECO7_CLOCK_DELAYS) or of some registers
# (ECO7_CLOCK_PIN_DELAYS), then delay buffers for the last hold misses, in
# the SDC's flow mode or the mode that ECO7_MODE names.
eco7: eco6
	$(STAGE) --stage eco7 --vars $(STAGE_VARS) TOP_ROUTING_LAYER FILL_CELL_LIST DRT_END_ITER CLOCK_SLEW_LIMIT_PS \
	  CLOCK_DELAY_CELL CTS_BUFFERS ECO7_CLOCK_DELAYS ECO7_CLOCK_REMOVALS ECO7_CLOCK_SWAPS ECO7_CLOCK_PIN_DELAYS \
	  ECO_TARGET_HOLD_PS ECO_TARGET_SETUP_GUARD_PS \
	  --inputs $(OUT)/8_eco6.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_targets.tcl \
	    flow/scripts/setup_table.tcl flow/scripts/eco_route.tcl flow/scripts/eco.sh flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_eco7.odb -- env $(BACK_END) STAGE_CORNERS=FF $(if $(ECO7_MODE),SIGNOFF_MODE=$(ECO7_MODE)) \
	    ECO_ROUND=7 ECO_REROUTE=nearby \
	    ECO_TARGETS_HOLD_ONLY=1 \
	    bash flow/scripts/eco.sh $(OPENROAD)

# With ECO_FIX_ROUND = 1 (the top), an eighth round follows the seventh, at
# FF alone as well: routing obstructions along listed blocks' edges
# (ECO8_EDGE_BLOCKS) or over them (ECO8_CUT_BLOCKS) with the last round's
# leftover nets routed again, with new guides (ECO8_NEW_GUIDES),
# resized register delay cells (ECO8_CLOCK_PIN_RESIZE) and delay buffers at
# hold misses that sign-off reports (ECO8_TARGET_HOLD_PINS), and at no
# other: the flow's session at FF read 124 hold misses on run 54 where
# sign-off read only the AHB-Lite inputs. ECO8_TARGET_HOLD_PS sets a hold
# target for every endpoint all the same, and ECO8_MODE the SDC's mode.
eco8: eco7
	$(STAGE) --stage eco8 --vars $(STAGE_VARS) TOP_ROUTING_LAYER FILL_CELL_LIST DRT_END_ITER CLOCK_SLEW_LIMIT_PS \
	  CLOCK_DELAY_CELL CTS_BUFFERS ECO8_CLOCK_DELAYS ECO8_CLOCK_REMOVALS ECO8_CLOCK_SWAPS ECO8_CLOCK_PIN_DELAYS \
	  ECO8_CLOCK_PIN_RESIZE ECO8_CUT_BLOCKS ECO8_EDGE_BLOCKS ECO8_NEW_GUIDES ECO8_TARGET_HOLD_PINS ECO_TARGET_HOLD_PS ECO_TARGET_SETUP_GUARD_PS \
	  ECO8_MODE ECO8_TARGET_HOLD_PS \
	  --inputs $(OUT)/8_eco7.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_targets.tcl \
	    flow/scripts/setup_table.tcl flow/scripts/eco_route.tcl flow/scripts/eco.sh flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_eco8.odb -- env $(BACK_END) STAGE_CORNERS=FF $(if $(ECO8_MODE),SIGNOFF_MODE=$(ECO8_MODE)) \
	    ECO_ROUND=8 ECO_REROUTE=nearby ECO_TARGETS_HOLD_ONLY=1 ECO_TARGET_HOLD_PS=$(or $(ECO8_TARGET_HOLD_PS),-1000) \
	    bash flow/scripts/eco.sh $(OPENROAD)

# With ECO_FINAL_ROUND = 1 (the top), a ninth round follows the eighth, at
# SS alone: registers bypass listed delay cells on their clock
# (ECO9_CLOCK_PIN_BYPASS), the buffers of listed failing paths take the SL
# flavor and listed cells another master (ECO9_SL_PATHS, ECO9_SWAPS,
# eco_swaps.tcl), nets over ECO9_CHAIN_SLEW_PS of slew get repeater
# chains every ECO9_CHAIN_STEP_UM (eco_chains.tcl), and the nets routed in
# keep-out strips beside listed blocks (ECO9_EDGE_KEEPOUT) get a new route.
# ECO9_SL_SLACK_PS and ECO9_SL_KINDS give the SL flavor to the worst paths
# under that setup slack, ECO9_TARGET_HOLD_PS places delay buffers at the
# hold misses at SS (eco_targets.tcl, sourced by eco_swaps.tcl), and
# ECO9_MODE names the SDC's mode of the session.
# With ECO_SLEW_ROUND = 1 (the top), a tenth round follows the ninth, at SS
# alone, with the same settings named ECO10_...: the top gives it only
# repeater chains on the nets over ECO10_CHAIN_SLEW_PS of slew that the
# ninth round's new routes left. Both recipes come from one template
# (round, the round before).
define ss_round
eco$(1): eco$(2)
	$$(STAGE) --stage eco$(1) --vars $$(STAGE_VARS) TOP_ROUTING_LAYER FILL_CELL_LIST DRT_END_ITER CLOCK_SLEW_LIMIT_PS \
	  CLOCK_DELAY_CELL CTS_BUFFERS ECO$(1)_CLOCK_PIN_BYPASS ECO$(1)_SL_PATHS ECO$(1)_SWAPS ECO$(1)_CHAIN_SLEW_PS ECO$(1)_CHAIN_MIN_UM \
	  ECO$(1)_CHAIN_STEP_UM ECO_CHAIN_CELL ECO$(1)_EDGE_BLOCKS ECO$(1)_EDGE_KEEPOUT ECO$(1)_NEW_GUIDES \
	  ECO$(1)_SL_SLACK_PS ECO$(1)_SL_KINDS ECO$(1)_TARGET_HOLD_PS ECO_TARGET_SETUP_GUARD_PS ECO$(1)_MODE \
	  --inputs $$(OUT)/8_eco$(2).odb $$(COMMON) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_swaps.tcl \
	    flow/scripts/eco_chains.tcl flow/scripts/chain_common.tcl flow/scripts/chain_plan.py flow/scripts/eco_route.tcl \
	    flow/scripts/eco.sh flow/scripts/extract.tcl flow/scripts/eco_targets.tcl \
	  --outputs $$(OUT)/8_eco$(1).odb -- env $$(BACK_END) STAGE_CORNERS=SS ECO_ROUND=$(1) ECO_REROUTE=nearby \
	    $$(if $$(ECO$(1)_MODE),SIGNOFF_MODE=$$(ECO$(1)_MODE)) \
	    ECO_CHAIN_SLEW_PS=$$(ECO$(1)_CHAIN_SLEW_PS) ECO_CHAIN_MIN_UM=$$(ECO$(1)_CHAIN_MIN_UM) \
	    ECO_CHAIN_STEP_UM=$$(ECO$(1)_CHAIN_STEP_UM) ECO_CHAIN_SETUP_PS=-1000000 \
	    bash flow/scripts/eco.sh $$(OPENROAD)
endef
$(eval $(call ss_round,9,8))
$(eval $(call ss_round,10,9))

# With ECO_CLOSE_ROUND = 1 (the top), a closing round follows the ninth or
# tenth (eco_close.tcl, eco_close.sh), at the corners of ECO11_CORNERS (SS
# by default) and in the mode of ECO11_MODE (func by default), for the last
# misses of the sign-off run on the routed top: delay cells taken off the
# setup misses where hold at FF has room (ECO11_TRIM_SETUP_PS), clock delay ahead of listed
# registers (ECO11_CLOCK_PIN_DELAYS and the other ECO11_CLOCK_ settings of
# eco_clock.tcl), chains of their own past the runs of buffers on the paths
# under ECO11_BYPASS_SETUP_PS (eco_bypass.tcl, with ECO_CHAIN_STEP_UM and
# ECO_BYPASS_MIN_UM), flavors and masters (ECO11_SL_PATHS, ECO11_SWAPS,
# ECO11_SL_SLACK_PS), repeater chains on slow nets (ECO11_CHAIN_SLEW_PS,
# ECO11_CHAIN_MIN_UM, ECO11_CHAIN_STEP_UM), delay buffers at the session's
# hold misses under ECO_TARGET_HOLD_PS and at listed register inputs
# (ECO11_TARGET_HOLD_PINS) and listed scan inputs (ECO11_SCAN_HOLD_PINS).
ECO_CLOSE_FROM = $(if $(filter 1,$(ECO_SLEW_ROUND)),eco10,eco9)
eco11: $(ECO_CLOSE_FROM)
	$(STAGE) --stage eco11 --vars $(STAGE_VARS) TOP_ROUTING_LAYER FILL_CELL_LIST DRT_END_ITER CLOCK_SLEW_LIMIT_PS \
	  CLOCK_DELAY_CELL CTS_BUFFERS ECO11_CORNERS ECO11_MODE ECO11_CLOCK_DELAYS ECO11_CLOCK_REMOVALS ECO11_CLOCK_SWAPS \
	  ECO11_CLOCK_PIN_DELAYS ECO11_CLOCK_PIN_RESIZE ECO11_CLOCK_PIN_BYPASS ECO11_BYPASS_SETUP_PS ECO_BYPASS_SETUP_PS \
	  ECO_BYPASS_MIN_UM ECO_CHAIN_STEP_UM ECO_CHAIN_CELL ECO11_SL_PATHS ECO11_SWAPS ECO11_SL_SLACK_PS ECO11_SL_KINDS \
	  ECO11_CHAIN_SLEW_PS ECO11_CHAIN_MIN_UM ECO11_CHAIN_STEP_UM ECO_TARGET_HOLD_PS ECO_TARGET_SETUP_GUARD_PS \
	  ECO11_TARGET_HOLD_PINS ECO11_SCAN_HOLD_PINS ECO11_TRIM_SETUP_PS ECO_TRIM_HOLD_PS \
	  --inputs $(OUT)/8_$(ECO_CLOSE_FROM).odb $(COMMON) flow/scripts/eco_close.tcl flow/scripts/eco_close.sh \
	    flow/scripts/eco_clock.tcl flow/scripts/eco_bypass.tcl flow/scripts/eco_trim.tcl flow/scripts/trim_table.tcl \
	    flow/scripts/eco_swaps.tcl flow/scripts/eco_chains.tcl flow/scripts/chain_common.tcl flow/scripts/chain_plan.py \
	    flow/scripts/eco_targets.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl \
	  --outputs $(OUT)/8_eco11.odb -- env $(BACK_END) STAGE_CORNERS="$(or $(ECO11_CORNERS),SS)" \
	    SIGNOFF_MODE=$(or $(ECO11_MODE),func) ECO_CLOSE_INPUT=$(OUT)/8_$(ECO_CLOSE_FROM).odb \
	    bash flow/scripts/eco_close.sh $(OPENROAD)

FINISH_FROM = $(if $(filter 1,$(ECO_CLOSE_ROUND)),eco11,$(if $(filter 1,$(ECO_SLEW_ROUND)),eco10,$(if $(filter 1,$(ECO_FINAL_ROUND)),eco9,$(if $(filter 1,$(ECO_FIX_ROUND)),eco8,$(if $(filter 1,$(ECO_LAST_ROUND)),eco7,$(if $(filter 1,$(ECO_BALANCE)),eco6,$(if $(filter 1,$(ECO_CHAINS)),eco5,$(if $(filter 4,$(ECO_ROUNDS))$(filter 1,$(ECO_TARGETS)),eco4,$(if $(filter 3,$(ECO_ROUNDS)),trim3,$(if $(filter 1,$(TRIM)),trim,$(ECO_LAST)))))))))))

finish: $(FINISH_FROM)
	$(STAGE) --stage finish --vars $(STAGE_VARS) ECO_ROUNDS TRIM \
	  --inputs $(OUT)/8_$(FINISH_FROM).odb $(COMMON) flow/scripts/finish.tcl \
	  --outputs $(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/final.spef \
	  -- env $(BACK_END) FINISH_INPUT=$(OUT)/8_$(FINISH_FROM).odb $(OPENROAD) flow/scripts/finish.tcl

# KLayout finds the LEFs of its technology file relative to the DEF, so the
# technology file is written next to it. The level's own cells, its vias,
# then take its name (gds_names.py), so that they cannot merge with a block's
# vias of the same name at the level above.
gds: finish
	$(STAGE) --stage gds --vars DESIGN_NAME OUT PARTITION_GDS \
	  --inputs $(OUT)/final.def $(PARTITION_GDS) flow/scripts/gds_names.py \
	  --outputs $(OUT)/final.gds $(OUT)/$(DESIGN_NAME)_routed.png -- bash -c '\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(OUT)/klayout.lyt \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(OUT) && \
	  GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/final.def \
	    -rd in_files="$(KIT_GDS) $(PARTITION_GDS)" -rd seal_file="" -rd out_file=$(OUT)/final.gds \
	    -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py && \
	  klayout -b -r flow/scripts/gds_names.py -rd gds=$(OUT)/final.gds -rd design=$(DESIGN_NAME) \
	    -rd libraries="$(KIT_GDS) $(PARTITION_GDS)" && \
	  klayout -b -r flow/scripts/picture.py -rd def_file=$(OUT)/final.def \
	    -rd png=$(OUT)/$(DESIGN_NAME)_routed.png -rd lefs="$(LAYOUT_LEFS)"'

# -----------------------------------------------------------------------------
# Partition views for the top
# -----------------------------------------------------------------------------

abstract: finish
	$(STAGE) --stage abstract --vars $(STAGE_VARS) \
	  --inputs $(OUT)/final.odb $(OUT)/final.spef $(COMMON) flow/scripts/abstract.tcl \
	  --outputs $(OUT)/$(DESIGN_NAME).lef $(foreach corner,ss tt ff,$(OUT)/$(DESIGN_NAME)_$(corner).lib) -- bash -c '\
	  LIB_CORNER=SS $(OPENROAD) flow/scripts/abstract.tcl && \
	  LIB_CORNER=TT $(OPENROAD) flow/scripts/abstract.tcl && \
	  LIB_CORNER=FF $(OPENROAD) flow/scripts/abstract.tcl'
