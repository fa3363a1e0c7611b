# SETUP RESET TEST
# The setup unit's clock gate is opened by the core reset, so that its
# synchronous resets act while run is low. Mutant 94 of the 3.0 draw inverts
# the reset in that enable and survives the bench, whose resets either meet
# run high or find the registers already cleared. This test starts from idle
# with every reset register of the unit forced off its reset value and
# applies a core reset alone. The case applies that mutant to a copy of the
# top, which must fail it by naming registers that kept their forced values.
SETUP_RESET_DIR = build/setup_reset
SETUP_RESET_TB = tests/unit/setup_reset_tb.sv
SETUP_RESET_CASE = tests/cases/unit/setup_gate_core_reset_inverted.sed

# $(call setup_reset_files,FOLDER,DESIGN_JSON,TOP_FILE,DEFINES) writes the
# file list of a run to FOLDER/sim.f, with TOP_FILE in place of the
# release's own stroke_gen.sv.
define setup_reset_files
	@mkdir -p $(1)
	@{ echo +define+FUNCTIONAL; echo +define+CORE_PERIOD_NS=$(call design_view_of,period,$(2)); \
	  $(if $(4),printf '%s\n' $(4);) printf -- '-v %s\n' $(SIM_MODELS); \
	  tclsh scripts/design_json.tcl rtl_list $(2) | sed 's#^rtl[0-9]*/stroke_gen\.sv$$#$(3)#'; \
	  echo $(SETUP_RESET_TB); } > $(1)/sim.f
	@grep -qx '$(3)' $(1)/sim.f || { echo "setup reset: $(3) is not in the file list of $(2)"; exit 1; }
endef

# $(call setup_reset_pass,FOLDER,RELEASE)
define setup_reset_pass
	@$(call sim_run,$(1)/sim.f,setup_reset_tb,1ns/1ps,1,) > $(1)/sim.log 2>&1 \
	  || { tail -5 $(1)/sim.log; echo "$(2): the setup reset test failed"; exit 1; }
	@grep -q '^SETUP RESET PASS' $(1)/sim.log \
	  || { echo "$(2): the setup reset test printed no verdict, see $(1)/sim.log"; exit 1; }
	@grep '^SETUP RESET checked' $(1)/sim.log
endef

# $(call setup_reset_case,FOLDER,RELEASE,TOP_FILE)
define setup_reset_case
	@mkdir -p $(1)
	sed -f $(SETUP_RESET_CASE) $(3) > $(1)/stroke_gen.sv
	@! cmp -s $(3) $(1)/stroke_gen.sv \
	  || { echo "$(2): the case changed nothing in the top"; exit 1; }
	@test "$$(diff $(3) $(1)/stroke_gen.sv | grep -c '^>')" -eq 1 \
	  || { echo "$(2): the case did not change exactly one line of the top"; exit 1; }
endef

# $(call setup_reset_fail,FOLDER,RELEASE)
define setup_reset_fail
	@if $(call sim_run,$(1)/sim.f,setup_reset_tb,1ns/1ps,1,) > $(1)/sim.log 2>&1; then \
	  echo "$(2): the setup reset test passed a setup clock gate that is closed in a core reset"; exit 1; \
	fi
	@grep -q '^SETUP RESET FAIL' $(1)/sim.log && grep -q '^SETUP RESET kept ' $(1)/sim.log \
	  || { echo "$(2): the setup reset test failed for another reason, see $(1)/sim.log"; exit 1; }
	@grep '^SETUP RESET checked' $(1)/sim.log
	@echo "$(2): $$(grep -c '^SETUP RESET kept ' $(1)/sim.log) registers kept their forced values"
	@echo "$(2): the setup reset test fails on the mutated clock gate as it must"
endef

.PHONY: v3-setup-reset-test v3-setup-reset-test-case v2-setup-reset-test v2-setup-reset-test-case

v3-setup-reset-test:
	$(call setup_reset_files,$(SETUP_RESET_DIR)/v3/good,design_3_0.json,rtl3/stroke_gen.sv,)
	$(call setup_reset_pass,$(SETUP_RESET_DIR)/v3/good,v3)

v3-setup-reset-test-case:
	$(call setup_reset_case,$(SETUP_RESET_DIR)/v3/case,v3,rtl3/stroke_gen.sv)
	$(call setup_reset_files,$(SETUP_RESET_DIR)/v3/case,design_3_0.json,$(SETUP_RESET_DIR)/v3/case/stroke_gen.sv,)
	$(call setup_reset_fail,$(SETUP_RESET_DIR)/v3/case,v3)

# The 2.0 chord setup has no increment register, which the define drops
# from the table.
v2-setup-reset-test:
	$(call setup_reset_files,$(SETUP_RESET_DIR)/v2/good,design_2_0.json,rtl2/stroke_gen.sv,+define+RELEASE_2_0)
	$(call setup_reset_pass,$(SETUP_RESET_DIR)/v2/good,v2)

v2-setup-reset-test-case:
	$(call setup_reset_case,$(SETUP_RESET_DIR)/v2/case,v2,rtl2/stroke_gen.sv)
	$(call setup_reset_files,$(SETUP_RESET_DIR)/v2/case,design_2_0.json,$(SETUP_RESET_DIR)/v2/case/stroke_gen.sv,+define+RELEASE_2_0)
	$(call setup_reset_fail,$(SETUP_RESET_DIR)/v2/case,v2)

# Release 4.0 takes chord setup and its divider from 2.0, in its own top.
# Both SRAM masters' models are read.
.PHONY: v4-setup-reset-test v4-setup-reset-test-case

v4-setup-reset-test v4-setup-reset-test-case: SRAM_MASTERS = RM_IHPSG13_1P_1024x32_c2_bm_bist $(SRAM)

v4-setup-reset-test:
	$(call setup_reset_files,$(SETUP_RESET_DIR)/v4/good,design_4_0.json,rtl4/stroke_gen.sv,+define+RELEASE_2_0)
	$(call setup_reset_pass,$(SETUP_RESET_DIR)/v4/good,v4)

v4-setup-reset-test-case:
	$(call setup_reset_case,$(SETUP_RESET_DIR)/v4/case,v4,rtl4/stroke_gen.sv)
	$(call setup_reset_files,$(SETUP_RESET_DIR)/v4/case,design_4_0.json,$(SETUP_RESET_DIR)/v4/case/stroke_gen.sv,+define+RELEASE_2_0)
	$(call setup_reset_fail,$(SETUP_RESET_DIR)/v4/case,v4)
