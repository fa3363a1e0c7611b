# REGISTER PORT RESET TEST
# One run for each release's file list. A release passes on exit 0 with
# REG RESET PASS and no REG RESET FAIL.

# The case runs the test again through make with this file named, so the
# guard keeps a second reading from defining the rules twice.
ifndef REG_RESET_MK
REG_RESET_MK := $(lastword $(MAKEFILE_LIST))

REG_RESET_DIR      = build/reg_reset
REG_RESET_TB       = tests/reg_reset/reg_reset_tb.sv
REG_RESET_SECONDS  = 600
REG_RESET_RELEASES = 1_x 2_0 3_0 4_0 5_0

REG_RESET_DESIGN_1_x = design.json
REG_RESET_DESIGN_2_0 = design_2_0.json
REG_RESET_DESIGN_3_0 = design_3_0.json
REG_RESET_DESIGN_4_0 = design_4_0.json
REG_RESET_DESIGN_5_0 = design_5_0.json

# 4.0 has the 1024-word list SRAMs beside the 512-word font SRAMs.
REG_RESET_MODELS_4_0 = $(filter-out $(SIM_MODELS),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v)

# ORIGINAL=COPY puts COPY in place of ORIGINAL in every file list.
REG_RESET_REPLACE =
reg_reset_original = $(word 1,$(subst =, ,$(REG_RESET_REPLACE)))
reg_reset_copy     = $(word 2,$(subst =, ,$(REG_RESET_REPLACE)))

REG_RESET_MAKE = $(MAKE) --no-print-directory -f Makefile -f $(REG_RESET_MK)

# $(call reg_reset_release,RELEASE) runs the test on one release into
# REG_RESET_DIR/RELEASE and marks REG_RESET_DIR/failed when it does not pass.
# A release without the port, the bridge or the transform under the top's
# instance names is reported as not applicable, which is no pass either.
define reg_reset_release
	@folder=$(REG_RESET_DIR)/$(1); design=$(REG_RESET_DESIGN_$(1)); label=$(subst _,.,$(1)); \
	mkdir -p $$folder; rm -f $$folder/sim.log; \
	{ echo +define+FUNCTIONAL; printf -- '-v %s\n' $(SIM_MODELS) $(REG_RESET_MODELS_$(1)); \
	  tclsh scripts/design_json.tcl rtl_list $$design \
	    $(if $(REG_RESET_REPLACE),| sed 's#^$(reg_reset_original)$$#$(reg_reset_copy)#'); \
	  echo $(REG_RESET_TB); } > $$folder/sim.f; \
	missing=""; \
	$(if $(REG_RESET_REPLACE),grep -qx '$(reg_reset_copy)' $$folder/sim.f || missing="$$missing $(reg_reset_copy)";) \
	top=$$(grep '/stroke_gen.sv$$' $$folder/sim.f); \
	for unit in reg_port reg_bridge transform; do \
	  grep -q "/$$unit.sv$$" $$folder/sim.f && grep -q "^ *$$unit u_$$unit ($$" $$top \
	    || missing="$$missing $$unit"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "n/a   $$label ($$design): the test does not apply, missing:$$missing"; touch $(REG_RESET_DIR)/failed; \
	  exit 0; \
	fi; \
	start=$$(date +%s); \
	timeout $(REG_RESET_SECONDS) $(call sim_run,$$folder/sim.f,reg_reset_tb,1ns/1ps,1,+period_ns=$(call design_view_of,period,$(REG_RESET_DESIGN_$(1))) +release=$$label) \
	  < /dev/null > $$folder/sim.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -m 5 '^REG RESET FAIL' $$folder/sim.log; \
	grep '^REG RESET NOT APPLICABLE' $$folder/sim.log; \
	if [ $$status -eq 0 ] && grep -qx 'REG RESET PASS' $$folder/sim.log && ! grep -q '^REG RESET FAIL' $$folder/sim.log; then \
	  echo "pass  $$label ($$design): $$(grep -m 1 "^REG RESET release $$label: " $$folder/sim.log | sed 's/^REG RESET release [^:]*: //') ($$seconds s)"; \
	elif grep -q '^REG RESET NOT APPLICABLE' $$folder/sim.log; then \
	  echo "n/a   $$label ($$design): the register map does not fit the test ($$folder/sim.log)"; touch $(REG_RESET_DIR)/failed; \
	else \
	  if [ $$status -eq 124 ]; then reason="time-out after $(REG_RESET_SECONDS) s"; \
	  elif ! grep -q "^REG RESET release $$label: " $$folder/sim.log; then reason="no summary, exit $$status"; \
	  else reason="$$(grep -c '^REG RESET FAIL' $$folder/sim.log) failure lines, exit $$status"; fi; \
	  grep -q "^REG RESET release $$label: " $$folder/sim.log || tail -n 5 $$folder/sim.log; \
	  echo "FAIL  $$label ($$design): $$reason ($$folder/sim.log, $$seconds s)"; touch $(REG_RESET_DIR)/failed; \
	fi
endef

define reg_reset_newline


endef

.PHONY: reg-reset-test reg-reset-test-case

reg-reset-test:
	@mkdir -p $(REG_RESET_DIR)
	@rm -f $(REG_RESET_DIR)/failed
	$(foreach release,$(REG_RESET_RELEASES),$(call reg_reset_release,$(release))$(reg_reset_newline))
	@test ! -e $(REG_RESET_DIR)/failed || { echo "reg-reset-test: not every release passes"; exit 1; }
	@echo "reg-reset-test: every release passes ($(subst _,.,$(REG_RESET_RELEASES)))"

# FAILING CASE
# request_released set in the port's reset and cleared at finish, as before
# the mend. The 2.0 run must report transfers performed twice, and every
# other failure line must be one that a held request taken again after the
# reset explains: a reg_ack after the reset, or a request that the bridge
# never saw performed after it.
REG_RESET_CASE      = tests/reg_reset/request_released_at_finish.sed
REG_RESET_CASE_DIR  = $(REG_RESET_DIR)/case
REG_RESET_CASE_PORT = rtl2/reg_port.sv
REG_RESET_CASE_LOG  = $(REG_RESET_CASE_DIR)/2_0/sim.log
REG_RESET_TAKEN_AGAIN = performed twice|performed after the reset|reg_ack after the reset|second reg_ack

reg-reset-test-case:
	@mkdir -p $(REG_RESET_CASE_DIR)
	sed -f $(REG_RESET_CASE) $(REG_RESET_CASE_PORT) > $(REG_RESET_CASE_DIR)/reg_port.sv
	@test "$$(diff $(REG_RESET_CASE_PORT) $(REG_RESET_CASE_DIR)/reg_port.sv | grep -c '^>')" -ge 7 \
	  && grep -A 4 '^    if (rst) begin$$' $(REG_RESET_CASE_DIR)/reg_port.sv | grep -qx "      request_released <= 1'b1;" \
	  && grep -A 1 '^      if (finish) begin$$' $(REG_RESET_CASE_DIR)/reg_port.sv | grep -qx "        request_released <= 1'b0;" \
	  && ! grep -q 'if (accept) begin' $(REG_RESET_CASE_DIR)/reg_port.sv \
	  || { echo "reg-reset: the case did not change request_released in $(REG_RESET_CASE_DIR)/reg_port.sv"; exit 1; }
	@! $(REG_RESET_MAKE) reg-reset-test REG_RESET_RELEASES=2_0 REG_RESET_DIR=$(REG_RESET_CASE_DIR) \
	  REG_RESET_REPLACE=$(REG_RESET_CASE_PORT)=$(REG_RESET_CASE_DIR)/reg_port.sv > $(REG_RESET_CASE_DIR)/make.log 2>&1 \
	  || { cat $(REG_RESET_CASE_DIR)/make.log; echo "reg-reset: the test passed the old port"; exit 1; }
	@grep '^FAIL' $(REG_RESET_CASE_DIR)/make.log
	@grep -q '^REG RESET release 2.0: .* errors$$' $(REG_RESET_CASE_LOG) \
	  || { echo "reg-reset: the case run did not finish, see $(REG_RESET_CASE_LOG)"; exit 1; }
	@grep -q '^REG RESET FAIL: performed twice: ' $(REG_RESET_CASE_LOG) \
	  || { echo "reg-reset: no transfer was performed twice, see $(REG_RESET_CASE_LOG)"; exit 1; }
	@! grep '^REG RESET FAIL: ' $(REG_RESET_CASE_LOG) | grep -v -E '^REG RESET FAIL: ($(REG_RESET_TAKEN_AGAIN)): |^REG RESET FAIL: [0-9]+ errors$$' \
	  || { echo "reg-reset: the case failed for another reason as well, see $(REG_RESET_CASE_LOG)"; exit 1; }
	@grep -m 3 '^REG RESET FAIL: performed twice: ' $(REG_RESET_CASE_LOG)
	@grep -o '^REG RESET FAIL: [^:]*' $(REG_RESET_CASE_LOG) | grep -v ' errors$$' | sort | uniq -c
	@echo "reg-reset-test-case: the old port performs a held request twice, $$(grep -c '^REG RESET FAIL: performed twice: ' $(REG_RESET_CASE_LOG)) times, and fails the test for no other reason"

endif
