# FIRST-CHORD LATENCY
# One short bench run of releases 2.0 and 3.0, each at its own clock and at
# one and two setup multipliers, with the latency monitor as a further top.
# A run passes on exit 0 with BENCH PASS, LATENCY PASS and no LATENCY FAIL.
LATENCY_DIR     = build/latency
LATENCY_MONITOR = tests/latency/first_chord_latency.sv
LATENCY_RUN     = +test=random +seed=2
LATENCY_SM2     = tests/cases/setup_multipliers_2.sv

.PHONY: latency-test latency-test-case

# $(call latency_sim,NAME,DESIGN_JSON,EXTRA_FILES,EXTRA_TOPS,PLUSARGS) runs
# the bench into LATENCY_DIR/NAME/run.log and leaves the shell variables
# status and seconds.
define latency_sim
mkdir -p $(LATENCY_DIR)/$(1); \
{ echo +define+FUNCTIONAL; printf -- '-v %s\n' $(SIM_MODELS); \
  tclsh scripts/design_json.tcl bench_list $(2); \
  printf -- '%s\n' $(LATENCY_MONITOR) $(3); } > $(LATENCY_DIR)/$(1)/bench.f; \
start=$$(date +%s); \
$(call sim_run,$(LATENCY_DIR)/$(1)/bench.f,$(call design_view_of,bench_top,$(2)) --top first_chord_latency $(4),$(call design_view_of,bench_timescale,$(2)),1,$(LATENCY_RUN) +period_ns=$(call design_view_of,period,$(2)) $(5)) \
  < /dev/null > $(LATENCY_DIR)/$(1)/run.log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start ))
endef

# $(call latency_check,NAME,DESIGN_JSON,BASE,MULTIPLIERS) runs the monitor
# against the specification's figure for one release and multiplier count.
define latency_check
@$(call latency_sim,$(1),$(2),$(if $(filter 2,$(4)),$(LATENCY_SM2)),$(if $(filter 2,$(4)),--top setup_multipliers_2),+latency_base=$(3) +latency_multipliers=$(4)); \
log=$(LATENCY_DIR)/$(1)/run.log; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && grep -qx 'LATENCY PASS' $$log && ! grep -q 'LATENCY FAIL' $$log; then \
  echo "pass  $(1)  $$(grep '^LATENCY checked' $$log) ($$seconds s)"; \
else \
  echo "FAIL  $(1)  ($$log)"; grep -E 'LATENCY|BENCH FAIL' $$log | head -n 5; touch $(LATENCY_DIR)/failed; \
fi
endef

latency-test: blank-source
	@rm -f $(LATENCY_DIR)/failed
	$(call latency_check,2_0_sm1,design_2_0.json,18,1)
	$(call latency_check,2_0_sm2,design_2_0.json,18,2)
	$(call latency_check,3_0_sm1,design_3_0.json,28,1)
	$(call latency_check,3_0_sm2,design_3_0.json,28,2)
	@test ! -e $(LATENCY_DIR)/failed

# Release 4.0 fetches and sets up chords as 2.0 does, so it takes 2.0's
# figure. Both SRAM masters' models are read.
.PHONY: latency-test-v4

latency-test-v4: SRAM_MASTERS = RM_IHPSG13_1P_1024x32_c2_bm_bist $(SRAM)
latency-test-v4: list1024-source
	@rm -f $(LATENCY_DIR)/failed
	$(call latency_check,4_0_sm1,design_4_0.json,18,1)
	$(call latency_check,4_0_sm2,design_4_0.json,18,2)
	@test ! -e $(LATENCY_DIR)/failed

# The 3.0 expectation on the 2.0 RTL must fail on the count from take to
# chord alone (90 cycles against 100), with dac_valid still four cycles after
# the chord.
LATENCY_CASE = tests/cases/latency_3_0_on_2_0.f

latency-test-case: blank-source
	@$(call latency_sim,case,design_2_0.json,,,-f $(LATENCY_CASE)); \
	log=$(LATENCY_DIR)/case/run.log; \
	grep -m 1 '^LATENCY FAIL: segment' $$log; grep -E '^LATENCY (checked|FAIL: [0-9])' $$log; \
	if grep -q '^LATENCY FAIL: segment taken at .* offers its first chord 90 cycles later (expected 100), dac_valid 4 cycles after that' $$log \
	  && grep -q '^LATENCY FAIL: [0-9]* of [0-9]* first chords off' $$log && ! grep -qx 'LATENCY PASS' $$log; then \
	  echo "latency-test-case: the 3.0 expectation fails on the 2.0 RTL as it must ($$seconds s)"; \
	else \
	  echo "latency-test-case: no LATENCY FAIL on the take-to-chord count ($$log)"; exit 1; \
	fi
