# ============================================================================
# Makefile
# Builds, checks and signs off the stash bridge
# ============================================================================

SIGNOFF   ?= signoff
PYTHON    ?= python3
JOBS      ?= 4
BUILD      = build
PARTITION  = stash_partition
TOP        = stash_bridge

LEVEL_MAKE = $(MAKE) --no-print-directory -f tools/tools.mk
TOP_MAKE   = $(MAKE) --no-print-directory -f flow/stash_bridge/top.mk

.PHONY: all test ci model reference bench mutants kit \
        partition-place partition-route top-place top-route place route \
        early floorplan-check vt-share routed own-checks equivalence signoff handoff clean

all: route

# ----------------------------------------------------------------------------
# Checks of the sources
# ----------------------------------------------------------------------------

# Reference model and the floorplan check's own test
reference:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(PYTHON) -m unittest discover -s checks -p 'test_*.py'

# Lock, design description and testbench at both levels
bench:
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/$(PARTITION).bench
	$(SIGNOFF) run signoff/$(TOP).toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/$(TOP).bench

# Mutants and coverage at both levels
mutants: bench
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(JOBS) --only mutants,coverage --out $(BUILD)/signoff/$(PARTITION).mutants
	$(SIGNOFF) run signoff/$(TOP).toml -j $(JOBS) --only mutants,coverage --out $(BUILD)/signoff/$(TOP).mutants

# Protocol models, outside CI
model:
	$(MAKE) -C protocol all

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

kit:
	$(PYTHON) flow/scripts/strip_macro_power.py

partition-place: kit
	$(LEVEL_MAKE) LEVEL=$(PARTITION) synth floorplan place

partition-route: partition-place
	$(LEVEL_MAKE) LEVEL=$(PARTITION) cts grt route finish eco abstract

top-place: partition-route
	$(TOP_MAKE) synth floorplan-top place

top-route: top-place
	$(TOP_MAKE) cts grt route finish top-eco top-eco-signoff top-flat

place: partition-place top-place

route: partition-route top-route

early: place
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/out/placed.def --out $(BUILD)/signoff/$(PARTITION).early
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/out/placed.def --out $(BUILD)/signoff/$(TOP).early

floorplan-check: route
	$(PYTHON) checks/floorplan_check.py $(BUILD)/$(PARTITION)/out/placed.def --level $(PARTITION) \
	  --config flow/$(PARTITION)/config.mk
	$(PYTHON) checks/floorplan_check.py $(BUILD)/$(PARTITION)/out/final.def --level $(PARTITION) --stage final \
	  --config flow/$(PARTITION)/config.mk
	$(PYTHON) checks/floorplan_check.py $(BUILD)/$(TOP)/out/placed.def --level $(TOP) \
	  --config flow/$(TOP)/config.mk --lef '$(BUILD)/$(PARTITION)/out/$(PARTITION).lef'

# SLVT share of the final netlists
vt-share: route
	$(PYTHON) checks/vt_share.py $(BUILD)/$(PARTITION)/out/final.v $(BUILD)/$(TOP)/out/final.v

# Routed layouts against the pending list: slack, violations, overflow
routed: route
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(JOBS) --only timing,layout --out $(BUILD)/signoff/$(PARTITION).routed
	$(SIGNOFF) run signoff/$(TOP).toml -j $(JOBS) --only timing,layout --out $(BUILD)/signoff/$(TOP).routed

# The project's own checks and the equivalence proofs
own-checks: route
	$(MAKE) --no-print-directory -f tools/checks.mk checks

equivalence: route
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv

# ----------------------------------------------------------------------------
# Hand-off for chip integration
# ----------------------------------------------------------------------------

# Per level: stream, abstract, timing views at three corners, netlist,
# parasitics, and the mode constraints with the files that they source
HANDOFF       ?= $(BUILD)/handoff
HANDOFF_VIEWS  = $(abspath $(HANDOFF))/views
handoff: route
	$(TOP_MAKE) top-views VIEW_OUT=$(HANDOFF_VIEWS)
	for level in $(PARTITION) $(TOP); do \
	  out=$(BUILD)/$$level/out; views=$$out; dest=$(HANDOFF)/$$level; \
	  [ $$level = $(TOP) ] && views=$(HANDOFF_VIEWS); \
	  rm -rf $$dest; mkdir -p $$dest; \
	  cp $$out/final.gds $$dest/$$level.gds && cp $$views/$$level.lef $$dest/ && \
	  cp $$views/$${level}_SS.lib $$views/$${level}_TT.lib $$views/$${level}_FF.lib $$dest/ && \
	  cp $$out/final.v $$dest/$$level.v && cp $$out/$$level.spef $$dest/ && \
	  cp $$(ls constraints/$${level}_*.sdc | grep -v _flow.sdc) $$dest/ || exit 1; \
	done
	@cd $(HANDOFF) && for file in $(PARTITION)/* $(TOP)/*; do \
	  printf '%-40s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done | tee manifest.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three streams side by side (make -j3 ci): the sources' checks, mutants and
# the layout with its checks
ci: reference bench mutants route early floorplan-check vt-share routed equivalence

# Every level from a clean checkout to GDS, then the whole sign-off and the
# project's own checks
signoff: route
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(JOBS) --out $(BUILD)/signoff/$(PARTITION).full
	$(SIGNOFF) run signoff/$(TOP).toml -j $(JOBS) --out $(BUILD)/signoff/$(TOP).full
	$(MAKE) --no-print-directory -f tools/checks.mk checks

test: ci

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/signoff $(BUILD)/kit
