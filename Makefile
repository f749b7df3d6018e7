# =============================================================================
# Makefile : Knot-ZSC implementation flow
# =============================================================================

STAGES = synth floorplan scan pdn place report cts global_route route eco finish gds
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

$(addprefix top-,$(filter-out synth gds,$(STAGES))): lane-abstract eq-abstract
top-gds: lane-gds eq-gds lane-abstract eq-abstract

$(addprefix top-,$(STAGES) abstract):
	$(FLOW) LEVEL=zsc_top $(@:top-%=%)

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------

# Each level is built to GDS and signed off whole, partitions first, since
# the top's run checks that each hardened block has passed its own.
.PHONY: signoff handoff lane-signoff eq-signoff top-signoff

SIGNOFF = signoff run -j $(SIGNOFF_CORES)
SIGNOFF_CORES ?= 8

lane-signoff: lane-gds
	$(SIGNOFF) signoff/zsc_lane.toml --out build/signoff/zsc_lane

eq-signoff: eq-gds
	$(SIGNOFF) signoff/zsc_eq.toml --out build/signoff/zsc_eq

# The IR check's bump points stand on the routed top's M9 straps, so they are
# written again from its DEF; a change shows in the committed file.
top-signoff: top-gds lane-signoff eq-signoff
	python3 scripts/bump_sources.py --def build/zsc_top/final.def --out signoff/zsc_top_bumps.toml
	$(SIGNOFF) signoff/zsc_top.toml --out build/signoff/zsc_top

# A failed sign-off run does not stop the own checks: make runs them too
# and then fails if either failed.
signoff:
	$(MAKE) --no-print-directory top-signoff; status=$$?; \
	$(MAKE) --no-print-directory own || status=1; exit $$status

# The integrator's views of every level: GDS, LEF, Liberty at SS, TT and FF,
# netlist, parasitics and the constraints of each mode.
HANDOFF = build/handoff

# The SDC in constraints/ sources sign-off's own at_mean_arrival and times
# the flow's mode unless SIGNOFF_MODE is set, so it is not handed off. Each mode's
# constraints are written from the final database instead, with the port
# budgets' reference register picked at SS.
handoff: top-gds top-abstract
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp doc/integration.rst $(HANDOFF)/
	for level in zsc_lane zsc_eq zsc_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/final.gds build/$$level/final.v build/$$level/final.spef \
	    build/$$level/$$level.lef build/$$level/$${level}_ss.lib build/$$level/$${level}_tt.lib \
	    build/$$level/$${level}_ff.lib $(HANDOFF)/$$level/ || exit 1; \
	  for mode in func shift; do \
	    sdc=$(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	    env SIGNOFF_MODE=$$mode LIB_CORNER=SS IN_DB=build/$$level/final.odb IN_SPEF=build/$$level/final.spef \
	      HANDOFF_SDC=$$sdc $(MAKE) --no-print-directory -f flow/stages.mk LEVEL=$$level \
	      --eval 'handoff-sdc: ; openroad -no_init -no_splash -threads 4 -exit scripts/handoff_sdc.tcl' \
	      handoff-sdc && test -s $$sdc || exit 1; \
	  done; \
	done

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
	signoff run -j 4 signoff/$*.toml --only lock,design,bench,coverage,mutants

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

include flow/own.mk
