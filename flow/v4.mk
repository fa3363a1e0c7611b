# RELEASE 4.0
# The long-list derivative at 115 MHz: the 2.0 targets run again through a
# sub-make with the 4.0 RTL, both SRAM masters, and layout scripts that
# compute the outline from the netlist and take each SRAM master by query.

V4_DIR    ?= build/v4
V4_CONFIG  = signoff/stroke_gen_4_0.toml
LIST_SRAM  = RM_IHPSG13_1P_1024x32_c2_bm_bist

V4_SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/$(LIST_SRAM)_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
V4_FAST_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_sram/lib/$(LIST_SRAM)_fast_1p32V_m55C.lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
V4_SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/$(LIST_SRAM).v \
	$(KIT)/sg13g2_sram/verilog/$(SRAM).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

V4_SDC_FUNC  = constraints/stroke_gen_func.sdc
V4_SDC_SHIFT = constraints/stroke_gen_shift.sdc

# Skew and latest arrival of the SRAM clock pins, in ns, judged apart from
# the registers (floorplan notes, Clock tree of release 4.0). The registers
# keep the 2.0 targets.
V4_MACRO_TARGETS = clk_core slow 0.30 2.00 clk_core fast 0.12 0.90

# The stage scripts read the SRAM masters from the environment. The grid,
# and so the chip's landing points, and the pins are the 4.0 floorplan's.
V4_SETTINGS = V2_DIR=$(V4_DIR) V2_DESIGN_JSON=design_4_0.json V2_CONFIG=$(V4_CONFIG) \
	SLOW_LIBS="$(V4_SLOW_LIBS)" FAST_LIBS="$(V4_FAST_LIBS)" SIM_MODELS="$(V4_SIM_MODELS)" \
	SRAM_MASTERS="$(LIST_SRAM) $(SRAM)" \
	LAYOUT_FLOORPLAN_SCRIPT=flow/floorplan_v4.tcl LAYOUT_PDN_SCRIPT=flow/pdn_v4.tcl \
	LAYOUT_ROUTE_SCRIPT=flow/route_v4.tcl \
	LAYOUT_FLOORPLAN_INPUTS="flow/outline_v4.tcl flow/pin_places.tcl" \
	V2_PLACE_SCRIPT=flow/place_v4.tcl V2_CTS_SCRIPT=flow/cts_v4.tcl V2_PLACE_INPUTS=flow/spare_plan_v2.py \
	POWER_SOURCES=signoff/stroke_gen_4_0.sources.toml \
	V2_PIN_PLACES=$(V4_DIR)/layout/pin_places_scaled.tcl \
	OWN_SDC_FILES="$(V4_SDC_FUNC) $(V4_SDC_SHIFT)" OWN_MACRO_TARGETS="$(V4_MACRO_TARGETS)"

V4_TARGETS = v4-synth v4-layout v4-mend v4-mend-compare v4-picture v4-equiv v4-equiv-mend v4-equiv-mend-case v4-equiv-synth v4-equiv-place v4-equiv-case \
	v4-views v4-own-checks v4-early v4-check-floorplan v4-power-report

.PHONY: $(V4_TARGETS)

$(V4_TARGETS): v4-%:
	@$(MAKE) --no-print-directory v2-$* $(V4_SETTINGS)

# The sign-off configuration reads its files from build/v4.
.PHONY: v4-signoff v4-release-run

v4-signoff: list1024-source
	@grep -q '^def = "$(V4_DIR)/mend/6_final.def"' $(V4_CONFIG) \
	  || { echo "v4: $(V4_CONFIG) does not read its layout from $(V4_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory v2-signoff $(V4_SETTINGS)

# The release bars on the layout that make v4-signoff has judged, after its
# record is written.
v4-release-run:
	$(SIGNOFF) run $(V4_CONFIG) $(SIGNOFF_JOBS) --release --out $(V4_DIR)/signoff_release

# The chip's landing points follow the 4.0 grid. The file in signoff/ is
# written from the final DEF and checked against it at sign-off.
.PHONY: v4-power-sources

v4-power-sources: v4-layout
	$(LAYOUT_PYTHON) flow/power_sources.py $(V4_DIR)/layout/6_final.def signoff/stroke_gen_4_0.sources.toml

# LAYOUT STAGES
# One stage and those before it, for judging a change early.
V4_STAGES = 1_floorplan 2_pdn 3_place 4_cts 5_route 6_final

.PHONY: $(addprefix v4-,$(V4_STAGES))

$(addprefix v4-,$(V4_STAGES)): v4-%: v4-synth
	@$(MAKE) --no-print-directory $(V4_DIR)/layout/$*.odb $(V4_SETTINGS) \
	  LAYOUT_DIR=$(V4_DIR)/layout LAYOUT_NETLIST=$(V4_DIR)/synth/stroke_gen.v \
	  LAYOUT_PLACE_SCRIPT=flow/place_v4.tcl LAYOUT_CTS_SCRIPT=flow/cts_v4.tcl \
	  LAYOUT_PLACE_INPUTS=flow/spare_plan_v2.py LAYOUT_EXTRA_ENV=SPARE_PYTHON=$(LAYOUT_PYTHON)

# CONTINUOUS INTEGRATION
.PHONY: v4-ci-bench

v4-ci-bench: list1024-source
	$(SIGNOFF) run $(V4_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(V4_DIR)/ci_bench

# The bench at two setup multipliers (interval 40).
.PHONY: v4-bench-sm2

v4-bench-sm2: list1024-source
	@$(MAKE) --no-print-directory bench DESIGN_JSON=design_4_0.json BENCH_DIR=$(V4_DIR)/sim_sm2 \
	  SRAM_MASTERS="$(LIST_SRAM) $(SRAM)" \
	  BENCH_EXTRA_FILES=tests/cases/setup_multipliers_2.sv BENCH_EXTRA_TOPS="--top setup_multipliers_2"
