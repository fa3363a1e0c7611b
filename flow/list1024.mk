# RELEASE 4.0, MODEL AND TESTBENCH
# The locked model and testbench hold 512 list entries with region 3
# reserved. Release 4.0 takes the 1.3 copies (build/blank/src) with the
# derivative's patches in eco/list1024/, so every earlier release keeps its
# own bench.
LIST1024_PATCH_DIR   = eco/list1024
LIST1024_DIR         = build/list1024
LIST1024_SRC         = $(LIST1024_DIR)/src
LIST1024_PATCHES     = $(LIST1024_PATCH_DIR)/model.patch $(LIST1024_PATCH_DIR)/tb.patch
LIST1024_DESIGN_JSON = design_4_0.json

.PHONY: list1024-source list1024-model-test list1024-cases

# PATCHED SOURCES
list1024-source: $(LIST1024_SRC)/applied

$(LIST1024_SRC)/inputs.stamp: $(BLANK_SRC)/applied FORCE
	$(call content_stamp,$@,$(sort $(wildcard $(BLANK_SRC)/model/* $(BLANK_SRC)/tb/*)) $(LIST1024_PATCHES),)

$(LIST1024_SRC)/applied: $(LIST1024_SRC)/inputs.stamp
	@rm -rf $(LIST1024_SRC)/model $(LIST1024_SRC)/tb $@
	@cp -r $(BLANK_SRC)/model $(BLANK_SRC)/tb $(LIST1024_SRC)/
	@for patch in $(LIST1024_PATCHES); do \
	  echo "list1024: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(LIST1024_SRC) < $$patch > $(LIST1024_SRC)/patch.log 2>&1 \
	    || { cat $(LIST1024_SRC)/patch.log; echo "list1024: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# MODEL SELF-TEST
# The sine table comes from the 1.3 copy of the RTL, as for the bench.
list1024-model-test: list1024-source
	$(MAKE) --no-print-directory model-test MODEL_ROOT=$(LIST1024_SRC) MODEL_DIR=$(LIST1024_DIR)/model \
	  MODEL_EXTRA_FILES=+incdir+$(BLANK_SRC)/rtl

# CASES ON THE 2.0 RTL
# Each test that the derivative adds runs alone with the bench of
# design_4_0.json on the RTL of design_2_0.json, and must fail with a message
# of its own. The reset runs must fail on their region 3 traffic.
LIST1024_CASE_DIR = $(LIST1024_DIR)/cases
LIST1024_CASE_JSON = design_2_0.json

# $(call list1024_case,NAME,PLUSARGS,MESSAGE) passes when the run fails and
# its log has a line with MESSAGE (a basic regular expression).
define list1024_case
@log=$(LIST1024_CASE_DIR)/$(1).log; \
$(call sim_run,$(LIST1024_CASE_DIR)/bench.f,$(call design_view_of,bench_top,$(LIST1024_DESIGN_JSON)),$(call design_view_of,bench_timescale,$(LIST1024_DESIGN_JSON)),1,$(2) +period_ns=$(call design_view_of,period,$(LIST1024_CASE_JSON))) \
  < /dev/null > $$log 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log && grep -q -- '$(3)' $$log; then \
  echo "pass  $(1)  fails as it must: $$(grep -m 1 -o -- '$(3).*' $$log)"; \
else \
  echo "FAIL  $(1)  did not fail with '$(3)' ($$log)"; grep -E '^BENCH|Error' $$log | head -n 5; \
  touch $(LIST1024_CASE_DIR)/failed; \
fi
endef

list1024-cases: list1024-source
	@test -f $(LIST1024_DESIGN_JSON) || { echo "list1024-cases: no $(LIST1024_DESIGN_JSON)"; exit 1; }
	@mkdir -p $(LIST1024_CASE_DIR)
	@rm -f $(LIST1024_CASE_DIR)/failed
	@{ echo +define+FUNCTIONAL; printf -- '-v %s\n' $(SIM_MODELS); \
	  tclsh scripts/design_json.tcl rtl_list $(LIST1024_CASE_JSON); \
	  tclsh scripts/design_json.tcl bench_list $(LIST1024_DESIGN_JSON) \
	    | grep -v -x -F -f <(tclsh scripts/design_json.tcl rtl_list $(LIST1024_DESIGN_JSON)); } > $(LIST1024_CASE_DIR)/bench.f
	@grep -q '^$(LIST1024_SRC)/' $(LIST1024_CASE_DIR)/bench.f \
	  || { echo "list1024-cases: the bench of $(LIST1024_DESIGN_JSON) is not under $(LIST1024_SRC)"; exit 1; }
	$(call list1024_case,list_full,+test=list_full,full list in bank .: [0-9]* of [0-9]* cycles drawn)
	$(call list1024_case,list_unended,+test=list_unended,list without END in bank ., an arc at entry 1023: [0-9]* of [0-9]* cycles drawn)
	$(call list1024_case,fill_read_back,+test=fill_read_back,fill read-back$(comma) bank .: entry 512 low word (0xc00) read 0x00000000)
	$(call list1024_case,region3_refused,+test=region3_refused,region 3 writes while a commit is pending: STATUS 0x[0-9a-f]*$(comma) expected)
	$(call list1024_case,region3_swap,+test=region3_swap,region 3 read at the swap -*[0-9]*: read 0x00000000$(comma) neither)
	$(call list1024_case,params,+test=params,PARAMS: PARAMS 0x[0-9a-f]*$(comma) bits 19:16 give 0$(comma) expected 1)
	$(call list1024_case,reset_core,+test=reset_core +seed=4,first access after the reset read 0x00000000 from 0xfff)
	$(call list1024_case,reset_cfg,+test=reset_cfg +seed=13,first access after the reset read 0x00000000 from 0xfff)
	$(call list1024_case,reset_both,+test=reset_both +seed=19,first access after the reset read 0x00000000 from 0xfff)
	@test ! -e $(LIST1024_CASE_DIR)/failed
