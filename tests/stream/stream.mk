# DISPLAY STREAM AGAINST RELEASE 2.0
# Every bench run of release 5.0 at one and two setup multipliers, with the
# stream monitor as a further top, against the same run of the 2.0 RTL. A run
# passes when its bench passes and the display stream of every list equals
# that of 2.0 from the list's first step. The 2.0 runs are redone only when
# their sources change.

# The failing case runs make again with this file named, so the guard keeps
# a second reading from defining the rules twice.
ifndef STREAM_MAKEFILE
STREAM_MAKEFILE := $(lastword $(MAKEFILE_LIST))

STREAM_DIR     = build/v5/stream
STREAM_DESIGN  = design_5_0.json
STREAM_MONITOR = tests/stream/display_stream.sv
STREAM_COMPARE = python3 tests/stream/compare_streams.py
STREAM_SM2     = tests/cases/setup_multipliers_2.sv

.PHONY: stream-reference stream-test stream-test-case stream-case-run

# $(call stream_bench,NAME,DESIGN_JSON,MULTIPLIERS) runs every bench run of
# the design into STREAM_DIR/NAME, each leaving runN.log and runN.stream, and
# leaves STREAM_DIR/NAME/failed when a run fails.
define stream_bench
@rm -rf $(STREAM_DIR)/$(1)
@mkdir -p $(STREAM_DIR)/$(1)
@{ echo +define+FUNCTIONAL; printf -- '-v %s\n' $(SIM_MODELS); \
  tclsh scripts/design_json.tcl bench_list $(2); \
  printf -- '%s\n' $(STREAM_MONITOR) $(if $(filter 2,$(3)),$(STREAM_SM2)); } > $(STREAM_DIR)/$(1)/bench.f
@tclsh scripts/design_json.tcl bench_runs $(2) > $(STREAM_DIR)/$(1)/runs.txt
@folder=$(STREAM_DIR)/$(1); number=0; \
test -s $$folder/runs.txt || { echo "stream: $(2) names no run"; touch $$folder/failed; }; \
while IFS= read -r run; do \
  number=$$((number + 1)); log=$$folder/run$$number.log; start=$$(date +%s); \
  $(call sim_run,$$folder/bench.f,$(call design_view_of,bench_top,$(2)) --top display_stream $(if $(filter 2,$(3)),--top setup_multipliers_2),$(call design_view_of,bench_timescale,$(2)),1,$$run +period_ns=$(call design_view_of,period,$(2)) +stream_file=$$folder/run$$number.stream) \
    < /dev/null > $$log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|STREAM FAIL' $$log; then \
    echo "pass  $(1) bench run$$number  $$run  ($$seconds s)"; \
  else \
    echo "FAIL  $(1) bench run$$number  $$run  ($$log)"; touch $$folder/failed; \
  fi; \
done < $$folder/runs.txt
endef

# $(call stream_compare,NAME,REFERENCE,REFERENCE_LABEL,LABEL) compares every
# stream of STREAM_DIR/NAME with the same run in STREAM_DIR/REFERENCE.
define stream_compare
@folder=$(STREAM_DIR)/$(1); reference=$(STREAM_DIR)/$(2); number=0; \
cmp -s $$folder/runs.txt $$reference/runs.txt \
  || { echo "FAIL  $(1) and $(2) hold different runs"; touch $$folder/failed; }; \
while IFS= read -r run; do \
  number=$$((number + 1)); result=$$folder/run$$number.compare; \
  if $(STREAM_COMPARE) --labels '$(3),$(4)' $$reference/run$$number.stream $$folder/run$$number.stream > $$result 2>&1 \
    && grep -qx 'STREAM PASS' $$result; then \
    echo "pass  $(1) stream run$$number  $$(grep -m 1 '^stream ' $$result)"; \
  else \
    echo "FAIL  $(1) stream run$$number  ($$result)"; grep -m 4 'STREAM FAIL\|Error' $$result; \
    touch $$folder/failed; \
  fi; \
done < $$folder/runs.txt
endef

# 2.0 REFERENCE
STREAM_REFERENCE_INPUTS = design_2_0.json $(call design_view_of,files,design_2_0.json) \
	$(call design_view_of,include_files,design_2_0.json) \
	$(sort $(wildcard $(BLANK_SRC)/rtl/* $(BLANK_SRC)/model/* $(BLANK_SRC)/tb/*)) \
	$(SIM_MODELS) $(STREAM_MONITOR) $(STREAM_SM2) tools/tools.mk scripts/design_json.tcl

stream-reference: $(STREAM_DIR)/2_0_sm1.passed $(STREAM_DIR)/2_0_sm2.passed

.PRECIOUS: $(STREAM_DIR)/2_0_sm%.stamp

$(STREAM_DIR)/2_0_sm%.stamp: $(BLANK_SRC)/applied FORCE
	$(call content_stamp,$@,$(STREAM_REFERENCE_INPUTS),multipliers $*)

$(STREAM_DIR)/2_0_sm%.passed: $(STREAM_DIR)/2_0_sm%.stamp
	@rm -f $@
	$(call stream_bench,2_0_sm$*,design_2_0.json,$*)
	@test ! -e $(STREAM_DIR)/2_0_sm$*/failed
	@touch $@

# 5.0 AGAINST 2.0
stream-test: stream-reference
	$(call stream_bench,5_0_sm1,$(STREAM_DESIGN),1)
	$(call stream_compare,5_0_sm1,2_0_sm1,2.0,5.0)
	$(call stream_bench,5_0_sm2,$(STREAM_DESIGN),2)
	$(call stream_compare,5_0_sm2,2_0_sm2,2.0,5.0)
	@test ! -e $(STREAM_DIR)/5_0_sm1/failed && test ! -e $(STREAM_DIR)/5_0_sm2/failed

# FAILING CASE
# A second run of 2.0 must equal the first. A 5.0 whose transform adds one
# screen unit to the X end of every arc chord that ends at angle 0 must fail
# the compare on the lists that draw such a chord. The copy is made by sed
# and is checked to differ, so that an edit of rtl5/ that moves the line
# shows up here.
STREAM_CASE_RTL = $(STREAM_DIR)/case_rtl
STREAM_CASE_EDIT = s/assign end_sum_x = 19'(origin_x) + 19'(delta_x);/assign end_sum_x = 19'(origin_x) + 19'(delta_x) + 19'(item4_kind == ITEM_ARC \&\& !item4_first \&\& delta_y == 18'sd0 \&\& delta_x > 18'sd0);/

# The design file is made first, since the run's recipe reads it when make
# expands that recipe.
$(STREAM_CASE_RTL)/design.json: FORCE
	@rm -rf $(STREAM_CASE_RTL)
	@mkdir -p $(STREAM_CASE_RTL)
	@sed "$(STREAM_CASE_EDIT)" rtl5/transform.sv > $(STREAM_CASE_RTL)/transform.sv
	@! cmp -s rtl5/transform.sv $(STREAM_CASE_RTL)/transform.sv \
	  || { echo "stream: the chord edit no longer applies to rtl5/transform.sv"; exit 1; }
	@sed 's#"rtl5/transform.sv"#"$(STREAM_CASE_RTL)/transform.sv"#' $(STREAM_DESIGN) > $@.new
	@! cmp -s $(STREAM_DESIGN) $@.new || { echo "stream: $(STREAM_DESIGN) does not name rtl5/transform.sv"; exit 1; }
	@mv $@.new $@

stream-case-run: $(STREAM_CASE_RTL)/design.json
	$(call stream_bench,case_sm1,$(STREAM_CASE_RTL)/design.json,1)
	$(call stream_compare,case_sm1,2_0_sm1,2.0,changed 5.0)
	@test ! -e $(STREAM_DIR)/case_sm1/failed

stream-test-case: $(STREAM_DIR)/2_0_sm1.passed
	$(call stream_bench,2_0_again_sm1,design_2_0.json,1)
	$(call stream_compare,2_0_again_sm1,2_0_sm1,2.0,2.0 again)
	@test ! -e $(STREAM_DIR)/2_0_again_sm1/failed
	@echo "stream-test-case: a second run of 2.0 equals the first"
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(STREAM_MAKEFILE) stream-case-run > $(STREAM_DIR)/case.log 2>&1
	@grep -h '^STREAM FAIL: list' $(STREAM_DIR)/case_sm1/run*.compare | head -n 8
	@grep -q '^STREAM FAIL: list .* cycles differ$$' $(STREAM_DIR)/case_sm1/run*.compare \
	  || { echo "stream-test-case: the changed chord was not found by the compare ($(STREAM_DIR)/case.log)"; exit 1; }
	@echo "stream-test-case: the changed arc chord fails the compare as it must ($$(grep -c '^FAIL .* stream run' $(STREAM_DIR)/case.log) of $$(wc -l < $(STREAM_DIR)/case_sm1/runs.txt) runs)"

endif
