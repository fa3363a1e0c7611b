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

V3_TARGETS = v3-synth v3-layout v3-picture v3-equiv v3-equiv-case v3-views v3-own-checks \
	v3-early v3-ci-bench v3-check-floorplan v3-power-report

.PHONY: $(V3_TARGETS) v3-signoff

$(V3_TARGETS): v3-%:
	@$(MAKE) --no-print-directory v2-$* $(V3_SETTINGS)

# The sign-off configuration reads its files from build/v3, so a run in
# another folder would judge another layout.
v3-signoff:
	@grep -q '^def = "$(V3_DIR)/layout/6_final.def"' $(V3_CONFIG) \
	  || { echo "v3: $(V3_CONFIG) does not read its layout from $(V3_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory v2-signoff $(V3_SETTINGS)
