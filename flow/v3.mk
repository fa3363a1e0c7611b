# RELEASE 3.0
# The 2.0 targets run again through a sub-make for the 150 MHz release: the
# 3.0 RTL and constraints, and placement and tree scripts that clock each
# SRAM from a gated branch of its own that starts at the root. The views,
# own checks and the idle power check follow SDC_FUNC, SDC_SHIFT and the
# design file, so they take the 3.0 constraints and the 6.667 ns period
# from these settings.

V3_DIR      ?= build/v3
V3_CONFIG    = signoff/stroke_gen_3_0.toml
V3_SDC_FUNC  = constraints/stroke_gen_3_0_func.sdc
V3_SDC_SHIFT = constraints/stroke_gen_3_0_shift.sdc

# Skew and latest insertion of each clock's registers and of the SRAM
# branches, in ns, as derived in the floorplan notes (Clock tree of release
# 3.0).
V3_CLOCK_TARGETS = clk_core slow 0.25 2.20 clk_core fast 0.10 0.90 \
	clk_cfg slow 0.10 1.50 clk_cfg fast 0.06 0.70
V3_MACRO_TARGETS = clk_core slow 0.30 1.05 clk_core fast 0.15 0.50

V3_SETTINGS = V2_DIR=$(V3_DIR) V2_DESIGN_JSON=design_3_0.json V2_CONFIG=$(V3_CONFIG) \
	SDC_FUNC=$(V3_SDC_FUNC) SDC_SHIFT=$(V3_SDC_SHIFT) \
	V2_PLACE_SCRIPT=flow/place_v3.tcl V2_CTS_SCRIPT=flow/cts_v3.tcl \
	OWN_SDC_FILES="$(V3_SDC_FUNC) $(V3_SDC_SHIFT)" \
	OWN_CLOCK_TARGETS="$(V3_CLOCK_TARGETS)" OWN_MACRO_TARGETS="$(V3_MACRO_TARGETS)"

V3_TARGETS = v3-synth v3-layout v3-mend v3-mend-compare v3-picture v3-equiv v3-equiv-mend v3-equiv-mend-case v3-equiv-synth v3-equiv-place v3-equiv-case \
	v3-views v3-own-checks v3-early v3-check-floorplan v3-power-report

.PHONY: $(V3_TARGETS) v3-signoff v3-ci-bench

$(V3_TARGETS): v3-%:
	@$(MAKE) --no-print-directory v2-$* $(V3_SETTINGS)

# The sign-off configuration reads its files from build/v3, so a run in
# another folder would judge another layout.
v3-signoff:
	@grep -q '^def = "$(V3_DIR)/mend/6_final.def"' $(V3_CONFIG) \
	  || { echo "v3: $(V3_CONFIG) does not read its layout from $(V3_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory v2-signoff $(V3_SETTINGS)

# CONTINUOUS INTEGRATION
v3-ci-bench: blank-source
	$(SIGNOFF) run $(V3_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(V3_DIR)/ci_bench

# The bench runs of 2.0 and 3.0 at two setup multipliers (interval 40), each
# at its release's clock.
.PHONY: v2-bench-sm2 v3-bench-sm2

v2-bench-sm2: blank-source
	@$(MAKE) --no-print-directory bench DESIGN_JSON=design_2_0.json BENCH_DIR=build/v2/sim_sm2 \
	  BENCH_EXTRA_FILES=tests/cases/setup_multipliers_2.sv BENCH_EXTRA_TOPS="--top setup_multipliers_2"

v3-bench-sm2: blank-source
	@$(MAKE) --no-print-directory bench DESIGN_JSON=design_3_0.json BENCH_DIR=$(V3_DIR)/sim_sm2 \
	  BENCH_EXTRA_FILES=tests/cases/setup_multipliers_2.sv BENCH_EXTRA_TOPS="--top setup_multipliers_2"

# RELEASE RUN
# The release bars on the layout that make v3-signoff has judged, after its
# record is written. Nothing may be open.
.PHONY: v3-release-run

v3-release-run:
	$(SIGNOFF) run $(V3_CONFIG) $(SIGNOFF_JOBS) --release --out $(V3_DIR)/signoff_release

# LEF AGAINST RELEASE 2.0
# The 3.0 LEF must have the size, pins, shapes and obstructions of 2.0's.
# The case moves one pin of 2.0's LEF and must fail.
V3_LEF_CASE = tests/cases/views/lef_pin_moved.sed

.PHONY: v3-lef-compare v3-lef-compare-case

# Both read the views that make v2-views and make v3-views have built.
V2_LEF = build/v2/views/stroke_gen.lef

v3-lef-compare:
	@test -f $(V2_LEF) -a -f $(V3_DIR)/views/stroke_gen.lef || { echo "v3: no LEF of 2.0 or 3.0 to compare"; exit 1; }
	$(LAYOUT_PYTHON) flow/lef_compare.py $(V2_LEF) $(V3_DIR)/views/stroke_gen.lef

v3-lef-compare-case:
	@test -f $(V2_LEF) || { echo "v3: no LEF of 2.0"; exit 1; }
	@mkdir -p $(V3_DIR)/cases
	sed -f $(V3_LEF_CASE) $(V2_LEF) > $(V3_DIR)/cases/lef_pin_moved.lef
	@if $(LAYOUT_PYTHON) flow/lef_compare.py $(V2_LEF) $(V3_DIR)/cases/lef_pin_moved.lef \
	    > $(V3_DIR)/cases/lef_pin_moved.log 2>&1; then \
	  echo "v3: the LEF compare passed a LEF with a pin moved"; exit 1; \
	fi
	@grep '^lef_compare: pin dac_x\[0\] differs' $(V3_DIR)/cases/lef_pin_moved.log \
	  || { echo "v3: the LEF compare failed for another reason, see $(V3_DIR)/cases/lef_pin_moved.log"; exit 1; }

# PATH CLASSES
# Setup slack of every endpoint at 6.667 ns by path class, read from the
# sign-off databases of 2.0 and 3.0 with their extracted slow-corner
# parasitics and the 3.0 constraints, as in the timing plan.
V3_SLACK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

.PHONY: v3-path-classes

v3-path-classes:
	@for release in v2 v3; do \
	  folder=build/$$release/signoff_full; \
	  test -f $$folder/layout/final.odb -a -f $$folder/parasitics/slow_1p08V_125C.spef \
	    || { echo "v3: no sign-off database in $$folder"; exit 1; }; \
	  SLACK_LIBS="$(V3_SLACK_LIBS)" SLACK_ODB=$$folder/layout/final.odb \
	    SLACK_SPEF=$$folder/parasitics/slow_1p08V_125C.spef SLACK_SDC=$(V3_SDC_FUNC) \
	    SLACK_OUT=$(V3_DIR)/endpoint_slack_$$release.tsv \
	    $(OPENROAD) -threads 4 -no_init -exit scripts/endpoint_slack.tcl > $(V3_DIR)/endpoint_slack_$$release.log 2>&1 \
	    || { tail -5 $(V3_DIR)/endpoint_slack_$$release.log; exit 1; }; \
	done
	@python3 scripts/path_classes.py "2.0 at 6.667 ns=$(V3_DIR)/endpoint_slack_v2.tsv" \
	  "3.0=$(V3_DIR)/endpoint_slack_v3.tsv" | tee $(V3_DIR)/path_classes.txt

# UNIT TEST OF THE SETUP MULTIPLIER
# The bench sees the multiplier only through the warped steps, whose
# rounding hides an error in the lowest bit of a warp value, so mutant 15
# of the 3.0 draw (a bit of a slice product stuck at 1) survives it. This
# test checks every result against c + floor(a * b / 2^39) over 20,000
# operand sets, and the case applies that mutant, which must fail it.
V3_UNIT_DIR = $(V3_DIR)/unit
V3_MULTIPLIER_TB = tests/unit/setup_multiplier_tb.sv
V3_MULTIPLIER_CASE = tests/cases/unit/multiplier_product_2_bit_11.sed

.PHONY: v3-multiplier-test v3-multiplier-test-case

v3-multiplier-test:
	@mkdir -p $(V3_UNIT_DIR)/good
	@printf '%s\n' rtl3/setup_multiplier.sv $(V3_MULTIPLIER_TB) > $(V3_UNIT_DIR)/good/sim.f
	@$(call sim_run,$(V3_UNIT_DIR)/good/sim.f,setup_multiplier_tb,1ns/1ps,1,) > $(V3_UNIT_DIR)/good/sim.log 2>&1 \
	  || { tail -5 $(V3_UNIT_DIR)/good/sim.log; echo "v3: the setup multiplier's unit test failed"; exit 1; }
	@grep -q '^MULTIPLIER PASS' $(V3_UNIT_DIR)/good/sim.log \
	  || { echo "v3: the unit test printed no verdict, see $(V3_UNIT_DIR)/good/sim.log"; exit 1; }
	@grep '^MULTIPLIER checked' $(V3_UNIT_DIR)/good/sim.log

v3-multiplier-test-case:
	@mkdir -p $(V3_UNIT_DIR)/case
	sed -f $(V3_MULTIPLIER_CASE) rtl3/setup_multiplier.sv > $(V3_UNIT_DIR)/case/setup_multiplier.sv
	@! cmp -s rtl3/setup_multiplier.sv $(V3_UNIT_DIR)/case/setup_multiplier.sv \
	  || { echo "v3: the case changed nothing in the multiplier"; exit 1; }
	@printf '%s\n' $(V3_UNIT_DIR)/case/setup_multiplier.sv $(V3_MULTIPLIER_TB) > $(V3_UNIT_DIR)/case/sim.f
	@if $(call sim_run,$(V3_UNIT_DIR)/case/sim.f,setup_multiplier_tb,1ns/1ps,1,) > $(V3_UNIT_DIR)/case/sim.log 2>&1; then \
	  echo "v3: the unit test passed a multiplier with a product bit stuck at 1"; exit 1; \
	fi
	@grep -q 'results wrong' $(V3_UNIT_DIR)/case/sim.log \
	  || { echo "v3: the unit test failed for another reason, see $(V3_UNIT_DIR)/case/sim.log"; exit 1; }
	@grep '^MULTIPLIER checked' $(V3_UNIT_DIR)/case/sim.log
	@echo "v3: the unit test fails on the mutated multiplier as it must"

# RELEASE 3.0.1 AGAINST RUN 025
# Release 3.0.1 is the layout of 3.0 signed off with the corrected bench, so
# every hand-off view must equal the one of run 025, whose digests are kept
# in runs/ (GDS dates left out). The case moves one point of the GDS and
# must fail on that file alone.
V3_VIEW_DIGESTS = runs/025-release-3.0-views.sha256
V3_GDS_CASE = tests/cases/views/gds_shape_moved.py

.PHONY: v3-release-compare v3-release-compare-case

v3-release-compare:
	$(LAYOUT_PYTHON) flow/view_digests.py $(V3_DIR)/views --check $(V3_VIEW_DIGESTS)

v3-release-compare-case:
	@test -f $(V3_DIR)/views/stroke_gen.gds || { echo "v3: no 3.0 views to compare"; exit 1; }
	@rm -rf $(V3_DIR)/cases/views_moved && mkdir -p $(V3_DIR)/cases/views_moved
	@for view in $(V3_DIR)/views/*.*; do ln -s $$(realpath $$view) $(V3_DIR)/cases/views_moved/; done
	@rm $(V3_DIR)/cases/views_moved/stroke_gen.gds
	$(LAYOUT_PYTHON) $(V3_GDS_CASE) $(V3_DIR)/views/stroke_gen.gds $(V3_DIR)/cases/views_moved/stroke_gen.gds
	@if $(LAYOUT_PYTHON) flow/view_digests.py $(V3_DIR)/cases/views_moved --check $(V3_VIEW_DIGESTS) \
	    > $(V3_DIR)/cases/views_moved.log 2>&1; then \
	  echo "v3: the view compare passed a GDS with a point moved"; exit 1; \
	fi
	@grep -qx 'view_digests: stroke_gen.gds differs' $(V3_DIR)/cases/views_moved.log \
	  && grep -q ', 1 misses$$' $(V3_DIR)/cases/views_moved.log \
	  || { echo "v3: the view compare failed for another reason, see $(V3_DIR)/cases/views_moved.log"; exit 1; }
	@echo "v3: the view compare fails on the GDS with a point moved, as it must"
