# ============================================================================
# top.mk
# Partition views, top floorplan, placement, bumps and picture
# ============================================================================
#
# make -f flow/stash_bridge/top.mk views synth floorplan-top place timing bumps image-top
#   cts grt route finish top-eco clock-report timing-routed top-views image-routed

LEVEL := stash_bridge
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../tools/tools.mk)

# One run at a time on six threads
NUM_CORES      = 6
SYNTH_THREADS  = 6

.PHONY: views top-floorplan floorplan-top bumps image-top clock-report top-eco top-eco-signoff eco-signoff-round clock-arrivals timing-routed top-views image-routed

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition's own abstract target writes these; the top only reads them
PARTITION_VIEWS = $(foreach corner,SS TT FF,$(PARTITION_OUT)/stash_partition_$(corner).lib) \
                  $(PARTITION_OUT)/stash_partition.lef

views:
	@for view in $(PARTITION_VIEWS); do \
	  test -s $$view || { echo "missing $$view: make -f tools/tools.mk LEVEL=stash_partition abstract"; exit 1; }; \
	done

# New views call for a new top netlist
$(OUT)/synth.v: $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------

$(TOP_FLOORPLAN_DIR)/floorplan.mk: $(MACRO_LEFS) $(PROJECT_ROOT)/flow/scripts/top_floorplan.py
	mkdir -p $(TOP_FLOORPLAN_DIR)
	python3 $(PROJECT_ROOT)/flow/scripts/top_floorplan.py --abstract $(MACRO_LEFS) \
	  --out $(TOP_FLOORPLAN_DIR) | tee $(TOP_FLOORPLAN_DIR).txt

top-floorplan: $(TOP_FLOORPLAN_DIR)/floorplan.mk

floorplan-top: $(RESULTS)/1_2_yosys.v $(TOP_FLOORPLAN_DIR)/floorplan.mk
	$(FLOW) do-1_synth do-floorplan

# ----------------------------------------------------------------------------
# Scripted repair of the routed top
# ----------------------------------------------------------------------------

# The clock trim on extracted wires, then repairs under each mode's own
# constraints: shift hold first, so that the functional repair sees its
# buffers, a second functional pass for what the first left, then passes with
# one corner loaded (STEP@CORNER), where the ports are timed against each
# corner's own reference register as sign-off times them, faster cells on
# the input paths that the repair left short of the setup margin, delay
# cells on the ring inputs for shift hold, and fill. Step N saves
# results/5_4_eco_N_MODE.odb and its parasitics, and the next one starts
# from them.
ECO_STEPS ?= trim shift:hold func:both mbist:both func:both \
             func:setup@slow func:hold@fast func:setup@slow shift:hold@fast \
             func:inputs@slow shift:ring@fast fill
top-eco:
	from=6_final; index=0; for step in $(ECO_STEPS); do \
	  index=$$((index + 1)); to=5_4_eco_$${index}_$${step%%:*}; corner=$${step#*@}; \
	  $(FLOW) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=$$to \
	    ECO_STEP=$${step%@*} ECO_FROM=$$from ECO_TO=$$to \
	    $$([ "$$corner" != "$$step" ] && echo CORNERS=$$corner) > /dev/null || exit 1; \
	  grep -A5 -E '^(Before|After|Clock trim)' $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/$$to.log \
	    | grep -E '^(Before|After|Clock|worst|tns)'; \
	  from=$$to; \
	done
	$(FLOW) do-6_report do-gds
	$(HAND_OFF)

# Last rounds on sign-off's own extraction of the handed-off layout. The
# flow's extraction put the port reference register 22 ps earlier at SS than
# sign-off's, so 20 input paths that kept 15 ps here missed there (run t14).
# A round reroutes the nets that it touched, which sign-off sees only in the
# next round (run t15).
# Each round first balances the clock at both corners on flat arrivals of
# both levels (clock_arrivals.tcl, sign-off's extraction of each level),
# which needs the partition's extraction, and then mends the ring inputs'
# hold, which the ring tree's new delay cells take (run t28). A third round
# corrects the delay of cells that a chain did not hold before (run t31).
ECO_SIGNOFF_OUT    = $(PROJECT_ROOT)/build/signoff/stash_bridge.eco
ECO_SIGNOFF_STEPS ?= clock func:ring@fast func:inputs@slow fill
ECO_SIGNOFF_ROUNDS ?= 3
ARRIVALS_TCL       = $(PROJECT_ROOT)/flow/scripts/clock_arrivals.tcl
top-eco-signoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-partition
	for round in $$(seq $(ECO_SIGNOFF_ROUNDS)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-signoff-round ECO_ROUND=$$round || exit 1; \
	done

# Mean register arrivals by partition copy and top register group, flat, at SS and FF;
# ARRIVALS_EXTRACT=0 reads an extraction of the same layout made before
ARRIVALS_DIR     ?= $(FLAT_DIR)/arrivals
ARRIVALS_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
ARRIVALS_EXTRACT ?= 1
ARRIVALS_CORNERS ?= SS FF
clock-arrivals:
	if [ $(ARRIVALS_EXTRACT) = 1 ]; then \
	  cd $(PROJECT_ROOT) && signoff run signoff/stash_bridge.toml -j $(NUM_CORES) --only parasitics \
	    --out $(ARRIVALS_SIGNOFF) > /dev/null; \
	fi
	mkdir -p $(ARRIVALS_DIR)
	pids=""; for corner in $(ARRIVALS_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_LIBS="$(call flat_libs,$${corner})" FLAT_TOP_NETLIST=$(OUT)/final.v \
	  FLAT_TOP_SPEF=$(ARRIVALS_SIGNOFF)/parasitics/$$corner.spef FLAT_PARTITION_NETLIST=$(PARTITION_OUT)/final.v \
	  FLAT_PARTITION_SPEF=$(FLAT_SIGNOFF)/stash_partition.flat/parasitics/$$corner.spef \
	  FLAT_SDC_DIR=$(PROJECT_ROOT)/constraints ARRIVALS_OUT=$(ARRIVALS_DIR)/arrivals_$$corner.txt \
	    $(OPENROAD_EXE) -threads 3 -exit $(ARRIVALS_TCL) > $(ARRIVALS_DIR)/arrivals_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed -eq 0
	sed -n '/^Register clock arrivals/,/^ARRIVALS DONE/p' $(foreach corner,$(ARRIVALS_CORNERS),$(ARRIVALS_DIR)/arrivals_$(corner).log)

eco-signoff-round:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-arrivals \
	  ARRIVALS_DIR=$(FLAT_DIR)/arrivals_round$(ECO_ROUND) ARRIVALS_SIGNOFF=$(ECO_SIGNOFF_OUT)
	from=6_final; index=0; for step in $(ECO_SIGNOFF_STEPS); do \
	  index=$$((index + 1)); to=5_5_eco_$(ECO_ROUND)_$${index}_$${step%%:*}; corner=$${step#*@}; \
	  $(FLOW) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=$$to ECO_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	    ECO_ARRIVALS_DIR=$(FLAT_DIR)/arrivals_round$(ECO_ROUND) \
	    ECO_STEP=$${step%@*} ECO_FROM=$$from ECO_TO=$$to \
	    $$([ "$$corner" != "$$step" ] && echo CORNERS=$$corner) > /dev/null || exit 1; \
	  grep -E '^(Before|After|Inputs: [0-9]|Clock balance|worst slack|tns max)' $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/$$to.log; \
	  from=$$to; \
	done
	$(FLOW) do-6_report do-gds
	$(HAND_OFF)

# ----------------------------------------------------------------------------
# Repair against flat timing
# ----------------------------------------------------------------------------

# The ports timed flat, with both levels' netlists and the sign-off command's
# extraction of both, in every mode at SS and FF; then one round of ECO steps
# on those figures (top_eco.tcl, step flat), and the same measurement after it
FLAT_DIR       = $(LEVEL_BUILD)/flat
FLAT_SIGNOFF   = $(PROJECT_ROOT)/build/signoff
FLAT_STEPS    ?= func:flat shift:flat fill
FLAT_PORT_TCL  = $(PROJECT_ROOT)/flow/scripts/top_port_slack.tcl
FLAT_NLDM      = $(PLATFORM_DIR)/lib/NLDM
flat_libs      = $(foreach vt,RVT LVT SLVT, \
                   $(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(FLAT_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                 $(PROJECT_ROOT)/build/kit/fakeregfile_64x64.lib $(PROJECT_ROOT)/build/kit/fakeregfile_32x46.lib

.PHONY: top-flat flat-partition flat-eco top-vt flat-ports port-session model-error-test
# FLAT_AFTER=0 leaves out the measurement after the repair, which changes no
# layout; CI does so, since its sign-off stages read the routed top again
FLAT_AFTER ?= 1
top-flat:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-partition
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-ports FLAT_ROUND=before
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-vt
ifeq ($(FLAT_AFTER),1)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-ports FLAT_ROUND=after
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-arrivals \
	  ARRIVALS_DIR=$(FLAT_DIR)/after/arrivals ARRIVALS_SIGNOFF=$(FLAT_SIGNOFF)/stash_bridge.flat ARRIVALS_EXTRACT=0 \
	  ARRIVALS_CORNERS="SS TT FF"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-error-test
endif

# The partition's views were written from this extraction, so it is redone
# only for a newer partition layout
flat-partition: $(FLAT_SIGNOFF)/stash_partition.flat/parasitics/FF.spef
$(FLAT_SIGNOFF)/stash_partition.flat/parasitics/FF.spef: $(PARTITION_OUT)/final.def
	cd $(PROJECT_ROOT) && signoff run signoff/stash_partition.toml -j $(NUM_CORES) --only parasitics \
	  --out $(FLAT_SIGNOFF)/stash_partition.flat > /dev/null

# From the last sign-off round's step before its fill, so that the step can run again
flat-eco:
	last=$$(echo $(ECO_SIGNOFF_STEPS) | awk '{print NF - 1 "_" $$(NF - 1)}' | cut -d: -f1); \
	from=5_5_eco_$(ECO_SIGNOFF_ROUNDS)_$$last; test -f $(RESULTS)/$$from.odb || { echo "flat-eco: no $$from.odb"; exit 1; }; \
	index=0; for step in $(FLAT_STEPS); do \
	  index=$$((index + 1)); to=5_6_flat_$${index}_$${step%%:*}; \
	  $(FLOW) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=$$to ECO_SPEF_DIR=$(FLAT_SIGNOFF)/stash_bridge.flat/parasitics \
	    ECO_FLAT_DIR=$(FLAT_DIR)/before ECO_STEP=$$step ECO_FROM=$$from ECO_TO=$$to > /dev/null || exit 1; \
	  grep -E '^(Before|After|Flat: [0-9]|worst slack|tns max)' $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/$$to.log; \
	  from=$$to; \
	done
	$(FLOW) do-6_report do-gds
	$(HAND_OFF)

# ----------------------------------------------------------------------------
# Threshold voltage recovery
# ----------------------------------------------------------------------------

# Sign-off's extraction of the repaired top; the swaps chosen flat in the
# functional mode and checked in the BIST mode (top_vt.tcl); then made on
# the routed top from the flat stage's step before its fill, and checked
# on the views and sign-off's extraction at SS in both modes and at FF in
# the functional and shift modes (top_eco.tcl, step vt). A swap keeps every wire, so the extraction stays valid. Run before
# the repair against flat timing, the stage found the slice outputs past
# their budgets and their hold buffers not yet taken off, and swapped a
# third fewer cells (run t37).
VT_DIR     = $(FLAT_DIR)/vt
VT_SIGNOFF = $(FLAT_SIGNOFF)/stash_bridge.vt
VT_STEPS  ?= func:vt@slow mbist:vt@slow func:vt@fast shift:vt@fast fill
top-vt:
	cd $(PROJECT_ROOT) && signoff run signoff/stash_bridge.toml -j $(NUM_CORES) --only parasitics \
	  --out $(VT_SIGNOFF) > /dev/null
	mkdir -p $(VT_DIR)
	input=; for mode in func mbist; do \
	  VT_MODE=$$mode VT_LIBS="$(call flat_libs,SS)" VT_TOP_NETLIST=$(OUT)/final.v \
	  VT_PARTITION_NETLIST=$(PARTITION_OUT)/final.v VT_TOP_SPEF=$(VT_SIGNOFF)/parasitics/SS.spef \
	  VT_PARTITION_SPEF=$(FLAT_SIGNOFF)/stash_partition.flat/parasitics/SS.spef \
	  VT_SDC_DIR=$(PROJECT_ROOT)/constraints VT_OUT=$(VT_DIR)/swaps_$$mode.txt env $$input \
	    $(OPENROAD_EXE) -threads 4 -exit $(PROJECT_ROOT)/flow/scripts/top_vt.tcl > $(VT_DIR)/vt_$$mode.log 2>&1 || \
	    { tail -20 $(VT_DIR)/vt_$$mode.log; exit 1; }; \
	  grep '^VT' $(VT_DIR)/vt_$$mode.log; \
	  input=VT_SWAPS_IN=$(VT_DIR)/swaps_$$mode.txt; \
	done
	last=$$(echo $(FLAT_STEPS) | awk '{print NF - 1 "_" $$(NF - 1)}' | cut -d: -f1); \
	from=5_6_flat_$$last; test -f $(RESULTS)/$$from.odb || { echo "top-vt: no $$from.odb"; exit 1; }; \
	index=0; for step in $(VT_STEPS); do \
	  index=$$((index + 1)); to=5_7_vt_$${index}_$${step%%:*}; corner=$${step#*@}; \
	  $(FLOW) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=$$to ECO_SPEF_DIR=$(VT_SIGNOFF)/parasitics \
	    ECO_VT_SWAPS=$(VT_DIR)/swaps_mbist.txt ECO_VT_FIRST=$$([ $$index = 1 ] && echo 1 || echo 0) \
	    ECO_STEP=$${step%@*} ECO_FROM=$$from ECO_TO=$$to \
	    $$([ "$$corner" != "$$step" ] && echo CORNERS=$$corner) > /dev/null || exit 1; \
	  grep -E '^(Before|After|VT: |worst slack|tns max)' $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/$$to.log; \
	  from=$$to; \
	done
	$(FLOW) do-6_report do-gds
	$(HAND_OFF)

# One session a reading, mode and corner, all at once on one thread each,
# then the model error of the views against flat timing
# 1 reading, 2 mode, 3 corner, 4 folder, 5 partition view
define port_session
PORT_READING=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) \
PORT_LIBS="$(call flat_libs,$(3)) $(if $(filter views,$(1)),$(5))" \
PORT_TOP_NETLIST=$(OUT)/final.v PORT_TOP_SPEF=$(FLAT_SIGNOFF)/stash_bridge.flat/parasitics/$(3).spef \
PORT_PARTITION_NETLIST=$(PARTITION_OUT)/final.v \
PORT_PARTITION_SPEF=$(FLAT_SIGNOFF)/stash_partition.flat/parasitics/$(3).spef \
PORT_SDC_DIR=$(PROJECT_ROOT)/constraints PORT_OUT=$(4)/$(1)_$(2)_$(3).txt \
  $(OPENROAD_EXE) -threads 1 -exit $(FLAT_PORT_TCL) > $(4)/$(1)_$(2)_$(3).log 2>&1
endef

FLAT_SESSIONS = $(foreach reading,flat views,$(foreach mode,func shift mbist,$(foreach corner,SS FF,$(reading):$(mode):$(corner))))

flat-ports:
	cd $(PROJECT_ROOT) && signoff run signoff/stash_bridge.toml -j $(NUM_CORES) --only parasitics \
	  --out $(FLAT_SIGNOFF)/stash_bridge.flat > /dev/null
	mkdir -p $(FLAT_DIR)/$(FLAT_ROUND)
	jobs=""; for session in $(FLAT_SESSIONS); do \
	  set -- $$(echo $$session | tr : ' '); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-session \
	    PORT_SESSION="$$1 $$2 $$3 $(FLAT_DIR)/$(FLAT_ROUND)" & \
	  jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	grep -h '^Port slack' $(FLAT_DIR)/$(FLAT_ROUND)/*.log; test $$failed -eq 0
	awk 'FNR > 1 && $$2 != "none" && $$2 < 0 {setup++} FNR > 1 && $$3 != "none" && $$3 < 0 {hold++} \
	  END {printf "Flat ports $(FLAT_ROUND): %d setup and %d hold misses over six sessions\n", setup, hold}' \
	  $(FLAT_DIR)/$(FLAT_ROUND)/flat_*.txt
	python3 $(PROJECT_ROOT)/flow/scripts/model_error.py $(FLAT_DIR)/$(FLAT_ROUND) | tee $(FLAT_DIR)/$(FLAT_ROUND)/model_error.txt

PORT_SESSION ?=
port-session:
	$(call port_session,$(word 1,$(PORT_SESSION)),$(word 2,$(PORT_SESSION)),$(word 3,$(PORT_SESSION)),$(word 4,$(PORT_SESSION)),$(PARTITION_OUT)/stash_partition_$(word 3,$(PORT_SESSION)).lib)

# The model error must show a partition view made later by a known delay:
# the slice outputs' setup error at SS then falls by that delay, with the
# constraints' late derate of 5% on it
SHIFT_PS ?= 10
model-error-test:
	mkdir -p $(FLAT_DIR)/shifted
	python3 $(PROJECT_ROOT)/flow/scripts/shift_view.py $(PARTITION_OUT)/stash_partition_SS.lib \
	  $(FLAT_DIR)/shifted/stash_partition_SS.lib $(SHIFT_PS)
	cp $(FLAT_DIR)/after/flat_func_SS.txt $(FLAT_DIR)/shifted/
	$(call port_session,views,func,SS,$(FLAT_DIR)/shifted,$(FLAT_DIR)/shifted/stash_partition_SS.lib)
	python3 $(PROJECT_ROOT)/flow/scripts/model_error.py $(FLAT_DIR)/shifted --readings func:SS \
	  | tee $(FLAT_DIR)/shifted/model_error.txt
	@normal=$$(awk '$$2 == "setup" && $$3 == "slice" {print $$8}' $(FLAT_DIR)/after/model_error.txt); \
	shifted=$$(awk '$$2 == "setup" && $$3 == "slice" {print $$8}' $(FLAT_DIR)/shifted/model_error.txt); \
	echo "Model error of the slice outputs: $$normal ps, with the view $(SHIFT_PS) ps later $$shifted ps"; \
	test -n "$$normal" && test -n "$$shifted" && \
	  awk -v a="$$normal" -v b="$$shifted" -v d=$(SHIFT_PS) 'BEGIN {exit !((a - b - 1.05 * d) ^ 2 < 0.25)}'

# ----------------------------------------------------------------------------
# Clock insertion and skew of a saved stage
# ----------------------------------------------------------------------------

# make -f flow/stash_bridge/top.mk clock-report CLOCK_STAGE=6_final
CLOCK_STAGE ?= 6_final
clock-report:
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_clock_check.tcl \
	  RUN_LOG_NAME_STEM=7_clock_$(CLOCK_STAGE) CLOCK_STAGE=$(CLOCK_STAGE) > /dev/null
	cat $(LEVEL_BUILD)/reports/asap7/$(LEVEL)/base/clock_$(CLOCK_STAGE).rpt

# ----------------------------------------------------------------------------
# Setup and hold of each mode on the routed top
# ----------------------------------------------------------------------------

# Each mode under its own constraints, as sign-off reads them
TOP_MODES ?= func mbist shift
timing-routed:
	for mode in $(TOP_MODES); do \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=7_timing_$$mode \
	    MODE=$$mode MODE_SDC=$(PROJECT_ROOT)/constraints/$(LEVEL)_$$mode.sdc > /dev/null || exit 1; \
	  grep -E '^(MODE|tns)' $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/7_timing_$$mode.log; \
	done

# ----------------------------------------------------------------------------
# Abstract and timing views of the routed top
# ----------------------------------------------------------------------------

# From the hand-off copies in VIEW_SOURCE, each corner in a session of its
# own, into VIEW_OUT with the sessions' logs
VIEW_SOURCE ?= $(OUT)
VIEW_OUT    ?= $(LEVEL_BUILD)/views
top-views:
	mkdir -p $(VIEW_OUT)/logs
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    LOG_DIR=$(VIEW_OUT)/logs CORNERS=$$corner VIEW_OUT=$(VIEW_OUT) \
	    VIEW_DEF=$(VIEW_SOURCE)/final.def VIEW_SPEF=$(VIEW_SOURCE)/$(LEVEL).spef \
	    VIEW_SDC=$(PROJECT_ROOT)/constraints/$(LEVEL)_func.sdc > /dev/null || exit 1; \
	done

# ----------------------------------------------------------------------------
# Bump feed points from the placed grid
# ----------------------------------------------------------------------------

bumps:
	DB=$(RESULTS)/3_place.odb BUMPS=$(PROJECT_ROOT)/signoff/stash_bridge.bumps.toml \
	  $(OPENROAD_EXE) -exit $(PROJECT_ROOT)/flow/scripts/top_bumps.tcl

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Drawn at a quarter micron a pixel, where standard cells still show, then halved
image-routed:
	DEF=$(OUT)/final.def IMAGE=$(LEVEL_BUILD)/routed_full.png \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -exit $(PROJECT_ROOT)/flow/scripts/top_image.tcl
	convert $(LEVEL_BUILD)/routed_full.png -resize 50% -colors 64 $(PROJECT_ROOT)/doc/images/$(LEVEL)_routed.png

image-top:
	DEF=$(OUT)/placed.def IMAGE=$(LEVEL_BUILD)/placed_full.png \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -exit $(PROJECT_ROOT)/flow/scripts/top_image.tcl
	convert $(LEVEL_BUILD)/placed_full.png -resize 50% -colors 64 $(PROJECT_ROOT)/doc/images/$(LEVEL)_placed.png

# ----------------------------------------------------------------------------
# Boundary delay terms and clock arrivals
# ----------------------------------------------------------------------------

# The worst boundary path of each port group split into its delay terms
# (flat_breakdown.tcl), func mode at SS and FF, from the partition's reference
# register of a whole partition sign-off run
BREAKDOWN_DIR       ?= $(FLAT_DIR)/breakdown
BREAKDOWN_PARTITION ?= $(FLAT_SIGNOFF)/stash_partition.full
BREAKDOWN_TOP       ?= $(FLAT_SIGNOFF)/stash_bridge.flat
.PHONY: flat-breakdown
flat-breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	pids=""; for corner in SS FF; do \
	  reference=$$(grep -o -m1 'reference_pin \[get_pins {[^}]*}' \
	    $(BREAKDOWN_PARTITION)/timing/func/$$corner/effective.sdc | sed 's/.*{//; s/}$$//'); \
	  test -n "$$reference" || { echo "flat-breakdown: no reference register at $$corner"; exit 1; }; \
	  FLAT_PARTITION_REFERENCE="$$reference" FLAT_MODE=func FLAT_CORNER=$$corner FLAT_LIBS="$(call flat_libs,$${corner})" \
	  FLAT_TOP_NETLIST=$(OUT)/final.v FLAT_TOP_SPEF=$(BREAKDOWN_TOP)/parasitics/$$corner.spef \
	  FLAT_PARTITION_NETLIST=$(PARTITION_OUT)/final.v \
	  FLAT_PARTITION_SPEF=$(BREAKDOWN_PARTITION)/parasitics/$$corner.spef FLAT_SDC_DIR=$(PROJECT_ROOT)/constraints \
	    $(OPENROAD_EXE) -threads 3 -exit $(PROJECT_ROOT)/flow/scripts/flat_breakdown.tcl \
	    > $(BREAKDOWN_DIR)/breakdown_func_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed -eq 0
	for corner in SS FF; do \
	  grep -q '^BREAKDOWN DONE' $(BREAKDOWN_DIR)/breakdown_func_$$corner.log || { echo "flat-breakdown: no result at $$corner"; exit 1; }; \
	  sed -n '/^Breakdown/,/^BREAKDOWN DONE/p' $(BREAKDOWN_DIR)/breakdown_func_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Partition clock tree by level
# ----------------------------------------------------------------------------

# Levels, cells, wire and register file branches of the partition's tree
# below its clk pin, on the sign-off command's extraction at SS and FF
BREAKDOWN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
.PHONY: partition-clock-breakdown
partition-clock-breakdown: flat-partition
	for corner in SS FF; do \
	  CLOCK_CORNER=$$corner CLOCK_ROOT=clk CLOCK_DESIGN=stash_partition CLOCK_LIBS="$(call flat_libs,$${corner})" \
	  CLOCK_LEFS="$(BREAKDOWN_LEFS)" CLOCK_NETLISTS=$(PARTITION_OUT)/final.v CLOCK_DEF=$(PARTITION_OUT)/final.def \
	  CLOCK_SPEF=$(FLAT_SIGNOFF)/stash_partition.flat/parasitics/$$corner.spef \
	    $(VIEWER_EXE) -no_splash -threads 3 -exit $(PROJECT_ROOT)/flow/scripts/clock_tree_breakdown.tcl \
	    > $(PROJECT_ROOT)/build/stash_partition/clock_breakdown_$$corner.txt 2>&1 || exit 1; \
	done
	grep -h -A4 '^Insertion from the root' $(PROJECT_ROOT)/build/stash_partition/clock_breakdown_*.txt
