# ============================================================================
# checks.mk
# Scan, four-state, BIST and flat timing checks
# ============================================================================

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD    ?= $(CHECKS_ROOT)/build/checks
CHECKS_PLATFORM ?= /opt/orfs/flow/platforms/asap7

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SIM_EXE       ?= poppy
SIM_THREADS   ?= 3
SIM_SEED      ?= 1
CHECK_TIMEOUT ?= 1800

# The layout tool named in tools.mk, read without taking in its targets
ifndef OPENROAD_EXE
OPENROAD_EXE := $(shell $(MAKE) --no-print-directory -s -f $(CHECKS_ROOT)/tools/tools.mk \
                  --eval 'checks-print-openroad: ; @echo $$(OPENROAD_EXE)' checks-print-openroad)
endif
OPENROAD_THREADS ?= 3

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

PARTITION_OUT     ?= $(CHECKS_ROOT)/build/stash_partition/out
TOP_OUT           ?= $(CHECKS_ROOT)/build/stash_bridge/out
PARTITION_NETLIST ?= $(PARTITION_OUT)/final.v
PARTITION_SPEF    ?= $(PARTITION_OUT)/stash_partition.spef

# TOP_STAGE=placed times and simulates the placed top until the routed one
# exists; its netlist is written from placed.def and it has no parasitics
TOP_STAGE ?= final
ifeq ($(TOP_STAGE),final)
TOP_NETLIST ?= $(TOP_OUT)/final.v
TOP_SPEF    ?= $(TOP_OUT)/stash_bridge.spef
else ifeq ($(TOP_STAGE),placed)
TOP_NETLIST ?= $(CHECKS_BUILD)/stash_bridge_placed.v
TOP_SPEF    ?=
else
$(error TOP_STAGE is final or placed, not $(TOP_STAGE))
endif

CELL_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_CHECKS = $(CHECKS_PLATFORM)/lef/fakeregfile_64x64.lef $(CHECKS_PLATFORM)/lef/fakeregfile_32x46.lef

$(CHECKS_BUILD)/stash_bridge_placed.v: $(TOP_OUT)/placed.def $(CHECKS_ROOT)/checks/write_netlist.tcl
	mkdir -p $(CHECKS_BUILD)
	NETLIST_LEFS="$(CELL_LEFS) $(PARTITION_OUT)/stash_partition.lef" NETLIST_DEF=$< NETLIST_OUT=$@.part \
	  $(OPENROAD_EXE) -exit $(CHECKS_ROOT)/checks/write_netlist.tcl > $(CHECKS_BUILD)/write_netlist.log 2>&1
	mv $@.part $@

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

# The kit models only the RVT flavour, so the LVT and SLVT cells are copies
# renamed at run time outside the repository
CELL_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
                SIMPLE_RVT_TT_201020,$(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v)
FLAVOUR_MODELS = $(CHECKS_BUILD)/cells_L.v $(CHECKS_BUILD)/cells_SL.v
SRAM_MODELS    = $(CHECKS_ROOT)/tb/models/fakeregfile_64x64.v $(CHECKS_ROOT)/tb/models/fakeregfile_32x46.v

$(CHECKS_BUILD)/cells_%.v: $(CELL_MODELS)
	mkdir -p $(CHECKS_BUILD)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.part
	mv $@.part $@

PARTITION_FILES = $(CELL_MODELS) $(FLAVOUR_MODELS) $(SRAM_MODELS) $(PARTITION_NETLIST)
BRIDGE_FILES    = $(PARTITION_FILES) $(TOP_NETLIST)
RTL_FILES       = $(CHECKS_ROOT)/rtl/sb_pkg.sv $(filter-out %/sb_pkg.sv,$(wildcard $(CHECKS_ROOT)/rtl/*.sv)) \
                  $(CHECKS_ROOT)/tb/models/asap7_cells.v $(SRAM_MODELS)

# Simulation with its verdict line
# 1 run name, 2 bench top, 3 files, 4 options and plusargs, 5 verdict word
define simulate
	mkdir -p $(CHECKS_BUILD)
	@printf '%s\n' +incdir+$(CHECKS_ROOT)/checks $(3) > $(CHECKS_BUILD)/$(1).f
	@cd $(CHECKS_BUILD) && start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -f $(1).f --threads $(SIM_THREADS) --top $(2) --seed $(SIM_SEED) $(4) \
	  > $(1).log 2>&1; status=$$?; \
	verdict=$$(grep -oE '$(5) (PASS|FAIL).*' $(1).log | tail -1); \
	echo "$(1): $${verdict:-$(5) FAIL: no verdict, exit $$status} ($$(( $$(date +%s) - start )) s, $(CHECKS_BUILD)/$(1).log)"; \
	test $$status -eq 0 && echo "$$verdict" | grep -q '^$(5) PASS'
endef

.PHONY: checks scan-sim scan-sim-partition scan-sim-bridge fourstate-sim fourstate-rtl fourstate-netlist \
        mbist-sim mbist-sim-stuck flat-timing

checks: scan-sim fourstate-sim mbist-sim mbist-sim-stuck flat-timing power-breakdown

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chain tables traced from the netlists: chain, flops, inversion, latches
$(CHECKS_BUILD)/chains_partition.txt: $(PARTITION_NETLIST) $(CHECKS_ROOT)/checks/scan_chains.tcl
	mkdir -p $(CHECKS_BUILD)
	CHAIN_LEFS="$(CELL_LEFS) $(MACRO_LEFS_CHECKS)" CHAIN_NETLISTS="$(PARTITION_NETLIST)" CHAIN_TOP=stash_partition \
	CHAIN_COUNT=16 CHAIN_OUT=$@.part $(OPENROAD_EXE) -exit $(CHECKS_ROOT)/checks/scan_chains.tcl \
	  > $(CHECKS_BUILD)/chains_partition.log 2>&1 || { grep -E 'ERROR|chains traced' $(CHECKS_BUILD)/chains_partition.log; exit 1; }
	grep 'chains traced' $(CHECKS_BUILD)/chains_partition.log
	mv $@.part $@

$(CHECKS_BUILD)/chains_bridge_$(TOP_STAGE).txt: $(TOP_NETLIST) $(PARTITION_NETLIST) $(CHECKS_ROOT)/checks/scan_chains.tcl
	mkdir -p $(CHECKS_BUILD)
	CHAIN_LEFS="$(CELL_LEFS) $(MACRO_LEFS_CHECKS)" CHAIN_NETLISTS="$(TOP_NETLIST) $(PARTITION_NETLIST)" \
	CHAIN_TOP=stash_bridge CHAIN_COUNT=136 CHAIN_OUT=$@.part $(OPENROAD_EXE) -exit $(CHECKS_ROOT)/checks/scan_chains.tcl \
	  > $(CHECKS_BUILD)/chains_bridge.log 2>&1 || { grep -E 'ERROR|chains traced' $(CHECKS_BUILD)/chains_bridge.log; exit 1; }
	grep 'chains traced' $(CHECKS_BUILD)/chains_bridge.log
	mv $@.part $@

scan-sim: scan-sim-partition scan-sim-bridge

scan-sim-partition: $(CHECKS_BUILD)/chains_partition.txt $(PARTITION_FILES)
	$(call simulate,scan_partition,scan_shift_tb,$(PARTITION_FILES) $(CHECKS_ROOT)/checks/scan_shift_tb.sv,\
	  -nospecify +chains=$<,SCAN)

scan-sim-bridge: $(CHECKS_BUILD)/chains_bridge_$(TOP_STAGE).txt $(BRIDGE_FILES)
	$(call simulate,scan_bridge_$(TOP_STAGE),scan_shift_tb,$(BRIDGE_FILES) $(CHECKS_ROOT)/checks/scan_shift_tb.sv,\
	  -nospecify -D SCAN_BRIDGE +chains=$<,SCAN)

# ----------------------------------------------------------------------------
# Four-state control outputs
# ----------------------------------------------------------------------------

fourstate-sim: fourstate-rtl fourstate-netlist

fourstate-rtl: $(RTL_FILES)
	$(call simulate,fourstate_rtl,fourstate_tb,$(RTL_FILES) $(CHECKS_ROOT)/checks/fourstate_tb.sv,,FOURSTATE)

fourstate-netlist: $(BRIDGE_FILES)
	$(call simulate,fourstate_$(TOP_STAGE),fourstate_tb,$(BRIDGE_FILES) $(CHECKS_ROOT)/checks/fourstate_tb.sv,\
	  -nospecify,FOURSTATE)

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------

# MBIST_PLUSARGS adds a stuck bit to the clean run, which must then fail
MBIST_PLUSARGS ?=
STUCK_MACRO    ?= u_partition_5.u_slice_2.u_data_3.u_macro
STUCK_BIT      ?= 17

mbist-sim: $(BRIDGE_FILES)
	$(call simulate,mbist_$(TOP_STAGE),mbist_tb,$(BRIDGE_FILES) $(CHECKS_ROOT)/checks/mbist_tb.sv,\
	  -nospecify $(MBIST_PLUSARGS),MBIST)

# The stuck bit must hit exactly one macro and raise mbist_fail
mbist-sim-stuck: $(BRIDGE_FILES)
	$(call simulate,mbist_stuck_$(TOP_STAGE),mbist_tb,$(BRIDGE_FILES) $(CHECKS_ROOT)/checks/mbist_tb.sv,\
	  -nospecify +stuck_macro=$(STUCK_MACRO) +stuck_bit=$(STUCK_BIT) +expect_fail,MBIST)
	@test $$(grep -c 'stuck at 1' $(CHECKS_BUILD)/mbist_stuck_$(TOP_STAGE).log) -eq 1 || \
	  { echo "mbist_stuck_$(TOP_STAGE): MBIST FAIL: $(STUCK_MACRO) names no single macro"; exit 1; }

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_CORNERS ?= SS FF
FLAT_MODES   ?= func shift mbist
KIT_NLDM      = $(CHECKS_PLATFORM)/lib/NLDM

# Standard cells of one corner, then the register files' typical views
flat_libs = $(foreach vt,RVT LVT SLVT, \
              $(KIT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
              $(KIT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
            $(CHECKS_ROOT)/build/kit/fakeregfile_64x64.lib $(CHECKS_ROOT)/build/kit/fakeregfile_32x46.lib

# Parasitics of the routed levels: the sign-off command's own extraction of
# each corner (max RC at SS, min RC at FF) from the whole runs of both levels,
# or with FLAT_PARASITICS=flow the layout flow's single extraction. The
# partition's budgets count from the reference register of its own sign-off.
FLAT_PARASITICS   ?= signoff
PARTITION_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/stash_partition.full
TOP_SIGNOFF       ?= $(CHECKS_ROOT)/build/signoff/stash_bridge.full
ifeq ($(TOP_STAGE)-$(FLAT_PARASITICS),final-signoff)
flat_spefs      = $(foreach corner,$(FLAT_CORNERS),$(PARTITION_SIGNOFF)/parasitics/$(corner).spef \
                    $(TOP_SIGNOFF)/parasitics/$(corner).spef)
flat_top_spef   = $(TOP_SIGNOFF)/parasitics/$$corner.spef
flat_block_spef = $(PARTITION_SIGNOFF)/parasitics/$$corner.spef
else
flat_spefs      = $(PARTITION_SPEF) $(TOP_SPEF)
flat_top_spef   = $(TOP_SPEF)
flat_block_spef = $(PARTITION_SPEF)
endif

# One session a corner and mode; every session runs before the verdict
flat-timing: $(TOP_NETLIST) $(PARTITION_NETLIST) $(flat_spefs) \
             $(call flat_libs,SS) $(call flat_libs,FF) $(CHECKS_ROOT)/checks/flat_timing.tcl
	mkdir -p $(CHECKS_BUILD)
	@failed=0; start=$$(date +%s); \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(CHECKS_BUILD)/flat_$(TOP_STAGE)_$${mode}_$${corner}.log; \
	    if [ $$corner = SS ]; then libs="$(call flat_libs,SS)"; else libs="$(call flat_libs,FF)"; fi; \
	    reference=$$(grep -o -m1 'reference_pin \[get_pins {[^}]*}' \
	      $(PARTITION_SIGNOFF)/timing/$$mode/$$corner/effective.sdc | sed 's/.*{//; s/}$$//'); \
	    FLAT_PARTITION_REFERENCE="$$reference" \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_LEFS="$(CELL_LEFS) $(MACRO_LEFS_CHECKS)" \
	    FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF="$(flat_top_spef)" FLAT_PARTITION_NETLIST=$(PARTITION_NETLIST) \
	    FLAT_PARTITION_SPEF=$(flat_block_spef) FLAT_SDC_DIR=$(CHECKS_ROOT)/constraints \
	      timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -threads $(OPENROAD_THREADS) -exit $(CHECKS_ROOT)/checks/flat_timing.tcl \
	      > $$log 2>&1; status=$$?; \
	    line=$$(grep -E '^FLAT (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -ne 0 ] || ! echo "$$line" | grep -q '^FLAT PASS'; then failed=$$((failed + 1)); fi; \
	    echo "$${line:-FLAT FAIL $$mode $$corner: no verdict, exit $$status} ($$log)"; \
	    grep -E ' (OVER|APART)$$' $$log | sed 's/^/  missed: /'; \
	  done; \
	done; \
	sessions=$$(( $(words $(FLAT_CORNERS)) * $(words $(FLAT_MODES)) )); \
	if [ $$failed -eq 0 ]; then \
	  echo "flat-timing: FLAT PASS: $$sessions sessions, top $(TOP_STAGE) ($$(( $$(date +%s) - start )) s)"; \
	else \
	  echo "flat-timing: FLAT FAIL: $$failed of $$sessions sessions, top $(TOP_STAGE) ($$(( $$(date +%s) - start )) s)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# Reads the routed databases of the sign-off runs, which the layout tool's own
# database reader refuses (older schema), so these sessions run the viewer
ifndef POWER_EXE
POWER_EXE := $(shell $(MAKE) --no-print-directory -s -f $(CHECKS_ROOT)/tools/tools.mk \
               --eval 'checks-print-viewer: ; @echo $$(VIEWER_EXE)' checks-print-viewer)
endif
POWER_THREADS       ?= 1
POWER_CORNERS        = TT SS
POWER_PARTITION_RUN ?= $(CHECKS_ROOT)/build/signoff/stash_partition.full
POWER_TOP_RUN       ?= $(CHECKS_ROOT)/build/signoff/stash_bridge.full
POWER_BUILD         ?= $(CHECKS_BUILD)/power
POWER_KIT           ?= $(CHECKS_ROOT)/build/kit
POWER_VIEWS         ?= $(PARTITION_OUT)
POWER_LIMITS        ?= $(CHECKS_ROOT)/signoff/stash_partition.limits.toml

# Kit cells of one corner, each from the run's own Liberty copy where it has one
# 1 run folder, 2 corner
power_cells = $(foreach file,$(foreach vt,RVT LVT SLVT, \
                $(KIT_NLDM)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
                $(KIT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
                $(KIT_NLDM)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
                $(KIT_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
                $(KIT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz), \
                $(firstword $(wildcard $(1)/liberty$(file)) $(file)))

# TT takes the macro views of the workload's power run, SS the register files'
# typical views and the partition's SS view
# 1 run folder, 2 corner, 3 level
power_libs = $(call power_cells,$(1),$(2)) \
             $(if $(filter TT,$(2)),$(wildcard $(1)/power/macro*.lib), \
               $(POWER_KIT)/fakeregfile_64x64.lib $(POWER_KIT)/fakeregfile_32x46.lib \
               $(if $(filter stash_bridge,$(3)),$(POWER_VIEWS)/stash_partition_$(2).lib))

# 1 level, 2 run folder, 3 corner
define power_session
POWER_LIBS="$(call power_libs,$(2),$(3),$(1))" POWER_ODB=$(2)/layout/final.odb \
	  POWER_SPEF=$(2)/parasitics/$(3).spef POWER_PORTS=$(2)/power/ports.sdc POWER_ACTIVITY=$(2)/activity/activity.tcl \
	  POWER_CORNER=$(3) POWER_TABLE=$(POWER_BUILD)/$(1)_$(3).tsv \
	  timeout $(CHECK_TIMEOUT) $(POWER_EXE) -no_init -threads $(POWER_THREADS) -exit \
	  $(CHECKS_ROOT)/flow/scripts/power_breakdown.tcl > $(POWER_BUILD)/$(1)_$(3).log 2>&1 & \
	jobs="$$jobs $$!:$(1)_$(3)";
endef

# Four sessions of POWER_THREADS each run side by side, then the tables are read
.PHONY: power-breakdown
power-breakdown: $(CHECKS_ROOT)/flow/scripts/power_breakdown.tcl
	mkdir -p $(POWER_BUILD)
	@start=$$(date +%s); jobs=; failed=0; \
	$(foreach corner,$(POWER_CORNERS),$(call power_session,stash_partition,$(POWER_PARTITION_RUN),$(corner)) \
	  $(call power_session,stash_bridge,$(POWER_TOP_RUN),$(corner))) \
	for job in $$jobs; do \
	  wait $${job%%:*}; status=$$?; \
	  if [ $$status -ne 0 ]; then failed=1; echo "$${job#*:}: POWER FAIL: exit $$status ($(POWER_BUILD)/$${job#*:}.log)"; \
	    grep -E '^(Error|\[ERROR)' $(POWER_BUILD)/$${job#*:}.log | head -5; fi; \
	done; \
	echo "power sessions: $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
	python3 $(CHECKS_ROOT)/flow/scripts/power_breakdown.py --tables $(POWER_BUILD) \
	  --partition-run $(POWER_PARTITION_RUN) --top-run $(POWER_TOP_RUN) --limits $(POWER_LIMITS) \
	  --register-files $(POWER_KIT)/fakeregfile_64x64.lib $(POWER_KIT)/fakeregfile_32x46.lib \
	  --kit-register-files $(KIT_NLDM)/fakeregfile_64x64.lib $(KIT_NLDM)/fakeregfile_32x46.lib \
	  > $(POWER_BUILD)/power_breakdown.txt.part
	mv $(POWER_BUILD)/power_breakdown.txt.part $(POWER_BUILD)/power_breakdown.txt
	cat $(POWER_BUILD)/power_breakdown.txt

# ----------------------------------------------------------------------------
# Register banks
# ----------------------------------------------------------------------------

# The workload run on the RTL with a value dump, and the share of cycles in
# which each register bank of both synthesized netlists changes
BANK_DUMP       = $(CHECKS_BUILD)/banks/workload.vcd
BANK_PARTITION ?= $(PARTITION_OUT)/synth.v
BANK_TOP       ?= $(TOP_OUT)/synth.v
BANK_PIN_UW    ?=

.PHONY: bank-activity
bank-activity: $(BANK_PARTITION) $(BANK_TOP) $(CHECKS_ROOT)/flow/scripts/bank_activity.py
	mkdir -p $(CHECKS_BUILD)/banks
	@printf '%s\n' $(RTL_FILES) $(CHECKS_ROOT)/tb/stash_bench_pkg.sv $(CHECKS_ROOT)/tb/stash_bridge_tb.sv \
	  > $(CHECKS_BUILD)/banks/workload.f
	cd $(CHECKS_BUILD)/banks && timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -f workload.f --threads $(SIM_THREADS) \
	  --top stash_bridge_tb --seed $(SIM_SEED) +test=workload +period_ns=0.6667 -vcd workload.vcd +vcd_arrays \
	  > workload.log 2>&1
	grep -q '^BENCH PASS' $(CHECKS_BUILD)/banks/workload.log
	python3 $(CHECKS_ROOT)/flow/scripts/bank_activity.py --netlist $(BANK_PARTITION) --dump $(BANK_DUMP) \
	  --scope stash_bridge_tb.dut.u_partition_0 $(if $(BANK_PIN_UW),--pin-uw $(BANK_PIN_UW)) \
	  > $(CHECKS_BUILD)/banks/stash_partition.txt
	python3 $(CHECKS_ROOT)/flow/scripts/bank_activity.py --netlist $(BANK_TOP) --dump $(BANK_DUMP) \
	  --scope stash_bridge_tb.dut > $(CHECKS_BUILD)/banks/stash_bridge.txt
	cat $(CHECKS_BUILD)/banks/stash_partition.txt $(CHECKS_BUILD)/banks/stash_bridge.txt
