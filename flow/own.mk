# =============================================================================
# own.mk : the project's own checks beside sign-off
# =============================================================================

.PHONY: own own-bad

own: own-gls own-flat own-layout own-ir own-scan-enable own-power
own-bad: own-gls-bad own-layout-bad own-power-bad

# =============================================================================
# Scan shift and reset simulations
# =============================================================================

GLS_LEVELS = zsc_lane zsc_eq zsc_top
GLS_CASES  = tests/cases
GLS_BAD    = build/gls/bad

.PHONY: own-gls own-gls-bad $(addprefix own-gls-,$(GLS_LEVELS))

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# LEVEL= picks one level and ODB= another database of it. The top takes its
# partitions from the same stage of their own levels.
own-gls: $(addprefix own-gls-,$(or $(LEVEL),$(GLS_LEVELS)))

$(addprefix own-gls-,$(GLS_LEVELS)): own-gls-%:
	@status=0; \
	python3 scripts/scan_shift.py $* $(or $(ODB),build/$*/final.odb) || status=1; \
	python3 scripts/reset_sim.py $* $(or $(ODB),build/$*/final.odb) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------

# Each case must fail, and for its own fault: the log must hold the line given.
define expect_failure
	@python3 $(1) $(GLS_CASES)/$(2).v > $(GLS_BAD)/$(2).log 2>&1; status=$$?; cat $(GLS_BAD)/$(2).log; \
	if [ $$status -eq 0 ]; then echo "$(2): a bad case passed"; exit 1; fi; \
	grep -q -E '$(3)' $(GLS_BAD)/$(2).log || { echo "$(2): failed without the expected line"; exit 1; }
endef

own-gls-bad:
	@mkdir -p $(GLS_BAD)
	$(call expect_failure,scripts/scan_shift.py scan_case,scan_si_broken,chain 1 .*FAIL  cannot trace)
	$(call expect_failure,scripts/scan_shift.py scan_case,scan_flop_skipped,in no chain.*flop11  FAIL)
	$(call expect_failure,scripts/scan_shift.py scan_case,scan_se_tied,chain 0 .*inverting +FAIL)
	$(call expect_failure,scripts/reset_sim.py reset_case,reset_ready_unreset,RESET FAIL .*offending: in_ready$$)

# =============================================================================
# Flat timing, layout figures and IR shares
# =============================================================================

OWN_LEVELS  = zsc_lane zsc_eq zsc_top
OWN_BAD     = build/ownsta/bad
OWN_STA     = sta -no_init -exit
OWN_ROAD    = openroad -no_init -no_splash -exit

.PHONY: own-flat own-layout own-ir own-layout-bad

# Each corner is timed in a session of its own. Levels that are not routed
# yet are estimated from their placed databases.
own-flat:
	@status=0; \
	for corner in SS FF; do \
	  TIMING_CORNER=$$corner $(OWN_STA) scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# LEVEL= picks one level and LAYOUT= another .odb or .def of it.
own-layout:
	@status=0; \
	for level in $(or $(LEVEL),$(OWN_LEVELS)); do \
	  LEVEL=$$level $(if $(LAYOUT),LAYOUT=$(LAYOUT)) $(OWN_ROAD) scripts/layout_figures.tcl || status=1; \
	done; \
	exit $$status

# IR_RUNS= gives other signoff output folders, as LEVEL=FOLDER words. The
# top's drops come from the own grid solve, because sign-off's IR check puts
# each partition's current at one node, so make own needs no own-top-ir.
OWN_IR_GRID = build/ownir/top_grid.csv

own-ir:
	@mkdir -p $(dir $(OWN_IR_GRID)) && rm -f $(OWN_IR_GRID); \
	python3 scripts/top_grid_ir.py --def $(or $(TOP_DEF),build/zsc_top/final.def) \
	  --power $(or $(TOP_POWER),build/signoff/zsc_top/power/instances.tsv) \
	  --voltages $(OWN_IR_GRID) > $(OWN_IR_GRID:.csv=.log) 2>&1; \
	grep '^IR ' $(OWN_IR_GRID:.csv=.log); \
	python3 scripts/ir_share.py --top-grid $(OWN_IR_GRID) $(IR_RUNS)

# The top's grid with each partition's current spread over the vias on its
# supply pins. TOP_DEF= and TOP_POWER= give another routed top and its table.
.PHONY: own-top-ir own-scan-enable
own-top-ir:
	python3 scripts/top_grid_ir.py --def $(or $(TOP_DEF),build/zsc_top/final.def) \
	  --power $(or $(TOP_POWER),build/signoff/zsc_top/power/instances.tsv)

# Functional mode's false path to the scan inputs holds while every scan
# flop's SE pin is 0 under that mode's case analysis.
own-scan-enable:
	$(OWN_STA) scripts/scan_enable.tcl

# -----------------------------------------------------------------------------
# Bad cases of the flat timing, layout and IR scripts
# -----------------------------------------------------------------------------

# Each case must fail, and for its own fault: the log must hold the line given.
define own_expect_failure
	@$(2) > $(OWN_BAD)/$(1).log 2>&1; status=$$?; grep -E '^(FLAT|LAYOUT|IR|SCAN) ' $(OWN_BAD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): a bad case passed"; exit 1; fi; \
	grep -q -E '$(strip $(3))' $(OWN_BAD)/$(1).log || { echo "$(1): failed without the expected line"; exit 1; }
endef

OWN_IR_CASE = tests/cases/ir_over_share
TOP_IR_CASE = tests/cases/top_ir_no_bumps
SCAN_CASE   = tests/cases/scan_enable_free

own-layout-bad:
	@mkdir -p $(OWN_BAD)
	python3 tests/cases/flat_long_clock.py $(OWN_BAD)/flat_case
	$(call own_expect_failure,flat_long_clock,\
	  FLAT_BUILD=$(OWN_BAD)/flat_case FLAT_WORK=$(OWN_BAD)/flat $(OWN_STA) scripts/flat_timing.tcl,\
	  ^FLAT FAIL +clock/insertion .*u_lane2/)
	$(call own_expect_failure,layout_lane_bad,\
	  LEVEL=zsc_lane LAYOUT=tests/cases/layout_lane_bad.def $(OWN_ROAD) scripts/layout_figures.tcl,\
	  ^LAYOUT FAIL +slvt )
	$(call own_expect_failure,layout_top_bad,\
	  LEVEL=zsc_top LAYOUT=tests/cases/layout_top_bad.def $(OWN_ROAD) scripts/layout_figures.tcl,\
	  ^LAYOUT FAIL +channel/u_eq[|]u_lane1 )
	$(call own_expect_failure,ir_over_share,\
	  python3 scripts/ir_share.py zsc_lane=$(OWN_IR_CASE)/zsc_lane zsc_eq=$(OWN_IR_CASE)/zsc_eq zsc_top=$(OWN_IR_CASE)/zsc_top,\
	  ^IR FAIL +zsc_lane/VDD )
	$(call own_expect_failure,ir_no_figure,\
	  python3 scripts/ir_share.py zsc_lane=tests/cases/ir_no_figure/zsc_lane zsc_eq=$(OWN_IR_CASE)/zsc_eq zsc_top=$(OWN_IR_CASE)/zsc_top,\
	  ^IR FAIL +zsc_lane .*no figure for VDD)
	$(call own_expect_failure,ir_grid_missing,\
	  python3 scripts/ir_share.py --top-grid tests/cases/ir_grid_missing/top_grid.csv zsc_lane=$(OWN_IR_CASE)/zsc_lane zsc_eq=$(OWN_IR_CASE)/zsc_eq,\
	  ^IR FAIL +zsc_top .*no drop for u_lane3 on VDD)
	$(call own_expect_failure,scan_enable_free,\
	  SCAN_DESIGN=case_top SCAN_NETLIST=$(SCAN_CASE)/case.v SCAN_SDC=$(SCAN_CASE)/case.sdc $(OWN_STA) scripts/scan_enable.tcl,\
	  ^SCAN FAIL +func/SE +1 of 2 .*free/SE)
	$(call own_expect_failure,top_ir_no_bumps,\
	  python3 scripts/top_grid_ir.py --def $(TOP_IR_CASE)/case.def --lef $(TOP_IR_CASE)/case.lef \
	  --power $(TOP_IR_CASE)/instances.tsv --ir-run $(TOP_IR_CASE) --bumps $(TOP_IR_CASE)/bumps.toml,\
	  ^IR FAIL top_ir_case/VDD 2 of 2 source points .* land on no VDD wire)

# =============================================================================
# Idle power
# =============================================================================

POWER_WORK = build/power
POWER_BAD  = build/power/bad
POWER_CASE = tests/cases/power_cut.saif

.PHONY: own-power own-power-bad

# POWER_TOP=, POWER_LANE= and POWER_EQ= give other databases of the levels.
own-power:
	python3 scripts/idle_power.py $(if $(POWER_TOP),--top $(POWER_TOP)) \
	  $(if $(POWER_LANE),--lane $(POWER_LANE)) $(if $(POWER_EQ),--eq $(POWER_EQ))

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------

# Each case must fail, and for its own fault: the log must hold the line given.
define power_expect_failure
	@python3 scripts/idle_power.py --work $(POWER_BAD)/$(1) $(2) > $(POWER_BAD)/$(1).log 2>&1; status=$$?; \
	grep -E '^POWER ' $(POWER_BAD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): a bad case passed"; exit 1; fi; \
	grep -q -E '$(strip $(3))' $(POWER_BAD)/$(1).log || { echo "$(1): failed without the expected line"; exit 1; }
endef

# The second case reuses the workload activity of the last own-power run.
own-power-bad:
	@mkdir -p $(POWER_BAD)
	$(call power_expect_failure,power_cut,\
	  --workload-activity $(POWER_CASE) --idle-activity $(POWER_CASE),\
	  ^POWER FAIL +workload_u_lane0: .* pins annotated)
	$(call power_expect_failure,power_idle_busy,\
	  --workload-activity $(POWER_WORK)/workload.saif --idle-activity $(POWER_WORK)/workload.saif,\
	  ^POWER FAIL +idle is 100.0% of workload power)

# =============================================================================
# Timing of a routed database (a report, not a check)
# =============================================================================

# make routed-timing LEVEL=zsc_top OUT=build/DIR DB=build/DIR/8_eco5.odb
#   SPEF=build/DIR/eco_round6.spef [CORNER=SS] [MODE=func]
.PHONY: routed-timing
routed-timing:
	$(MAKE) --no-print-directory -f flow/stages.mk LEVEL=$(LEVEL) OUT=$(or $(OUT),build/$(LEVEL)) \
	  --eval 'routed-timing: ; env LIB_CORNER=$(or $(CORNER),SS) SIGNOFF_MODE=$(or $(MODE),func) \
	  IN_DB=$(DB) IN_SPEF=$(SPEF) openroad -no_init -no_splash -threads 4 -exit scripts/routed_timing.tcl' \
	  routed-timing
