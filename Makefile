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
        early floorplan-check vt-share routed own-checks equivalence signoff signoff-partition signoff-top \
        handoff clean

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

# Routed layouts against the pending list: slack on sign-off's extraction and
# the router's rules; make signoff judges the rest
ROUTED_CHECKS = parasitics,slack,routing
routed: route
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(JOBS) --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/$(PARTITION).routed
	$(SIGNOFF) run signoff/$(TOP).toml -j $(JOBS) --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/$(TOP).routed

# The project's own checks and the equivalence proofs
own-checks: route
	$(MAKE) --no-print-directory -f tools/checks.mk checks

equivalence: route
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv

# ----------------------------------------------------------------------------
# Hand-off for chip integration
# ----------------------------------------------------------------------------

# Per level: stream, abstract, timing views and sign-off's parasitics at three
# corners, netlist, and the mode constraints with the files that they source.
# The sign-off command's SDC helper, which the constraints source by its
# installed path, is listed with its checksum in dependencies.txt and not
# copied. The check that reads the views back must then fail on a copy of the
# partition whose LEF lacks one pin.
HANDOFF              ?= $(BUILD)/handoff
HANDOFF_VIEWS        ?= $(abspath $(BUILD))/$(TOP)/views
HANDOFF_CORNERS       = SS TT FF
HANDOFF_EXTRACTION   ?= $(BUILD)/signoff/handoff
HANDOFF_PYTHON       ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_CHECK         = $(HANDOFF_PYTHON) checks/handoff_check.py --partition $(PARTITION) --top $(TOP) \
                          --allow-empty 'fakeregfile_.*' --jobs $(JOBS)
HANDOFF_BAD_PIN      ?= scan_en

# Built from a routed top, which a clean checkout first makes
$(BUILD)/$(TOP)/out/final.def:
	$(MAKE) --no-print-directory route

handoff: | $(BUILD)/$(TOP)/out/final.def
	$(TOP_MAKE) top-views VIEW_OUT=$(HANDOFF_VIEWS)
	for level in $(PARTITION) $(TOP); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only parasitics --out $(HANDOFF_EXTRACTION).$$level || exit 1; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in $(PARTITION) $(TOP); do \
	  out=$(BUILD)/$$level/out; views=$$out; parasitics=$(HANDOFF_EXTRACTION).$$level/parasitics; dest=$(HANDOFF)/$$level; \
	  [ $$level = $(TOP) ] && views=$(HANDOFF_VIEWS); \
	  mkdir -p $$dest; \
	  cp $$out/final.gds $$dest/$$level.gds && cp $$out/final.v $$dest/$$level.v && cp $$views/$$level.lef $$dest/ || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$views/$${level}_$$corner.lib $$dest/ && cp $$parasitics/$$corner.spef $$dest/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp $$(ls constraints/$${level}_*.sdc | grep -v _flow.sdc) $$dest/ || exit 1; \
	done
	cd $(HANDOFF) && for file in $$(grep -h '^ *source /' */*.sdc | awk '{print $$2}' | sort -u); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	  printf '%s %s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > dependencies.txt
	@cd $(HANDOFF) && for file in dependencies.txt $(PARTITION)/* $(TOP)/*; do \
	  printf '%-40s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done | tee manifest.txt
	$(HANDOFF_CHECK) $(HANDOFF)
	bad=$$(mktemp -d) && trap 'rm -rf $$bad' EXIT && mkdir $$bad/$(PARTITION) && \
	  ln -s $(abspath $(HANDOFF))/$(PARTITION)/* $$bad/$(PARTITION)/ && \
	  ln -s $(abspath $(HANDOFF))/manifest.txt $(abspath $(HANDOFF))/dependencies.txt $$bad/ && \
	  rm $$bad/$(PARTITION)/$(PARTITION).lef && \
	  awk -v pin='$(HANDOFF_BAD_PIN)' '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} $$1 == "END" && $$2 == pin {skip = 0}' \
	    $(HANDOFF)/$(PARTITION)/$(PARTITION).lef > $$bad/$(PARTITION)/$(PARTITION).lef && \
	  if $(HANDOFF_CHECK) $$bad --only $(PARTITION) --logs $$bad/logs > $$bad/check.log 2>&1; then \
	    echo "handoff: the check passed a LEF without pin $(HANDOFF_BAD_PIN)"; exit 1; \
	  fi && \
	  grep -F 'LEF lacks pin $(HANDOFF_BAD_PIN) ' $$bad/check.log || \
	    { tail -20 $$bad/check.log; echo "handoff: the check missed pin $(HANDOFF_BAD_PIN) of the LEF"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three streams side by side (make -j3 ci): the sources' checks, mutants and
# the layout with its checks
ci: reference bench mutants route early floorplan-check vt-share routed equivalence

# Every level from a clean checkout to GDS, then the whole sign-off and the
# project's own checks. With make -j2 the partition's sign-off runs beside the
# top's layout, and the two whole sign-off runs follow one another.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-partition: partition-route
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PARTITION).full

signoff-top: top-route signoff-partition
	$(SIGNOFF) run signoff/$(TOP).toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP).full

signoff: signoff-partition signoff-top
	$(MAKE) --no-print-directory -f tools/checks.mk checks

test: ci

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/signoff $(BUILD)/kit
