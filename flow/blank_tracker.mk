# EDGE ORDER OF THE BLANK TRACKER
# Short runs of regport,blank_commit, whose 138 CONTROL writes are each
# held to the handshake table, at clocks that put clk_core edges close to
# clk_cfg edges. The bench's clk_cfg phase follows the seed (1 + (seed mod 13)
# x 1.37 ns), so the offsets are known:
#   6.667 ns, seed 1   clk_core at 6.668 ns, edges drift 4 ps a clk_cfg cycle,
#                      so some fall 1 to 10 ps after and before a clk_cfg edge
#   6.650 ns, seed 4   edges 5 ps before a clk_cfg edge, never just after
#   8.70 ns, seed 2    edges exactly 10 ps after a clk_cfg edge, the settle
#                      wait of the bench as first written
# Each run must pass with a non-zero count of its kind in the tracker's
# figures. Two runs are repeated with another settle wait and must give the
# same log.
TRACKER_DIR = build/blank_tracker
TRACKER_RUN = +test=regport,blank_commit

.PHONY: blank-edge-order blank-tracker-cases

# $(call tracker_sim,NAME,DESIGN_JSON,PERIOD,PLUSARGS,DEFINES) runs the
# bench into TRACKER_DIR/NAME/run.log and leaves the shell variable status.
define tracker_sim
mkdir -p $(TRACKER_DIR)/$(1); \
{ echo +define+FUNCTIONAL; $(if $(5),printf '%s\n' $(5);) printf -- '-v %s\n' $(SIM_MODELS); \
  tclsh scripts/design_json.tcl bench_list $(2); } > $(TRACKER_DIR)/$(1)/bench.f; \
$(call sim_run,$(TRACKER_DIR)/$(1)/bench.f,$(call design_view_of,bench_top,$(2)),$(call design_view_of,bench_timescale,$(2)),1,$(4) +period_ns=$(3)) \
  < /dev/null > $(TRACKER_DIR)/$(1)/run.log 2>&1; status=$$?
endef

# $(call tracker_near,NAME,DESIGN_JSON,PERIOD,SEED,FIELD,DEFINES) passes a
# run whose figure FIELD (before, at, after or exact) is above zero.
define tracker_near
@$(call tracker_sim,$(1),$(2),$(3),$(TRACKER_RUN) +seed=$(4),$(6)); \
log=$(TRACKER_DIR)/$(1)/run.log; \
figures=$$(sed -n 's/^BLANK: clk_core edges near a clk_cfg edge: \([0-9]*\) up to 10 ps before, \([0-9]*\) at, \([0-9]*\) up to 10 ps after (\([0-9]*\) exactly 10 ps after)$$/\1 \2 \3 \4/p' $$log); \
set -- $$figures; \
case $(5) in before) count=$$1;; at) count=$$2;; after) count=$$3;; exact) count=$$4;; esac; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && [ $$# -eq 4 ] && [ "$$count" -gt 0 ]; then \
  echo "pass  $(1)  $(3) ns seed $(4): $$1 before, $$2 at, $$3 after, $$4 exactly 10 ps after"; \
else \
  echo "FAIL  $(1)  $(3) ns seed $(4), no pass with clk_core edges $(5) ($$log)"; grep -E '^BENCH|blank:' $$log | head -n 5; \
  touch $(TRACKER_DIR)/failed; \
fi
endef

# $(call tracker_same,NAME,OTHER) passes when both runs gave the same log.
define tracker_same
@if cmp -s $(TRACKER_DIR)/$(1)/run.log $(TRACKER_DIR)/$(2)/run.log; then \
  echo "pass  $(2)  the same log as $(1)"; \
else \
  echo "FAIL  $(2)  the log differs from $(1)"; touch $(TRACKER_DIR)/failed; \
fi
endef

blank-edge-order: blank-source
	@rm -f $(TRACKER_DIR)/failed
	$(call tracker_near,3_0_after,design_3_0.json,6.667,1,after,)
	$(call tracker_near,3_0_before,design_3_0.json,6.650,4,before,)
	$(call tracker_near,2_0_exact,design_2_0.json,8.70,2,exact,)
	$(call tracker_near,3_0_after_settle,design_3_0.json,6.667,1,after,+define+BLANK_SETTLE_NS=1.0)
	$(call tracker_same,3_0_after,3_0_after_settle)
	$(call tracker_near,2_0_exact_settle,design_2_0.json,8.70,2,exact,+define+BLANK_SETTLE_NS=0.001)
	$(call tracker_same,2_0_exact,2_0_exact_settle)
	@test ! -e $(TRACKER_DIR)/failed

# FAILING CASES
# Builds of the tracker that must fail, each for its own reason:
#   the write edge on the 5th clk_core edge after the take, one late, on the
#   2.0 RTL at 8.70 ns and the 3.0 RTL at 6.667 ns (a lit step drawn dark)
#   reg_ack expected at the 4th clk_cfg edge after the acknowledge level, one
#   late, on the 3.0 RTL at 6.667 ns
# $(call tracker_case,NAME,DESIGN_JSON,PERIOD,DEFINE,MESSAGE)
define tracker_case
@$(call tracker_sim,$(1),$(2),$(3),+test=review$(comma)blank_list,$(4)); \
log=$(TRACKER_DIR)/$(1)/run.log; \
if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && grep -q -- '$(5)' $$log; then \
  echo "pass  $(1)  fails as it must: $$(grep -m 1 -o -- '$(5).*' $$log)"; \
else \
  echo "FAIL  $(1)  did not fail with '$(5)' ($$log)"; touch $(TRACKER_DIR)/failed; \
fi
endef
comma := ,

blank-tracker-cases: blank-source
	@rm -f $(TRACKER_DIR)/failed
	$(call tracker_case,2_0_write_edge_5,design_2_0.json,8.70,+define+BLANK_WRITE_EDGE=5,model (101$(comma) 0$(comma) 3000))
	$(call tracker_case,3_0_write_edge_5,design_3_0.json,6.667,+define+BLANK_WRITE_EDGE=5,model (10[0-9]$(comma) 0$(comma) 3000))
	$(call tracker_case,3_0_ack_edges_4,design_3_0.json,6.667,+define+BLANK_ACK_EDGES=4,blank: reg_ack rose at clk_cfg edge [0-9]*$(comma) the handshake table gives)
	@test ! -e $(TRACKER_DIR)/failed
