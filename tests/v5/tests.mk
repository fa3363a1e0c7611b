# RELEASE 5.0 DIRECTED TESTS
# Each test passes on exit 0. Each case target applies one fault to a copy
# of the design in the test's own folder and exits 0 only when the test
# fails on it for the reason that the fault gives.

# A case runs its test again through make with this file named, and the
# Makefile may include it as well, so the guard keeps a second reading from
# defining the rules twice.
ifndef V5_TESTS_MK
V5_TESTS_MK := $(lastword $(MAKEFILE_LIST))

include tests/stream/stream.mk

V5_TEST_DIR   = build/v5/tests
V5_DESIGN     = design_5_0.json

V5_MAKE = $(MAKE) --no-print-directory -f Makefile -f $(V5_TESTS_MK)

# $(call v5_changed,ORIGINAL,COPY,LINES) stops unless the copy differs from
# the original in at least LINES new lines.
define v5_changed
	@test "$$(diff $(1) $(2) | grep -c '^>')" -ge $(3) \
	  || { echo "v5: the case changed too little in $(2)"; exit 1; }
endef

# ARC OFFSETS UNIT TEST
# The one-angle unit of 5.0 (two instances, for the chord and the start
# angle) against the two-angle unit of 2.0, renamed and with its sine table
# read in, so that a table on the include path reaches the 5.0 unit alone.
V5_ARC_DIR     = $(V5_TEST_DIR)/arc_offsets/good
V5_ARC_TB      = tests/unit/arc_offsets_tb.sv
V5_ARC_SOURCE  = rtl5/arc_offsets.sv
V5_ARC_INCDIR  =
V5_ARC_CASE    = tests/v5/arc_table_entry.sed
V5_ARC_TABLE   = $(firstword $(wildcard rtl5/sine_table.svh) rtl2/sine_table.svh)
V5_ARC_CASE_DIR = $(V5_TEST_DIR)/arc_offsets/case

.PHONY: v5-arc-offsets-test v5-arc-offsets-test-case

v5-arc-offsets-test:
	@mkdir -p $(V5_ARC_DIR)
	@sed -e 's/^module arc_offsets (/module arc_offsets_2_0 (/' \
	  -e '/^ *`include "sine_table.svh"/{r rtl2/sine_table.svh' -e 'd;}' \
	  rtl2/arc_offsets.sv > $(V5_ARC_DIR)/arc_offsets_2_0.sv
	@grep -q '^module arc_offsets_2_0 (' $(V5_ARC_DIR)/arc_offsets_2_0.sv \
	  && ! grep -q '`include' $(V5_ARC_DIR)/arc_offsets_2_0.sv \
	  || { echo "v5: the 2.0 arc offsets were not renamed or their table not read in"; exit 1; }
	@{ $(if $(V5_ARC_INCDIR),echo +incdir+$(V5_ARC_INCDIR);) \
	  tclsh scripts/design_json.tcl rtl_list $(V5_DESIGN) | grep '^+incdir+'; \
	  printf '%s\n' $(V5_ARC_DIR)/arc_offsets_2_0.sv $(V5_ARC_SOURCE) $(V5_ARC_TB); } > $(V5_ARC_DIR)/sim.f
	@start=$$(date +%s); \
	$(call sim_run,$(V5_ARC_DIR)/sim.f,arc_offsets_tb,1ns/1ps,1,) > $(V5_ARC_DIR)/sim.log 2>&1; status=$$?; \
	grep -m 3 '^ARC OFFSETS FAIL: \(chord\|start\)' $(V5_ARC_DIR)/sim.log; \
	grep -E '^ARC OFFSETS (checked|PASS|FAIL: [0-9])' $(V5_ARC_DIR)/sim.log; \
	echo "v5-arc-offsets-test: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -qx 'ARC OFFSETS PASS' $(V5_ARC_DIR)/sim.log; then \
	  grep -q '^ARC OFFSETS checked' $(V5_ARC_DIR)/sim.log || tail -n 5 $(V5_ARC_DIR)/sim.log; \
	  echo "v5: the arc offsets unit test failed, see $(V5_ARC_DIR)/sim.log"; exit 1; \
	fi

v5-arc-offsets-test-case:
	@mkdir -p $(V5_ARC_CASE_DIR)/include
	sed -f $(V5_ARC_CASE) $(V5_ARC_TABLE) > $(V5_ARC_CASE_DIR)/include/sine_table.svh
	$(call v5_changed,$(V5_ARC_TABLE),$(V5_ARC_CASE_DIR)/include/sine_table.svh,1)
	@! $(V5_MAKE) v5-arc-offsets-test V5_ARC_DIR=$(V5_ARC_CASE_DIR) V5_ARC_INCDIR=$(V5_ARC_CASE_DIR)/include
	@grep -q '^ARC OFFSETS FAIL: [0-9]* results wrong' $(V5_ARC_CASE_DIR)/sim.log \
	  || { echo "v5: the unit test failed for another reason, see $(V5_ARC_CASE_DIR)/sim.log"; exit 1; }
	@echo "v5-arc-offsets-test-case: the unit test fails on one wrong table entry as it must"

# SETUP MULTIPLIER UNIT TEST
# The one-product multiplier of 5.0 against the two-slice multiplier of 2.0,
# renamed, bit for bit over the operand extremes, the slice boundaries and
# 20,000 random operand sets. The case divides the product by 2^39 in place
# of taking its upper bits.
V5_MULTIPLIER_DIR      = $(V5_TEST_DIR)/multiplier/good
V5_MULTIPLIER_TB       = tests/unit/setup_multiplier_5_0_tb.sv
V5_MULTIPLIER_SOURCE   = rtl5/setup_multiplier.sv
V5_MULTIPLIER_CASE     = tests/v5/multiplier_truncated_product.sed
V5_MULTIPLIER_CASE_DIR = $(V5_TEST_DIR)/multiplier/case

.PHONY: v5-multiplier-test v5-multiplier-test-case

v5-multiplier-test:
	@mkdir -p $(V5_MULTIPLIER_DIR)
	@sed 's/^module setup_multiplier (/module setup_multiplier_2_0 (/' rtl2/setup_multiplier.sv \
	  > $(V5_MULTIPLIER_DIR)/setup_multiplier_2_0.sv
	@grep -q '^module setup_multiplier_2_0 (' $(V5_MULTIPLIER_DIR)/setup_multiplier_2_0.sv \
	  || { echo "v5: the 2.0 multiplier was not renamed"; exit 1; }
	@printf '%s\n' $(V5_MULTIPLIER_DIR)/setup_multiplier_2_0.sv $(V5_MULTIPLIER_SOURCE) $(V5_MULTIPLIER_TB) \
	  > $(V5_MULTIPLIER_DIR)/sim.f
	@start=$$(date +%s); \
	$(call sim_run,$(V5_MULTIPLIER_DIR)/sim.f,setup_multiplier_5_0_tb,1ns/1ps,1,) > $(V5_MULTIPLIER_DIR)/sim.log 2>&1; status=$$?; \
	grep -m 3 '^MULTIPLIER 5.0 mismatch' $(V5_MULTIPLIER_DIR)/sim.log; \
	grep '^MULTIPLIER 5.0 checked' $(V5_MULTIPLIER_DIR)/sim.log; \
	echo "v5-multiplier-test: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -qx 'MULTIPLIER 5.0 PASS' $(V5_MULTIPLIER_DIR)/sim.log; then \
	  grep -q '^MULTIPLIER 5.0 checked' $(V5_MULTIPLIER_DIR)/sim.log || tail -n 5 $(V5_MULTIPLIER_DIR)/sim.log; \
	  echo "v5: the setup multiplier unit test failed, see $(V5_MULTIPLIER_DIR)/sim.log"; exit 1; \
	fi

v5-multiplier-test-case:
	@mkdir -p $(V5_MULTIPLIER_CASE_DIR)
	sed -f $(V5_MULTIPLIER_CASE) $(V5_MULTIPLIER_SOURCE) > $(V5_MULTIPLIER_CASE_DIR)/setup_multiplier.sv
	$(call v5_changed,$(V5_MULTIPLIER_SOURCE),$(V5_MULTIPLIER_CASE_DIR)/setup_multiplier.sv,1)
	@! $(V5_MAKE) v5-multiplier-test V5_MULTIPLIER_DIR=$(V5_MULTIPLIER_CASE_DIR) \
	  V5_MULTIPLIER_SOURCE=$(V5_MULTIPLIER_CASE_DIR)/setup_multiplier.sv
	@grep -q '^MULTIPLIER 5.0 checked [0-9]* results, [1-9][0-9]* wrong, 0 unknown' $(V5_MULTIPLIER_CASE_DIR)/sim.log \
	  || { echo "v5: the unit test failed for another reason, see $(V5_MULTIPLIER_CASE_DIR)/sim.log"; exit 1; }
	@echo "v5-multiplier-test-case: the unit test fails on the product rounded toward zero as it must"

# RUNS OF THE ARC TESTBENCH
# The testbench's package, monitor and model under a top of our own, with
# V5_TRANSFORM and V5_ARC_OFFSETS in place of the release's units.
V5_BENCH_TB          = tests/v5/arc_stream_tb.sv
V5_TRANSFORM_BASE    = rtl5/transform.sv
V5_TRANSFORM         = $(V5_TRANSFORM_BASE)
V5_ARC_OFFSETS_BASE  = rtl5/arc_offsets.sv
V5_ARC_OFFSETS       = $(V5_ARC_OFFSETS_BASE)

# The arc path of 2.0, which takes the start angle beside every chord
V5_2_0_TRANSFORM     = rtl2/transform.sv
V5_2_0_ARC_OFFSETS   = rtl2/arc_offsets.sv

# $(call v5_bench_files,FOLDER,TRANSFORM,ARC_OFFSETS), the last two
# V5_TRANSFORM and V5_ARC_OFFSETS when left empty
define v5_bench_files
	@mkdir -p $(1)
	@rm -f $(1)/failed
	@{ echo +define+FUNCTIONAL; printf -- '-v %s\n' $(SIM_MODELS); \
	  tclsh scripts/design_json.tcl bench_list $(V5_DESIGN) \
	    | sed -e 's#^$(V5_TRANSFORM_BASE)$$#$(or $(2),$(V5_TRANSFORM))#' \
	      -e 's#^$(V5_ARC_OFFSETS_BASE)$$#$(or $(3),$(V5_ARC_OFFSETS))#'; \
	  echo $(V5_BENCH_TB); } > $(1)/sim.f
	@grep -qx '$(or $(2),$(V5_TRANSFORM))' $(1)/sim.f && grep -qx '$(or $(3),$(V5_ARC_OFFSETS))' $(1)/sim.f \
	  || { echo "v5: the transform or the arc offsets are missing from $(1)/sim.f"; exit 1; }
endef

# $(call v5_bench_sim,FOLDER,TEST,MULTIPLIERS) runs one test into
# FOLDER/TEST_smMULTIPLIERS.log and leaves the shell variables log, status
# and seconds.
define v5_bench_sim
start=$$(date +%s); log=$(1)/$(2)_sm$(3).log; \
$(call sim_run,$(1)/sim.f,arc_stream_tb -G SETUP_MULTIPLIERS=$(3),$(call design_view_of,bench_timescale,$(V5_DESIGN)),1,+test=$(2) +period_ns=$(call design_view_of,period,$(V5_DESIGN))) \
  < /dev/null > $$log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start ))
endef

# $(call v5_bench_run,FOLDER,TEST,MULTIPLIERS) runs one test that must pass
# and marks FOLDER/failed when it fails.
define v5_bench_run
	@$(call v5_bench_sim,$(1),$(2),$(3)); \
	grep -E '^ARC (CUT|FAILED|SWEEP|[0-9]+ lists)' $$log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "pass  $(2) at $(3) setup multipliers ($$seconds s)"; \
	else \
	  echo "FAIL  $(2) at $(3) setup multipliers ($$log)"; touch $(1)/failed; \
	fi
endef

# ARC STREAM TEST
# Lists that open with a 20-step vector and then drop many arc chords, full
# circles of small radius, arcs in a row and lists that open with an arc, at
# one and four setup multipliers. The list of 100 dropped arcs underruns on
# 5.0 and is held by v5-dropped-arcs-miss instead. The case issues every arc
# chord after an arc's first one cycle late, in 5.0 and in the arc path of
# 2.0. The lists named in V5_STREAM_TIGHT must then underrun on 5.0, and
# those of V5_STREAM_TIGHT_2_0 on 2.0, whose transform drops a radius 0
# arc's chords one a cycle where 5.0 charges the arc in one cycle.
V5_STREAM_DIR          = $(V5_TEST_DIR)/arc_stream/good
V5_STREAM_CASE         = tests/v5/transform_arc_half_rate.sed
V5_STREAM_CASE_DIR     = $(V5_TEST_DIR)/arc_stream/case
V5_STREAM_CASE_DIR_2_0 = $(V5_TEST_DIR)/arc_stream/case_2_0
V5_STREAM_TIGHT        = '12 arcs of radius 1, 10 dropped chords each'
V5_STREAM_TIGHT_2_0    = $(V5_STREAM_TIGHT) 'radius 0, sweep 1024' 'radius 0, sweep -1024' \
	'two arcs of radius 0' 'arcs of radius 0 and 1'

.PHONY: v5-arc-stream-test v5-arc-stream-test-case

v5-arc-stream-test: blank-source
	$(call v5_bench_files,$(V5_STREAM_DIR))
	$(call v5_bench_run,$(V5_STREAM_DIR),stream,1)
	$(call v5_bench_run,$(V5_STREAM_DIR),stream,4)
	@test ! -e $(V5_STREAM_DIR)/failed

# $(call v5_stream_slow,FOLDER,TRANSFORM,ARC_OFFSETS,LISTS) runs the stream
# test on TRANSFORM slowed by the case, which must underrun on every list
# named.
define v5_stream_slow
	@mkdir -p $(1)
	sed -f $(V5_STREAM_CASE) $(2) > $(1)/transform.sv
	$(call v5_changed,$(2),$(1)/transform.sv,4)
	@grep -q 'issue = credit && arc_pace;' $(1)/transform.sv \
	  || { echo "v5: the case found no arc chord issue to delay in $(2)"; exit 1; }
	@! $(V5_MAKE) v5-arc-stream-test V5_STREAM_DIR=$(1) V5_TRANSFORM=$(1)/transform.sv V5_ARC_OFFSETS=$(3)
	@for multipliers in 1 4; do \
	  log=$(1)/stream_sm$$multipliers.log; \
	  for list in $(4); do \
	    grep -q "^ARC LIST $$list: .*, FAILED, underrun$$" $$log \
	      || { echo "v5: '$$list' did not underrun at $$multipliers setup multipliers on the slow $(2)"; exit 1; }; \
	  done; \
	done
endef

v5-arc-stream-test-case: blank-source
	$(call v5_stream_slow,$(V5_STREAM_CASE_DIR),$(V5_TRANSFORM_BASE),$(V5_ARC_OFFSETS_BASE),$(V5_STREAM_TIGHT))
	@echo "v5-arc-stream-test-case: the dropped arc list without slack underruns on the slow 5.0 transform at 1 and 4 setup multipliers"
	$(call v5_stream_slow,$(V5_STREAM_CASE_DIR_2_0),$(V5_2_0_TRANSFORM),$(V5_2_0_ARC_OFFSETS),$(V5_STREAM_TIGHT_2_0))
	@echo "v5-arc-stream-test-case: it and the four radius 0 lists underrun on the slow 2.0 transform at 1 and 4 setup multipliers"

# LISTED MISS: DROPPED ARCS
# A 20-step vector, 100 arcs of radius 1 whose chords all drop, and a
# vector. An arc of nonzero radius takes a start cycle of its own in 5.0, so
# the step engine runs dry and sets the underrun bit, which the
# specification states as the one change of function of 5.0 (Release 5.0,
# Arc start). The target passes while the miss stands as stated: 5.0 fails
# the list on the underrun at one and four setup multipliers, and the same
# design with the arc path of 2.0 draws it. The case gives the arc path of
# 2.0 to both, and must fail on the missing underrun.
V5_MISS_DIR      = $(V5_TEST_DIR)/dropped_arcs
V5_MISS_LIST     = 100 arcs of radius 1, one dropped chord each
V5_MISS_CASE_DIR = $(V5_TEST_DIR)/dropped_arcs_case

# $(call v5_miss_underrun,FOLDER,MULTIPLIERS)
define v5_miss_underrun
	@$(call v5_bench_sim,$(1),dropped_arcs,$(2)); \
	grep -E '^ARC (DROPPED|FAILED)' $$log; \
	if [ $$status -ne 0 ] && grep -qx 'ARC DROPPED 100 arcs: underrun' $$log \
	  && grep -q '^ARC FAILED LIST $(V5_MISS_LIST): [0-9]* errors$$' $$log \
	  && grep -qx 'ARC 1 lists drawn, 1 failed' $$log && grep -q '^BENCH FAIL: [0-9]* errors' $$log; then \
	  echo "miss  dropped_arcs at $(2) setup multipliers underruns as listed ($$seconds s)"; \
	else \
	  echo "FAIL  dropped_arcs at $(2) setup multipliers does not underrun as listed ($$log)"; touch $(1)/failed; \
	fi
endef

.PHONY: v5-dropped-arcs-miss v5-dropped-arcs-miss-case

v5-dropped-arcs-miss: blank-source
	$(call v5_bench_files,$(V5_MISS_DIR)/5_0)
	$(call v5_miss_underrun,$(V5_MISS_DIR)/5_0,1)
	$(call v5_miss_underrun,$(V5_MISS_DIR)/5_0,4)
	$(call v5_bench_files,$(V5_MISS_DIR)/arc_path_2_0,$(V5_2_0_TRANSFORM),$(V5_2_0_ARC_OFFSETS))
	$(call v5_bench_run,$(V5_MISS_DIR)/arc_path_2_0,dropped_arcs,1)
	$(call v5_bench_run,$(V5_MISS_DIR)/arc_path_2_0,dropped_arcs,4)
	@test ! -e $(V5_MISS_DIR)/5_0/failed && test ! -e $(V5_MISS_DIR)/arc_path_2_0/failed
	@echo "v5-dropped-arcs-miss: listed miss of 5.0 as specified, 100 dropped arcs after a 20-step vector underrun at 1 and 4 setup multipliers, and the 2.0 arc path draws them"

v5-dropped-arcs-miss-case: blank-source
	@mkdir -p $(V5_MISS_CASE_DIR)
	@! $(V5_MAKE) v5-dropped-arcs-miss V5_MISS_DIR=$(V5_MISS_CASE_DIR) \
	  V5_TRANSFORM=$(V5_2_0_TRANSFORM) V5_ARC_OFFSETS=$(V5_2_0_ARC_OFFSETS) > $(V5_MISS_CASE_DIR)/make.log 2>&1
	@grep '^FAIL' $(V5_MISS_CASE_DIR)/make.log
	@for multipliers in 1 4; do \
	  grep -qx "ARC DROPPED 100 arcs: drawn" $(V5_MISS_CASE_DIR)/5_0/dropped_arcs_sm$$multipliers.log \
	    || { echo "v5: the case did not draw the list at $$multipliers setup multipliers, see $(V5_MISS_CASE_DIR)"; exit 1; }; \
	done
	@echo "v5-dropped-arcs-miss-case: a design that draws the list fails the listed miss as it must"

# DROPPED ARC THRESHOLD
# Lists of 1 to 160 dropped arcs after the 20-step vector, each drawn from
# idle, at one, two and four setup multipliers. On 5.0 the least count that
# underruns must be the figure below for that count of multipliers, which is
# the setup interval, and no list may fail otherwise. The arc path of 2.0 must draw every list. The case holds the
# arc path of 2.0 to the figure at four multipliers, which must fail.
V5_SWEEP_DIR      = $(V5_TEST_DIR)/dropped_sweep
V5_SWEEP_CASE_DIR = $(V5_TEST_DIR)/dropped_sweep_case
V5_SWEEP_LEAST_1  = 80
V5_SWEEP_LEAST_2  = 40
V5_SWEEP_LEAST_4  = 20

# $(call v5_sweep_least,FOLDER,MULTIPLIERS,LEAST)
define v5_sweep_least
	@$(call v5_bench_sim,$(1),dropped_sweep,$(2)); \
	grep '^ARC SWEEP' $$log; \
	least=$$(sed -n 's/^ARC SWEEP least count that underruns: \([0-9]*\) of .*/\1/p' $$log); \
	if grep -qx 'ARC SWEEP 0 lists failed without an underrun' $$log && grep -q '^BENCH FAIL: [0-9]* errors' $$log \
	  && [ "$$least" = "$(3)" ]; then \
	  echo "pass  dropped_sweep at $(2) setup multipliers, least count $$least ($$seconds s)"; \
	else \
	  echo "FAIL  dropped_sweep at $(2) setup multipliers, least count '$$least', expected $(3) ($$log)"; \
	  touch $(1)/failed; \
	fi
endef

.PHONY: v5-dropped-arcs-threshold v5-dropped-arcs-threshold-case

v5-dropped-arcs-threshold: blank-source
	$(call v5_bench_files,$(V5_SWEEP_DIR)/5_0)
	$(call v5_sweep_least,$(V5_SWEEP_DIR)/5_0,1,$(V5_SWEEP_LEAST_1))
	$(call v5_sweep_least,$(V5_SWEEP_DIR)/5_0,2,$(V5_SWEEP_LEAST_2))
	$(call v5_sweep_least,$(V5_SWEEP_DIR)/5_0,4,$(V5_SWEEP_LEAST_4))
	$(call v5_bench_files,$(V5_SWEEP_DIR)/arc_path_2_0,$(V5_2_0_TRANSFORM),$(V5_2_0_ARC_OFFSETS))
	$(call v5_bench_run,$(V5_SWEEP_DIR)/arc_path_2_0,dropped_sweep,1)
	$(call v5_bench_run,$(V5_SWEEP_DIR)/arc_path_2_0,dropped_sweep,2)
	$(call v5_bench_run,$(V5_SWEEP_DIR)/arc_path_2_0,dropped_sweep,4)
	@test ! -e $(V5_SWEEP_DIR)/5_0/failed && test ! -e $(V5_SWEEP_DIR)/arc_path_2_0/failed

v5-dropped-arcs-threshold-case: blank-source
	$(call v5_bench_files,$(V5_SWEEP_CASE_DIR),$(V5_2_0_TRANSFORM),$(V5_2_0_ARC_OFFSETS))
	$(call v5_sweep_least,$(V5_SWEEP_CASE_DIR),4,$(V5_SWEEP_LEAST_4))
	@test -e $(V5_SWEEP_CASE_DIR)/failed \
	  || { echo "v5: the threshold check passed an arc path that never underruns"; exit 1; }
	@echo "v5-dropped-arcs-threshold-case: the arc path of 2.0 fails the 5.0 threshold as it must"

# ARC CUT TEST
# An abort and a core reset in each of the first twelve cycles of an arc,
# the arc first in its list or behind a vector, each followed by a list that
# opens with an arc of another radius and start angle. The case lets the
# transform's item stages keep their items across an abort.
V5_CUT_DIR      = $(V5_TEST_DIR)/arc_cut/good
V5_CUT_CASE     = tests/v5/transform_abort_keeps_items.sed
V5_CUT_CASE_DIR = $(V5_TEST_DIR)/arc_cut/case

.PHONY: v5-arc-cut-test v5-arc-cut-test-case

v5-arc-cut-test: blank-source
	$(call v5_bench_files,$(V5_CUT_DIR))
	$(call v5_bench_run,$(V5_CUT_DIR),cut,1)
	$(call v5_bench_run,$(V5_CUT_DIR),cut,4)
	@test ! -e $(V5_CUT_DIR)/failed

v5-arc-cut-test-case: blank-source
	@mkdir -p $(V5_CUT_CASE_DIR)
	sed -f $(V5_CUT_CASE) $(V5_TRANSFORM_BASE) > $(V5_CUT_CASE_DIR)/transform.sv
	$(call v5_changed,$(V5_TRANSFORM_BASE),$(V5_CUT_CASE_DIR)/transform.sv,1)
	@! $(V5_MAKE) v5-arc-cut-test V5_CUT_DIR=$(V5_CUT_CASE_DIR) V5_TRANSFORM=$(V5_CUT_CASE_DIR)/transform.sv
	@grep -h -m 2 '^ARC FAILED LIST after ' $(V5_CUT_CASE_DIR)/cut_sm*.log \
	  || { echo "v5: no list after a cut failed, see $(V5_CUT_CASE_DIR)"; exit 1; }
	@echo "v5-arc-cut-test-case: lists after a cut fail on the transform that keeps its items"

# FIRST-CHORD LATENCY
# The first-chord monitor of the latency test on the 5.0 design, at one,
# two and four setup multipliers. Chord setup is that of 2.0, so the
# specification's 2.0 base of 18 cycles applies. The case expects 3.0's
# base of 28 and must fail on the count from take to chord.
V5_LATENCY_DIR      = $(V5_TEST_DIR)/latency/good
V5_LATENCY_BASE     = 18
V5_LATENCY_CASE_DIR = $(V5_TEST_DIR)/latency/case
V5_SM4_TOP          = tests/v5/setup_multipliers_4.sv

# $(call v5_latency_check,NAME,MULTIPLIERS)
define v5_latency_check
	@$(call latency_sim,$(1),$(V5_DESIGN),$(if $(filter 2,$(2)),$(LATENCY_SM2))$(if $(filter 4,$(2)),$(V5_SM4_TOP)),$(if $(filter 1,$(2)),,--top setup_multipliers_$(2)),+latency_base=$(V5_LATENCY_BASE) +latency_multipliers=$(2)); \
	log=$(LATENCY_DIR)/$(1)/run.log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && grep -qx 'LATENCY PASS' $$log && ! grep -q 'LATENCY FAIL' $$log; then \
	  echo "pass  $(1)  $$(grep '^LATENCY checked' $$log) ($$seconds s)"; \
	else \
	  echo "FAIL  $(1)  ($$log)"; grep -m 1 'LATENCY FAIL: segment' $$log; grep -E '^LATENCY (checked|FAIL: [0-9])|BENCH FAIL' $$log; \
	  touch $(LATENCY_DIR)/failed; \
	fi
endef

.PHONY: v5-latency-test v5-latency-test-case

v5-latency-test: LATENCY_DIR = $(V5_LATENCY_DIR)
v5-latency-test: blank-source
	@mkdir -p $(LATENCY_DIR)
	@rm -f $(LATENCY_DIR)/failed
	$(call v5_latency_check,5_0_sm1,1)
	$(call v5_latency_check,5_0_sm2,2)
	$(call v5_latency_check,5_0_sm4,4)
	@test ! -e $(LATENCY_DIR)/failed

v5-latency-test-case: blank-source
	@! $(V5_MAKE) v5-latency-test V5_LATENCY_BASE=28 V5_LATENCY_DIR=$(V5_LATENCY_CASE_DIR)
	@grep -q '^LATENCY FAIL: segment taken at .* offers its first chord 90 cycles later (expected 100), dac_valid 4 cycles after that' \
	  $(V5_LATENCY_CASE_DIR)/5_0_sm1/run.log \
	  || { echo "v5: the 3.0 base did not fail on the take-to-chord count, see $(V5_LATENCY_CASE_DIR)"; exit 1; }
	@echo "v5-latency-test-case: the 3.0 base fails on the 5.0 design as it must"

# SETUP RESET TEST
# The setup reset test with its register table read from the design: every
# register that chord setup or a module below it sets in a reset branch,
# with the branch's value, for one setup multiplier. The test's own table is
# replaced in a copy, and the reader names what it adds to that table and
# what the design no longer has. The case closes the setup unit's clock
# gate in a core reset, as for 2.0 to 4.0. Beside it, the reader must add a
# register that a copy of chord setup resets as well, and must refuse a
# reset branch whose condition it does not know.
V5_RESET_DIR       = $(V5_TEST_DIR)/setup_reset
V5_RESET_TB_SOURCE = tests/unit/setup_reset_tb.sv
V5_RESET_TABLE     = python3 tests/v5/setup_reset_table.py --param SETUP_MULTIPLIERS=1
V5_RESET_SOURCES   = tclsh scripts/design_json.tcl rtl_list $(V5_DESIGN) | grep -v '^+'
V5_RESET_ADDED     = s/^        chord_parity <= 1'b0;$$/&\n        tag1_parity <= 1'b0;/
V5_RESET_UNKNOWN   = s/^    if (rst || abort)$$/    if (rst || abort || scan_en)/

# $(call v5_reset_table,FOLDER,SOURCES) writes FOLDER/setup_reset_tb.sv
# and FOLDER/table.log.
define v5_reset_table
	@mkdir -p $(1)
	@$(V5_RESET_TABLE) $(V5_RESET_TB_SOURCE) $(1)/setup_reset_tb.sv $(2) > $(1)/table.log; status=$$?; \
	cat $(1)/table.log; exit $$status
endef

.PHONY: v5-setup-reset-test v5-setup-reset-test-case

v5-setup-reset-test: SETUP_RESET_TB = $(V5_RESET_DIR)/good/setup_reset_tb.sv
v5-setup-reset-test:
	$(call v5_reset_table,$(V5_RESET_DIR)/good,$$($(V5_RESET_SOURCES)))
	$(call setup_reset_files,$(V5_RESET_DIR)/good,$(V5_DESIGN),rtl2/stroke_gen.sv,)
	$(call setup_reset_pass,$(V5_RESET_DIR)/good,v5)

v5-setup-reset-test-case: SETUP_RESET_TB = $(V5_RESET_DIR)/case/setup_reset_tb.sv
v5-setup-reset-test-case:
	$(call setup_reset_case,$(V5_RESET_DIR)/case,v5,rtl2/stroke_gen.sv)
	$(call v5_reset_table,$(V5_RESET_DIR)/case,$$($(V5_RESET_SOURCES)))
	$(call setup_reset_files,$(V5_RESET_DIR)/case,$(V5_DESIGN),$(V5_RESET_DIR)/case/stroke_gen.sv,)
	$(call setup_reset_fail,$(V5_RESET_DIR)/case,v5)
	@mkdir -p $(V5_RESET_DIR)/added $(V5_RESET_DIR)/unknown
	@sed "$(V5_RESET_ADDED)" rtl2/chord_setup.sv > $(V5_RESET_DIR)/added/chord_setup.sv
	$(call v5_changed,rtl2/chord_setup.sv,$(V5_RESET_DIR)/added/chord_setup.sv,1)
	$(call v5_reset_table,$(V5_RESET_DIR)/added,$$($(V5_RESET_SOURCES) | sed 's#^rtl2/chord_setup.sv$$#$(V5_RESET_DIR)/added/chord_setup.sv#'))
	@grep -q '^SETUP TABLE added: .*g_multiplier\[0\]\.tag1_parity' $(V5_RESET_DIR)/added/table.log \
	  && grep -q 'SETUP_REGISTER(g_multiplier\[0\]\.tag1_parity, 1.b0)' $(V5_RESET_DIR)/added/setup_reset_tb.sv \
	  || { echo "v5: the table missed a register added to a reset branch, see $(V5_RESET_DIR)/added"; exit 1; }
	@sed "$(V5_RESET_UNKNOWN)" rtl2/chord_setup.sv > $(V5_RESET_DIR)/unknown/chord_setup.sv
	$(call v5_changed,rtl2/chord_setup.sv,$(V5_RESET_DIR)/unknown/chord_setup.sv,1)
	@! $(V5_RESET_TABLE) $(V5_RESET_TB_SOURCE) $(V5_RESET_DIR)/unknown/setup_reset_tb.sv \
	  $$($(V5_RESET_SOURCES) | sed 's#^rtl2/chord_setup.sv$$#$(V5_RESET_DIR)/unknown/chord_setup.sv#') \
	  > $(V5_RESET_DIR)/unknown/table.log
	@grep '^SETUP TABLE FAIL: .*reset branch not read' $(V5_RESET_DIR)/unknown/table.log \
	  || { echo "v5: the table reader did not refuse an unknown reset condition, see $(V5_RESET_DIR)/unknown"; exit 1; }
	@echo "v5-setup-reset-test-case: the table follows a register added to a reset branch and refuses an unknown reset condition"

# ALL
.PHONY: v5-tests v5-test-cases

v5-tests: v5-arc-offsets-test v5-multiplier-test v5-arc-stream-test v5-dropped-arcs-miss \
	v5-dropped-arcs-threshold v5-arc-cut-test v5-latency-test v5-setup-reset-test stream-test

v5-test-cases: v5-arc-offsets-test-case v5-multiplier-test-case v5-arc-stream-test-case \
	v5-dropped-arcs-miss-case v5-dropped-arcs-threshold-case v5-arc-cut-test-case v5-latency-test-case v5-setup-reset-test-case \
	stream-test-case

endif
