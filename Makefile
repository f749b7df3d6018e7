# =============================================================================
# Makefile : Knot-ZSC implementation flow
# =============================================================================

STAGES = synth floorplan scan pdn place report
FLOW   = $(MAKE) --no-print-directory -f flow/stages.mk

.PHONY: place report lane-compare $(foreach level,lane eq top,$(addprefix $(level)-,$(STAGES) abstract))

place: top-place
report: lane-report eq-report top-report

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

$(addprefix lane-,$(STAGES) abstract):
	$(FLOW) LEVEL=zsc_lane $(@:lane-%=%)

$(addprefix eq-,$(STAGES) abstract):
	$(FLOW) LEVEL=zsc_eq $(@:eq-%=%)

# Trial of the two bank arrangements, each carried to global placement
lane-compare:
	$(FLOW) LEVEL=zsc_lane BANK_ARRANGEMENT=row OUT=build/zsc_lane/row report
	$(FLOW) LEVEL=zsc_lane BANK_ARRANGEMENT=columns OUT=build/zsc_lane/columns report

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

top-floorplan top-scan top-pdn top-place top-report: lane-abstract eq-abstract

$(addprefix top-,$(STAGES)):
	$(FLOW) LEVEL=zsc_top $(@:top-%=%)

# -----------------------------------------------------------------------------
# Tests and continuous integration
# -----------------------------------------------------------------------------

.PHONY: test ci ci-function ci-flow floorplan-check

OPENROAD_CHECK = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

test:
	python3 -m pytest -q -p no:cacheprovider model
	bash tests/unit/run.sh
	bash tests/unit/run_eq.sh
	bash tests/unit/run_top.sh

ci-function: $(addprefix ci-function-,zsc_top zsc_lane zsc_eq)

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants

# The lane is the main partition: CI takes it through global placement and
# holds every level's constraints to the limits with signoff's early checks.
ci-flow: lane-place eq-synth top-synth
	signoff run signoff/zsc_lane.toml --early build/zsc_lane/placed.odb
	signoff run signoff/zsc_eq.toml --early build/zsc_eq/synth.v
	signoff run signoff/zsc_top.toml --early build/zsc_top/synth.v
	$(MAKE) --no-print-directory floorplan-check

floorplan-check:
	LEVEL=zsc_lane $(OPENROAD_CHECK)
	if LEVEL=zsc_lane LAYOUT=tests/cases/floorplan_lane_bad.def $(OPENROAD_CHECK); then \
	  echo "check_floorplan passed a bad layout"; exit 1; fi

ci:
	$(MAKE) --no-print-directory -j 5 test ci-function ci-flow
