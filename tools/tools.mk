# ============================================================================
# tools.mk
# Tool commands for synthesis and the layout flow
# ============================================================================
#
# make -f tools/tools.mk LEVEL=stash_partition synth | floorplan | place | image
#   | cts | grt | route | finish | eco | abstract | routed-timing

LEVEL          ?= stash_partition
PROJECT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow
LEVEL_BUILD     = $(PROJECT_ROOT)/build/$(LEVEL)
OUT             = $(LEVEL_BUILD)/out
DESIGN_CONFIG   = $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk
RESULTS         = $(LEVEL_BUILD)/results/asap7/$(LEVEL)/base
PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7

# The outline is made here, so the level's settings come without it
SKIP_FLOORPLAN_SETTINGS = 1
include $(DESIGN_CONFIG)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_EXE       = gatesyn
OPENROAD_EXE    = $(shell command -v laypnr)
VIEWER_EXE      = openroad
SYNTH_THREADS   = 8
NUM_CORES       = 8

# The platform assigns DONT_USE_CELLS itself, so the list goes on make's command line
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's do- steps of one call share its database too, so they run one
# at a time however many jobs the caller's make was given
FLOW = $(MAKE) -j1 --no-print-directory -C $(LEVEL_BUILD) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(DESIGN_CONFIG) \
         WORK_HOME=$(LEVEL_BUILD) \
         FLOW_VARIANT=base \
         OPENROAD_EXE=$(OPENROAD_EXE) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(FLOW_DONT_USE)" \
         -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The flow's constraints source the sign-off command's SDC helpers
SYNTH_SDC        = $(SDC_FILE)
SYNTH_SDC_DIR    = /opt/signoff
SYNTH_MACRO_LIBS = $(MACRO_LIBS)

.PHONY: synth synth-sweep floorplan place image timing cts grt route finish eco abstract routed-timing

# The stages share one database, so a parallel make still runs them in order
.NOTPARALLEL:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(OUT)/synth.v $(OUT)/synth.sdc

# The constraints find their neighbours from their own folder, so the copy only points there
$(OUT)/synth.sdc: $(SYNTH_SDC)
	mkdir -p $(OUT)
	echo 'source $(SYNTH_SDC)' > $@

# Register file views without power tables
$(filter $(PROJECT_ROOT)/build/kit/%,$(MACRO_LIBS)): $(PROJECT_ROOT)/flow/scripts/strip_macro_power.py
	python3 $(PROJECT_ROOT)/flow/scripts/strip_macro_power.py --out $(dir $@)

# The flow constraints source the level's other files, budgets among them
$(OUT)/synth.v: $(VERILOG_FILES) $(SYNTH_SDC) $(wildcard $(PROJECT_ROOT)/constraints/$(LEVEL)_*.sdc) \
                $(MACRO_LIBS) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(OUT) $(LEVEL_BUILD)/synth
	printf '%s\n' $(VERILOG_FILES) > $(LEVEL_BUILD)/synth/files.f
	cd $(LEVEL_BUILD)/synth && $(SYNTH_EXE) --run-record run_record.json \
	  $(PROJECT_ROOT)/tools/synth.tcl $(LEVEL) files.f $(SYNTH_SDC) $@ reports \
	  $(SYNTH_THREADS) "$(ASAP7_USE_VT)" "$(SYNTH_MACRO_LIBS)" $(SYNTH_SDC_DIR) 2>&1 | tee synth.log

# Tracker size sweep on copies of the sources: make synth-sweep SWEEP="20 22 24"
SWEEP ?= 20 22 24
synth-sweep: $(MACRO_LIBS)
	for n in $(SWEEP); do \
	  dir=$(LEVEL_BUILD)/sweep/n$$n; rm -rf $$dir; mkdir -p $$dir/rtl $$dir/synth; \
	  cp $(VERILOG_FILES) $$dir/rtl/; \
	  sed -i "s/SB_TRACKER_ENTRIES *= *[0-9]*/SB_TRACKER_ENTRIES = $$n/" $$dir/rtl/sb_pkg.sv; \
	  for f in $(notdir $(VERILOG_FILES)); do echo $$dir/rtl/$$f; done > $$dir/synth/files.f; \
	  (cd $$dir/synth && $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl $(LEVEL) files.f $(SYNTH_SDC) \
	    $$dir/synth.v reports $(SYNTH_THREADS) "$(ASAP7_USE_VT)" "$(SYNTH_MACRO_LIBS)" $(SYNTH_SDC_DIR) > synth.log 2>&1) || exit 1; \
	  grep FLOW-040 $$dir/synth/synth.log; \
	done

# Slow-corner views for timing by hand
TIMING_LIBS = $(filter-out %FAKE.lib,$(foreach vt,$(ASAP7_USE_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) $(SYNTH_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(FLOORPLAN_DIR)/floorplan.mk: $(OUT)/synth.v $(FLOORPLAN_SCRIPT)
	python3 $(FLOORPLAN_SCRIPT) --netlist $(OUT)/synth.v \
	  --out $(FLOORPLAN_DIR) $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(MACRO_LEFS),--lef $(lef))

$(RESULTS)/1_2_yosys.v: $(OUT)/synth.v $(OUT)/synth.sdc
	mkdir -p $(RESULTS)
	cp $(OUT)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(OUT)/synth.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v $(FLOORPLAN_DIR)/floorplan.mk
	$(FLOW) do-1_synth do-floorplan

place:
	$(FLOW) do-place
	DB=$(RESULTS)/3_place.odb DEF=$(OUT)/placed.def \
	  $(OPENROAD_EXE) -exit $(PROJECT_ROOT)/flow/scripts/write_def.tcl
	cp $(RESULTS)/3_place.sdc $(OUT)/placed.sdc

# Picture of the placed or the routed layout: make image PICTURE=routed
PICTURE     ?= placed
PICTURE_DEF  = $(OUT)/$(if $(filter routed,$(PICTURE)),final,placed).def
image:
	DEF=$(PICTURE_DEF) IMAGE=$(PROJECT_ROOT)/doc/images/$(LEVEL)_$(PICTURE).png \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -exit $(PROJECT_ROOT)/flow/scripts/save_layout_image.tcl

# Setup after placement in each mode: make timing MODES="func mbist"
MODES ?= func mbist
timing:
	mkdir -p $(LEVEL_BUILD)/reports
	for mode in $(MODES); do \
	  MODE=$$mode MODE_SDC=$(PROJECT_ROOT)/constraints/$(LEVEL)_$$mode.sdc DB=$(RESULTS)/3_place.odb \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(TIMING_LIBS)" \
	  $(OPENROAD_EXE) -exit $(PROJECT_ROOT)/flow/scripts/report_placed.tcl \
	    > $(LEVEL_BUILD)/reports/placed_$$mode.txt 2>&1 || exit 1; \
	  grep -E '^(MODE|worst slack|tns|FLAVOUR|CELLS)' $(LEVEL_BUILD)/reports/placed_$$mode.txt; \
	done

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

# Each target starts from the database that the one before it saved
cts:
	$(FLOW) do-cts
	cat $(LEVEL_BUILD)/reports/asap7/$(LEVEL)/base/4_clock_tree.rpt

grt:
	$(FLOW) do-5_1_grt
	grep -E 'Total|^M[0-9]' $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/5_1_grt.log | tail -9

# Detailed route, then fill cells
route:
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report and stream; the hand-off copies go to out/
define HAND_OFF
	cp $(RESULTS)/6_final.def  $(OUT)/final.def
	cp $(RESULTS)/6_final.gds  $(OUT)/final.gds
	cp $(RESULTS)/6_final.v    $(OUT)/final.v
	cp $(RESULTS)/6_final.sdc  $(OUT)/final.sdc
	cp $(RESULTS)/6_final.spef $(OUT)/$(LEVEL).spef
endef

finish:
	$(FLOW) do-finish do-gds
	$(HAND_OFF)

# Repair of the routed database by the level's ECO script, then a new final
# report and stream
eco:
	$(FLOW) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco
	$(FLOW) do-6_report do-gds
	$(HAND_OFF)

# Abstract and timing views, each corner in a session of its own, on the
# sign-off command's extraction of that corner
VIEW_CORNERS ?= slow typ fast
VIEW_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/$(LEVEL).flat
abstract:
	cd $(PROJECT_ROOT) && signoff run signoff/$(LEVEL).toml -j $(NUM_CORES) --only parasitics \
	  --out $(VIEW_SIGNOFF) > /dev/null
	for corner in $(VIEW_CORNERS); do \
	  spef=$(VIEW_SIGNOFF)/parasitics/$$(case $$corner in slow) echo SS;; typ) echo TT;; fast) echo FF;; esac).spef; \
	  test -s $$spef || { echo "abstract: no extraction $$spef"; exit 1; }; \
	  $(FLOW) run RUN_SCRIPT=$(ABSTRACT_TCL) RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner VIEW_OUT=$(OUT) VIEW_SPEF=$$spef || exit 1; \
	done

# Setup and hold of each mode at both corners on the routed database
routed-timing:
	for mode in $(MODES); do \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_routed.tcl RUN_LOG_NAME_STEM=7_timing_$$mode \
	    MODE=$$mode MODE_SDC=$(PROJECT_ROOT)/constraints/$(LEVEL)_$$mode.sdc > /dev/null || exit 1; \
	  grep -E '^(MODE|CORNER|setup|hold|tns|skew|latency)' $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/7_timing_$$mode.log; \
	done
