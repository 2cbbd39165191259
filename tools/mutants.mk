# ============================================================================
# mutants.mk
# Equivalence proofs of surviving mutants
# ============================================================================

MUTANT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
MUTANT_ROOT     := $(abspath $(dir $(MUTANT_MAKEFILE))/..)
# The checker refuses paths through a symbolic link, and build/ is one
MUTANT_BUILD    ?= $(shell realpath -m $(MUTANT_ROOT)/build)/mutants

FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_EXE      ?= gatesyn
EQUIV_EXE      ?= eqcheck
PYTHON         ?= python3
MUTANT_THREADS ?= 4
MUTANT_BUDGET  ?= 300
MUTANT_TIMEOUT ?= 360
MUTANT_HELPER   = $(MUTANT_ROOT)/tools/mutant_proof.py
MUTANT_SCRIPTS  = $(MUTANT_ROOT)/tools/mutants

# Standard cells of one flavour are enough for a proof of function
KIT_NLDM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS = $(KIT_NLDM)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(KIT_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Survivors of the mutants check that are proved equal to the RTL, and
# neighbours that change an output, which each proof setting must refute
MUTANTS_EQUIVALENT = head_fetch_offset reset_stretch tracker_credit
MUTANTS_REFUTED    = head_fetch_far reset_stretch_short tracker_credit_quiet

head_fetch_offset.source = rtl/sp_head.sv
head_fetch_offset.files  = rtl/sb_pkg.sv rtl/sp_head.sv tools/mutants/head_read_view.sv
head_fetch_offset.top    = head_read_view
head_fetch_offset.expect = equivalent

head_fetch_far.source = $(head_fetch_offset.source)
head_fetch_far.files  = $(head_fetch_offset.files)
head_fetch_far.top    = $(head_fetch_offset.top)
head_fetch_far.expect = refuted

tracker_credit.source = rtl/sp_tracker.sv
tracker_credit.files  = rtl/sb_pkg.sv rtl/sp_tracker.sv
tracker_credit.top    = sp_tracker
tracker_credit.expect = equivalent

tracker_credit_quiet.source = $(tracker_credit.source)
tracker_credit_quiet.files  = $(tracker_credit.files)
tracker_credit_quiet.top    = $(tracker_credit.top)
tracker_credit_quiet.expect = refuted

# The partition modules start from two ticks of their synchronous reset
$(foreach name,head_fetch_offset head_fetch_far tracker_credit tracker_credit_quiet, \
  $(eval $(name).clocks = clk) $(eval $(name).resets = rst=1) $(eval $(name).reset_cycles = 2))

# The stretch is loaded two edges after rst_n falls, so four edges of reset
# reach it. With two clocks the pulse guard reports races, so it is off.
reset_stretch.source       = rtl/sb_reset.sv
reset_stretch.files        = rtl/sb_pkg.sv rtl/sb_sync.sv rtl/sb_reset.sv
reset_stretch.top          = sb_reset
reset_stretch.expect       = equivalent
reset_stretch.clocks       = clk_main clk_ring
reset_stretch.resets       = rst_n=0 ring_rst_n=0
reset_stretch.reset_cycles = 4
reset_stretch.options      = control_rule=off

reset_stretch_short.source       = $(reset_stretch.source)
reset_stretch_short.files        = $(reset_stretch.files)
reset_stretch_short.top          = $(reset_stretch.top)
reset_stretch_short.expect       = refuted
reset_stretch_short.clocks       = $(reset_stretch.clocks)
reset_stretch_short.resets       = $(reset_stretch.resets)
reset_stretch_short.reset_cycles = $(reset_stretch.reset_cycles)
reset_stretch_short.options      = $(reset_stretch.options)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: mutant-proofs $(addprefix mutant-,$(MUTANTS_EQUIVALENT) $(MUTANTS_REFUTED))
.NOTPARALLEL:

# Every proof runs before the verdict
mutant-proofs:
	@failed=0; \
	for name in $(MUTANTS_EQUIVALENT) $(MUTANTS_REFUTED); do \
	  $(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) mutant-$$name || failed=$$((failed + 1)); \
	done; \
	total=$(words $(MUTANTS_EQUIVALENT) $(MUTANTS_REFUTED)); \
	if [ $$failed -eq 0 ]; then echo "mutant proofs: PASS, $$total of $$total as expected"; \
	else echo "mutant proofs: FAIL, $$failed of $$total not as expected"; exit 1; fi

# The mutation is applied to a copy, which must differ from the source in
# exactly one line. The reference is the unchanged RTL, the candidate the
# mutated copy after synthesis.
$(addprefix mutant-,$(MUTANTS_EQUIVALENT) $(MUTANTS_REFUTED)): mutant-%:
	@dir=$(MUTANT_BUILD)/$*; \
	rm -rf $$dir && mkdir -p $$dir/in $$dir/source; \
	for file in $($*.files); do \
	  test -f $(MUTANT_ROOT)/$$file || { echo "mutant $*: FAIL, no $$file"; exit 1; }; \
	  echo $(MUTANT_ROOT)/$$file >> $$dir/reference.f; \
	  if [ $$file = $($*.source) ]; then echo $$dir/source/$$(basename $$file) >> $$dir/mutant.f; \
	  else echo $(MUTANT_ROOT)/$$file >> $$dir/mutant.f; fi; \
	done; \
	sed -f $(MUTANT_SCRIPTS)/$*.sed $(MUTANT_ROOT)/$($*.source) > $$dir/source/$(notdir $($*.source)) || exit 1; \
	changed=$$(diff $(MUTANT_ROOT)/$($*.source) $$dir/source/$(notdir $($*.source)) | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "mutant $*: FAIL, the mutation changed $$changed lines of $($*.source)"; exit 1; }; \
	cd $$dir && diff -u --label a/$($*.source) --label b/$($*.source) \
	  $(MUTANT_ROOT)/$($*.source) source/$(notdir $($*.source)) > mutation.diff; \
	$(SYNTH_EXE) ref --top $($*.top) $(addprefix --lib ,$(MUTANT_LIBS)) --findings in/ref.findings \
	  -o in/ref.v -f reference.f > ref.log 2>&1 || { tail -5 ref.log; echo "mutant $*: FAIL, no reference"; exit 1; }; \
	$(SYNTH_EXE) --top $($*.top) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) --same-polarity \
	  -o in/net.v -f mutant.f > synth.log 2>&1 || { tail -5 synth.log; echo "mutant $*: FAIL, no netlist"; exit 1; }; \
	$(PYTHON) $(MUTANT_HELPER) job --top $($*.top) --reference in/ref.v --netlist in/net.v \
	  $(addprefix --lib ,$(MUTANT_LIBS)) $(addprefix --clock ,$($*.clocks)) $(addprefix --reset ,$($*.resets)) \
	  --reset-cycles $($*.reset_cycles) $(addprefix --option ,$($*.options)) \
	  --threads $(MUTANT_THREADS) --budget $(MUTANT_BUDGET) job.yaml || { echo "mutant $*: FAIL, no job"; exit 1; }; \
	timeout $(MUTANT_TIMEOUT) $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	$(PYTHON) $(MUTANT_HELPER) verdict --name $* --expect $($*.expect) --report report.json \
	  --log $$dir/eqcheck.out --exit-code $$status --wall $(MUTANT_TIMEOUT)

# ----------------------------------------------------------------------------
# Mutants of the clock gate enables
# ----------------------------------------------------------------------------

# Each mutant of the enables that decide when a gated bank loads is applied
# to a copy of the RTL and must be caught by a bench run, started from random
# register values as the sign-off bench starts. A mutant listed as surviving
# must pass every run, so that a change of either kind shows. A mutant whose
# edit matches no line of the RTL fails.
SIM_EXE          ?= poppy
ENABLE_CAUGHT     = tracker_write_never tracker_write_any_entry tracker_match_stored tracker_match_swapped \
                    capture_line_read capture_bist_read slice_data_capture
ENABLE_SURVIVING  = slice_data_bist
ENABLE_RUNS       = workload same_line tracker_fill mbist latency
ENABLE_BUILD      = $(MUTANT_BUILD)/enable
ENABLE_FILES      = $(MUTANT_ROOT)/tb/models/asap7_cells.v $(MUTANT_ROOT)/tb/models/fakeregfile_64x64.v \
                    $(MUTANT_ROOT)/tb/models/fakeregfile_32x46.v $(MUTANT_ROOT)/tb/stash_bench_pkg.sv \
                    $(MUTANT_ROOT)/tb/stash_bridge_tb.sv

.PHONY: enable-mutants
enable-mutants:
	@rm -rf $(ENABLE_BUILD); mkdir -p $(ENABLE_BUILD); failed=0; \
	for mutant in $(ENABLE_CAUGHT) $(ENABLE_SURVIVING); do \
	  dir=$(ENABLE_BUILD)/$$mutant; mkdir -p $$dir; cp -r $(MUTANT_ROOT)/rtl $$dir/rtl; changed=0; \
	  for file in $$dir/rtl/*.sv; do \
	    sed -f $(MUTANT_SCRIPTS)/enable_$$mutant.sed $$file > $$file.new; \
	    if ! cmp -s $$file $$file.new; then changed=$$((changed + 1)); mv $$file.new $$file; else rm $$file.new; fi; \
	  done; \
	  if [ $$changed -ne 1 ]; then echo "$$mutant: FAIL, the edit changes $$changed files"; failed=1; continue; fi; \
	  { echo $$dir/rtl/sb_pkg.sv; ls $$dir/rtl/*.sv | grep -v sb_pkg; printf '%s\n' $(ENABLE_FILES); } > $$dir/files.f; \
	  caught=; \
	  for run in $(ENABLE_RUNS); do \
	    timeout 300 $(SIM_EXE) sim -f $$dir/files.f --top stash_bridge_tb --seed 1 --threads 1 --two-state=random:3 \
	      +test=$$run +period_ns=0.6667 > $$dir/$$run.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$dir/$$run.log; then caught="$$caught $$run"; fi; \
	  done; \
	  expect=caught; case " $(ENABLE_SURVIVING) " in *" $$mutant "*) expect=survives;; esac; \
	  verdict=$$([ -n "$$caught" ] && echo caught || echo survives); \
	  printf '%-26s %-8s (expected %s)%s\n' $$mutant $$verdict $$expect "$${caught:+ by$$caught}"; \
	  if [ $$verdict != $$expect ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ENABLE MUTANTS FAIL"; exit 1; fi; echo "ENABLE MUTANTS PASS"
