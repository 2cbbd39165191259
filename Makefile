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

.PHONY: all test ci model reference bench mutants mutant-proofs kit routed-partition routed-top equivalence-partition equivalence-top \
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

# Surviving mutants proved equal to the RTL, and neighbours that must be
# refuted; mutants of the clock gate enables against the bench
mutant-proofs:
	$(MAKE) --no-print-directory -f tools/mutants.mk mutant-proofs enable-mutants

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
# The partition's runs go beside the top's layout
routed: routed-partition routed-top

routed-partition: partition-route
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(JOBS) --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/$(PARTITION).routed

routed-top: top-route
	$(SIGNOFF) run signoff/$(TOP).toml -j $(JOBS) --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/$(TOP).routed

# The project's own checks and the equivalence proofs
own-checks: route
	$(MAKE) --no-print-directory -f tools/checks.mk checks

equivalence: equivalence-partition equivalence-top

equivalence-partition: partition-route
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv-partition

equivalence-top: top-route
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv-top

# ----------------------------------------------------------------------------
# Hand-off for chip integration
# ----------------------------------------------------------------------------

# Per level: stream, abstract, timing views and sign-off's parasitics at three
# corners, netlist, and the mode constraints in two sets. The sign-off set is
# the project's files as sign-off reads them. The sign-off command's SDC
# helper, which they source by its installed path, is listed with its checksum
# in dependencies.txt and not copied. The stand-alone set holds one file a
# mode, written out by the timer with the helper's values resolved, so it
# needs no other file. The check that reads the hand-off back must then fail
# on a copy of the partition whose LEF lacks one pin, whose functional
# stand-alone file sources the helper and whose shift file lacks its clock.
HANDOFF              ?= $(BUILD)/handoff
HANDOFF_VIEWS        ?= $(abspath $(BUILD))/$(TOP)/views
HANDOFF_CORNERS       = SS TT FF
HANDOFF_MODES         = func shift mbist
HANDOFF_EXTRACTION   ?= $(BUILD)/signoff/handoff
HANDOFF_PYTHON       ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_KIT          ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_LOGS         ?= $(HANDOFF).logs
HANDOFF_CHECK         = $(HANDOFF_PYTHON) checks/handoff_check.py --partition $(PARTITION) --top $(TOP) \
                          --allow-empty 'fakeregfile_.*' --jobs $(JOBS) --platform $(HANDOFF_KIT) \
                          --openroad $(HANDOFF_TIMER)
HANDOFF_BAD_PIN      ?= scan_en
HANDOFF_BAD_SOURCE   ?= /opt/signoff/sdc.tcl

# The stand-alone constraints are written and read back by the timer that
# sign-off reads them with, because the router's timer chose other reference
# registers for the budgets and names the router in the files that it writes
HANDOFF_TIMER        ?= openroad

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
	mkdir -p $(HANDOFF_LOGS)
	for level in $(PARTITION) $(TOP); do for mode in $(HANDOFF_MODES); do echo $$level $$mode; done; done | \
	  xargs -n 2 -P $(JOBS) sh -c 'level=$$0 mode=$$1 log=$(HANDOFF_LOGS)/$$0_$$1.write.log; \
	    HANDOFF=$(abspath $(HANDOFF)) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_PARTITION=$(PARTITION) \
	    HANDOFF_KIT=$(HANDOFF_KIT) $(HANDOFF_TIMER) -no_init -threads 1 -exit flow/scripts/write_standalone_sdc.tcl \
	      > $$log 2>&1 || { tail -20 $$log; echo "handoff: no stand-alone constraints for $$level $$mode"; exit 1; }'
	grep -h '^REFERENCE' $(HANDOFF_LOGS)/*.write.log
	cd $(HANDOFF) && for file in $$(grep -h '^ *source /' */*.sdc | awk '{print $$2}' | sort -u); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	  printf '%s %s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > dependencies.txt
	@cd $(HANDOFF) && for file in dependencies.txt $(PARTITION)/* $(TOP)/*; do \
	  printf '%-56s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done | tee manifest.txt
	$(HANDOFF_CHECK) $(HANDOFF)
	bad=$$(mktemp -d) && trap 'rm -rf $$bad' EXIT && good=$(HANDOFF)/$(PARTITION) && copy=$$bad/$(PARTITION) && \
	  mkdir $$copy && ln -s $(abspath $(HANDOFF))/$(PARTITION)/* $$copy/ && \
	  ln -s $(abspath $(HANDOFF))/manifest.txt $(abspath $(HANDOFF))/dependencies.txt $$bad/ && \
	  rm $$copy/$(PARTITION).lef $$copy/$(PARTITION)_func.standalone.sdc $$copy/$(PARTITION)_shift.standalone.sdc && \
	  awk -v pin='$(HANDOFF_BAD_PIN)' '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} $$1 == "END" && $$2 == pin {skip = 0}' \
	    $$good/$(PARTITION).lef > $$copy/$(PARTITION).lef && \
	  sed '1i source $(HANDOFF_BAD_SOURCE)' $$good/$(PARTITION)_func.standalone.sdc > $$copy/$(PARTITION)_func.standalone.sdc && \
	  grep -v '^create_clock' $$good/$(PARTITION)_shift.standalone.sdc > $$copy/$(PARTITION)_shift.standalone.sdc && \
	  if $(HANDOFF_CHECK) $$bad --only $(PARTITION) --logs $$bad/logs > $$bad/check.log 2>&1; then \
	    echo "handoff: the check passed a partition with a bad LEF and bad stand-alone constraints"; exit 1; \
	  fi && \
	  for expected in 'LEF lacks pin $(HANDOFF_BAD_PIN) ' \
	                  '$(PARTITION)_func.standalone.sdc line 1 sources $(HANDOFF_BAD_SOURCE)' \
	                  '$(PARTITION)_shift.standalone.sdc lacks clock '; do \
	    grep -F "$$expected" $$bad/check.log || \
	      { tail -20 $$bad/check.log; echo "handoff: the check missed: $$expected"; exit 1; }; \
	  done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three streams side by side (make -j3 ci): the sources' checks, mutants and
# the layout with its checks
ci: export FLAT_AFTER = 0
ci: reference bench mutants mutant-proofs route early floorplan-check vt-share routed equivalence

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
	$(MAKE) --no-print-directory -f tools/mutants.mk mutant-proofs enable-mutants

test: ci

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/signoff $(BUILD)/kit
