SHELL = /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

SETUP_MULTIPLIERS ?= 1

# KIT
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

# Every SRAM master of the design, as the scripts outside the layout stages
# read it from the environment. Each view of the kit follows the names.
SRAM_MASTERS ?= $(SRAM)
export SRAM_MASTERS
SRAM_SLOW_LIBS = $(SRAM_MASTERS:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(SRAM_MASTERS:%=$(KIT)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS  = $(SRAM_MASTERS:%=$(KIT)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
SRAM_MODELS    = $(SRAM_MASTERS:%=$(KIT)/sg13g2_sram/verilog/%.v)

SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
FAST_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF = $(SRAM_MASTERS:%=$(KIT)/sg13g2_sram/lef/%.lef)
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SRAM_MODELS) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# CONSTRAINTS
SDC_FUNC = constraints/stroke_gen_func.sdc
SDC_SHIFT = constraints/stroke_gen_shift.sdc
SDC_HELPER_DIR = /opt/signoff

# DESIGN
DESIGN_JSON = design.json
design_view = $(shell tclsh scripts/design_json.tcl $(1) $(DESIGN_JSON))
design_view_of = $(shell tclsh scripts/design_json.tcl $(1) $(2))
RTL_FILES = $(call design_view,files) $(call design_view,include_files)

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/stroke_gen.v
RTL_LIST = $(SYNTH_DIR)/rtl.f

LAYOUT_DIR = build/layout
PLACED_DEF = $(LAYOUT_DIR)/3_place.def
FINAL_DEF = $(LAYOUT_DIR)/6_final.def
FINAL_GDS = $(LAYOUT_DIR)/6_final.gds

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/stroke_gen.toml
SIGNOFF_JOBS = -j 4

# CONTENT STAMPS
# $(call content_stamp,STAMP,FILES,TEXT) rewrites STAMP only when the sums
# of the files or the text change, so a stage that depends on STAMP is redone
# for new content and never for a new date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2) && echo '$(3)'; } > $$new; \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/layout.mk
-include checks/checks.mk
-include flow/views.mk
-include flow/eco.mk
-include flow/spares.mk
-include flow/blank.mk
-include flow/list1024.mk
-include flow/v2.mk
-include flow/v3.mk
-include flow/v4.mk
-include flow/v5.mk
include tests/v5/tests.mk
include tests/reg_reset/reg_reset.mk
include flow/blank_tracker.mk
include flow/latency.mk
include flow/setup_reset.mk

.PHONY: power-report all synth bench bench-sm2 model-test error-bound-cases equiv equiv-synth equiv-place equiv-case signoff signoff-base signoff-early known-paths ci ci-bench ci-early clean

all: synth

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@mkdir -p $(SYNTH_DIR)
	@tclsh scripts/design_json.tcl rtl_list $(DESIGN_JSON) > $(RTL_LIST)
	$(call content_stamp,$@,$(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) $(TOOL_FILES) $(SLOW_LIBS) $(TECH_LEF),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

# TESTBENCH
# Each run of design.json, with the first clock's period added last as the
# sign-off bench does. A run passes on exit 0 with BENCH PASS and no BENCH FAIL.
# The clock gate cell and the SRAM come from the kit's models, the SRAM in its
# functional form.
BENCH_DIR = build/sim
BENCH_EXTRA_FILES =
BENCH_EXTRA_TOPS =

bench:
	@mkdir -p $(BENCH_DIR)
	@{ echo +define+FUNCTIONAL; printf -- '-v %s\n' $(SIM_MODELS); \
	  tclsh scripts/design_json.tcl bench_list $(DESIGN_JSON); \
	  printf -- '%s\n' $(BENCH_EXTRA_FILES); } > $(BENCH_DIR)/bench.f
	@tclsh scripts/design_json.tcl bench_runs $(DESIGN_JSON) > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "bench: design.json names no run"; exit 1; }
	@failed=0; number=0; \
	while IFS= read -r run; do \
	  number=$$((number + 1)); log=$(BENCH_DIR)/run$$number.log; \
	  $(call sim_run,$(BENCH_DIR)/bench.f,$(call design_view,bench_top) $(BENCH_EXTRA_TOPS),$(call design_view,bench_timescale),1,$$run +period_ns=$(call design_view,period)) \
	    < /dev/null > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run  ($$log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# The same runs with two setup multipliers (interval 40), through a second
# top that sets the parameter, since the bench itself overrides none.
bench-sm2:
	$(MAKE) bench BENCH_DIR=build/sim_sm2 \
	  BENCH_EXTRA_FILES=tests/cases/setup_multipliers_2.sv \
	  BENCH_EXTRA_TOPS="--top setup_multipliers_2"

# EQUIVALENCE
EQ_DIR = build/eq

equiv: equiv-synth equiv-place

equiv-synth: $(EQ_DIR)/synth/passed
equiv-place: $(EQ_DIR)/place/passed

$(EQ_DIR)/synth/inputs.stamp: FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(TOOL_FILES),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

$(EQ_DIR)/synth/passed: $(SYNTH_NETLIST) $(EQ_DIR)/synth/inputs.stamp
	rm -f $@
	$(call equiv_run,$(SYNTH_NETLIST),$(EQ_DIR)/synth/run)
	touch $@

# The placed design is read back from its DEF, as the sign-off run reads it.
$(EQ_DIR)/place/netlist.v: $(PLACED_DEF)
	@mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF="$(SRAM_LEF)" DEF=$< NETLIST=$@ \
	  $(PNR) scripts/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 \
	  || { tail -n 20 $(@D)/def_to_verilog.log; exit 1; }

$(EQ_DIR)/place/inputs.stamp: FORCE
	$(call content_stamp,$@,$(EQ_DIR)/place/netlist.v $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(TOOL_FILES),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

$(EQ_DIR)/place/passed: $(EQ_DIR)/place/netlist.v $(SYNTH_NETLIST) $(EQ_DIR)/place/inputs.stamp
	rm -f $@
	$(call equiv_run,$(EQ_DIR)/place/netlist.v,$(EQ_DIR)/place/run)
	touch $@

# The synthesized netlist with one gate changed must be found to differ.
# Only a difference counts, never a pass, a refusal or no answer.
EQUIV_CASE = tests/cases/equiv/and_gate_to_or.sed

equiv-case: $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)/case
	sed -f $(EQUIV_CASE) $(SYNTH_NETLIST) > $(EQ_DIR)/case/netlist.v
	@test "$$(diff $(SYNTH_NETLIST) $(EQ_DIR)/case/netlist.v | grep -c '^>')" -eq 1 \
	  || { echo "equiv-case: $(EQUIV_CASE) must change exactly one line of the netlist"; exit 1; }
	@status=0; \
	$(call equiv_run,$(EQ_DIR)/case/netlist.v,$(EQ_DIR)/case/run) > $(EQ_DIR)/case/equiv.log 2>&1 || status=$$?; \
	cat $(EQ_DIR)/case/equiv.log; \
	if [ $$status -eq 1 ] && grep -qx 'equivalence: FAIL, the netlist differs from the RTL' $(EQ_DIR)/case/equiv.log; then \
	  echo "equiv-case: the changed netlist fails as it must"; \
	else \
	  echo "equiv-case: the changed netlist did not fail with a difference (exit $$status)"; exit 1; \
	fi

# SIGN-OFF
# The whole run judges the final layout, which the layout flow rebuilds first,
# and the project's own checks cover what the command does not measure.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_FLAGS =

# Releases 2.0, 3.0, 4.0 and 5.0 each have their own configuration; make
# -j3 signoff runs three of them side by side, each with its equivalence
# jobs (of the released netlists and of the mended layout) and the case
# that must fail, and each release run last, once its record is written.
# The 3.0 LEF is compared with 2.0's once every release has run. Every step
# runs whatever failed before it, and keeps its output and exit status in
# build/vN/signoff_steps/ (the LEF compare in build/signoff_steps/). The
# summary then judges each step: a failed step counts as OPEN only where a
# row of signoff/pending names it with its figure, and a row whose step passed
# or whose figure was not printed fails.
# The flows of 1.0 to 1.3 (signoff-base, signoff-eco, signoff-spares,
# signoff-blank and their equivalence jobs) and the 3.0 view compare
# against run 025 (v3-release-compare) stay in the tree outside this
# target: they judge layouts made before the register port's reset mend,
# and the README names the commit at which they run.
SIGNOFF_PARTS = signoff-v3-all signoff-v5-all signoff-v2-all signoff-v4-all
SIGNOFF_STEPS = build/signoff_steps
SIGNOFF_PENDING = signoff/pending

signoff: blank-source
	@rm -rf $(SIGNOFF_STEPS) $(foreach folder,$(V2_DIR) $(V3_DIR) $(V4_DIR) $(V5_DIR),$(folder)/signoff_steps)
	@$(MAKE) --no-print-directory --keep-going $(SIGNOFF_PARTS) || echo "signoff: a release failed a step; the summary below judges it"
	@$(call record_step,$(SIGNOFF_STEPS),lef_compare,$(MAKE) --no-print-directory v3-lef-compare v3-lef-compare-case) || true
	@python3 scripts/signoff_summary.py --pending $(SIGNOFF_PENDING) \
	  --release 2.0.1 stroke_gen_2_0 $(V2_DIR)/signoff_steps --release 3.0.2 stroke_gen_3_0 $(V3_DIR)/signoff_steps \
	  --release 4.0.1 stroke_gen_4_0 $(V4_DIR)/signoff_steps --release 5.0 stroke_gen_5_0 $(V5_DIR)/signoff_steps \
	  --block stroke_gen $(SIGNOFF_STEPS)

# $(call record_step,FOLDER,STEP,COMMAND) runs the command with its output
# shown and kept in FOLDER/STEP.log, writes its exit status to
# FOLDER/STEP.status, and fails as the command does.
record_step = { mkdir -p $(1); rm -f $(1)/$(2).status; \
	{ $(3); } 2>&1 | tee $(1)/$(2).log; step_status=$${PIPESTATUS[0]}; \
	echo $$step_status > $(1)/$(2).status; test $$step_status -eq 0; }

# $(call signoff_part,PREFIX,FOLDER) runs the steps of one release. Each
# release runs its targets through sub-makes, which share no state: its
# equivalence jobs follow its sign-off, so that two sub-makes never build
# its synthesis at once, and the 1.3 bench copies that all read are made
# first.
define signoff_part
	@status=0; \
	$(call record_step,$(2)/signoff_steps,signoff,$(MAKE) --no-print-directory $(1)-signoff) || status=1; \
	$(call record_step,$(2)/signoff_steps,equiv,$(MAKE) --no-print-directory $(1)-equiv) || status=1; \
	$(call record_step,$(2)/signoff_steps,equiv_mend,$(MAKE) --no-print-directory $(1)-equiv-mend-case) || status=1; \
	$(call record_step,$(2)/signoff_steps,equiv_case,$(MAKE) --no-print-directory $(1)-equiv-case) || status=1; \
	$(call record_step,$(2)/signoff_steps,release_run,$(MAKE) --no-print-directory $(1)-release-run) || status=1; \
	exit $$status
endef

.PHONY: $(SIGNOFF_PARTS)

signoff-v2-all: blank-source
	$(call signoff_part,v2,$(V2_DIR))

signoff-v3-all: blank-source
	$(call signoff_part,v3,$(V3_DIR))

signoff-v4-all: blank-source
	$(call signoff_part,v4,$(V4_DIR))

signoff-v5-all: blank-source
	$(call signoff_part,v5,$(V5_DIR))

# The summary on made-up step folders: a release with one pending miss must
# give OPEN, and a miss with no row, a row whose step passed, a changed
# figure, a step that did not run, a failed step with no row, a failure
# outside the recorded steps and a row for no release must each fail.
.PHONY: signoff-summary-cases

signoff-summary-cases:
	tests/cases/summary/cases.sh build/summary_cases

signoff-base: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) views check-power-sources
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory known-paths || status=1; \
	exit $$status

# Setup paths of the chord switch and the SRAM reads at the slow corner, on
# the parasitics of the last whole sign-off run, for the run record.
# Sign-off reads the flow platform's copy of the cell Liberty, whose delays
# differ from the kit's (0.16 ns of slack on the setup multiplier), so the
# report reads that copy too.
FLOW_HOME ?= /opt/orfs/flow
KNOWN_PATHS ?= $(LAYOUT_DIR)/known_paths.rpt
KNOWN_PATHS_DEF ?= $(FINAL_DEF)
KNOWN_PATHS_SPEF ?= build/signoff_full/parasitics/slow_1p08V_125C.spef
KNOWN_PATHS_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)

known-paths: $(KNOWN_PATHS_DEF)
	PATHS_DEF=$(KNOWN_PATHS_DEF) PATHS_SPEF=$(KNOWN_PATHS_SPEF) \
	  PATHS_LIBS="$(KNOWN_PATHS_LIBS)" PATHS_SDC=$(SDC_FUNC) \
	  $(OPENROAD) -threads 4 -exit flow/report_paths.tcl > $(KNOWN_PATHS) 2>&1 \
	  || { tail -n 20 $(KNOWN_PATHS); exit 1; }
	@grep -E '^PATH|^worst slack' $(KNOWN_PATHS)

# Power by group, unit, register bank and clock branch of a layout that has
# had a whole sign-off run and the own idle-power check. The defaults are
# release 1.0's; a release gives its own folders.
POWER_REPORT_DEF     ?= $(FINAL_DEF)
POWER_REPORT_SIGNOFF ?= build/signoff_full
POWER_REPORT_CHECKS  ?= $(OWN_DIR)
POWER_REPORT         ?= $(LAYOUT_DIR)/power_report.txt
# The clk_core period that the shares of clocked cycles count in.
POWER_REPORT_PERIOD  ?= $(call design_view,period)

power-report:
	$(OPENROAD) -python -no_init -no_splash scripts/power_report.py --def $(POWER_REPORT_DEF) \
	  --signoff-power $(POWER_REPORT_SIGNOFF)/power/instances.tsv \
	  --activity $(POWER_REPORT_SIGNOFF)/activity/activity.tcl \
	  --full $(POWER_REPORT_CHECKS)/idle_power/instances_full_typ.json \
	  --idle $(POWER_REPORT_CHECKS)/idle_power/instances_idle_typ.json \
	  --period-ns $(POWER_REPORT_PERIOD) > $(POWER_REPORT).new \
	  || { rm -f $(POWER_REPORT).new; exit 1; }
	@mv $(POWER_REPORT).new $(POWER_REPORT)
	@grep -v '^\[INFO' $(POWER_REPORT)

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff_early

# CONTINUOUS INTEGRATION
# Every check runs even after another has failed, and make ends with an error
# if any did.
CI_CHECKS = model-test ci-bench eco-model-test eco-bench blank-model-test blank-bench equiv-place equiv-case ci-early check-floorplan check-floorplan-case own-checks-cases error-bound-cases \
	v2-ci-bench v2-equiv-place v2-equiv-case v2-early v2-check-floorplan \
	v3-ci-bench v3-multiplier-test v3-multiplier-test-case v3-equiv-place v3-equiv-case v3-early v3-check-floorplan \
	blank-edge-order blank-tracker-cases v2-bench-sm2 v3-bench-sm2 latency-test latency-test-case \
	v2-setup-reset-test v2-setup-reset-test-case v3-setup-reset-test v3-setup-reset-test-case \
	list1024-model-test list1024-cases v4-ci-bench v4-equiv-place v4-equiv-case v4-early v4-check-floorplan \
	v4-bench-sm2 latency-test-v4 v4-setup-reset-test v4-setup-reset-test-case \
	v5-ci-bench v5-equiv-place v5-early v5-check-floorplan v5-bench-sm2 v5-area-case \
	v5-tests v5-test-cases reg-reset-test reg-reset-test-case signoff-summary-cases

# Each check runs even when one before it fails; the last line counts them.
ci:
	@start=$$(date +%s); passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "ci: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$check FAILED"; \
	  fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Coverage joins the bench and mutants from RTL freeze on.
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/bench

# MODEL
MODEL_DIR = build/model
MODEL_ROOT = .
MODEL_EXTRA_FILES =
MODEL_EXTRA_TOPS =

model-test:
	@mkdir -p $(MODEL_DIR)
	@printf '%s\n' +incdir+$(MODEL_ROOT)/rtl $(MODEL_ROOT)/model/stroke_model.sv $(MODEL_ROOT)/model/model_selftest.sv \
	  $(MODEL_EXTRA_FILES) > $(MODEL_DIR)/selftest.f
	$(call sim_run,$(MODEL_DIR)/selftest.f,model_selftest $(MODEL_EXTRA_TOPS),1ns/1ps,1,) > $(MODEL_DIR)/selftest.log 2>&1 \
	  || { tail -n 20 $(MODEL_DIR)/selftest.log; exit 1; }
	@grep -E '^[0-9]+ passed, 0 failed$$' $(MODEL_DIR)/selftest.log

# The self-test and the bench must each fail on the error bound alone once a
# case narrows it below the error that they measure.
ERROR_CASE_DIR = build/ci/cases

error-bound-cases:
	@! $(MAKE) --no-print-directory model-test MODEL_DIR=$(ERROR_CASE_DIR)/model \
	  MODEL_EXTRA_FILES=tests/cases/error_bound_narrow_model.sv MODEL_EXTRA_TOPS="--top error_bound_narrow_model" > /dev/null 2>&1
	@grep -q '^FAIL .*within the error bound of 0.01 LSB' $(ERROR_CASE_DIR)/model/selftest.log
	@! grep -v 'within the error bound' $(ERROR_CASE_DIR)/model/selftest.log | grep -q '^FAIL'
	@echo "case error_bound_narrow_model fails as it must"
	@! $(MAKE) --no-print-directory bench BENCH_DIR=$(ERROR_CASE_DIR)/bench \
	  BENCH_EXTRA_FILES=tests/cases/error_bound_narrow.sv BENCH_EXTRA_TOPS="--top error_bound_narrow" > /dev/null 2>&1
	@grep -q 'over the error bound of 0.01 LSB' $(ERROR_CASE_DIR)/bench/run*.log
	@echo "case error_bound_narrow fails as it must"

ci-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/ci/early

clean:
	rm -rf $(SYNTH_DIR) $(BENCH_DIR) $(EQ_DIR) build/ci build/signoff_full build/signoff_early
