# RELEASE 5.0
# The area recovery of 2.0 at 115 MHz: the 2.0 targets run again through a
# sub-make with the 5.0 RTL and the 512x32 SRAMs of 2.0. The floorplan,
# grid, placement and route scripts are those of 4.0, which compute the
# outline from the netlist, take each SRAM master by query and place the
# pins on the new edges. The clock tree is that of 2.0, whose outline is
# within a few percent of 5.0's (floorplan notes, Release 5.0).

V5_DIR    ?= build/v5
V5_CONFIG  = signoff/stroke_gen_5_0.toml

V5_SDC_FUNC  = constraints/stroke_gen_func.sdc
V5_SDC_SHIFT = constraints/stroke_gen_shift.sdc

V5_SETTINGS = V2_DIR=$(V5_DIR) V2_DESIGN_JSON=design_5_0.json V2_CONFIG=$(V5_CONFIG) \
	SRAM_MASTERS="$(SRAM)" \
	LAYOUT_FLOORPLAN_SCRIPT=flow/floorplan_v4.tcl LAYOUT_PDN_SCRIPT=flow/pdn_v4.tcl \
	LAYOUT_ROUTE_SCRIPT=flow/route_v4.tcl LAYOUT_OUTLINE=flow/outline_v5.tcl ROUTE_NO_OVERFLOW=1 ROUTE_METAL2_ADJUSTMENT=0.50 \
	LAYOUT_FLOORPLAN_INPUTS="flow/outline_v5.tcl flow/pin_places.tcl" \
	V2_PLACE_SCRIPT=flow/place_v4.tcl V2_CTS_SCRIPT=flow/cts_v5.tcl V2_PLACE_INPUTS=flow/spare_plan_v2.py \
	PLACE_CAPTURE_AT_SRAMS=0 \
	POWER_SOURCES=signoff/stroke_gen_5_0.sources.toml \
	V2_PIN_PLACES=$(V5_DIR)/layout/pin_places_scaled.tcl EQUIV_CASE=$(V5_EQUIV_CASE) \
	OWN_SDC_FILES="$(V5_SDC_FUNC) $(V5_SDC_SHIFT)"

# The equivalence case of 5.0 turns a nand of the step engine's datapath
# into a nor. The prover gives no answer on it (exit 2, no relation found
# between the registers), as on the and-to-or case of the earlier releases
# and with the resets named, so the case fails and stands in signoff/pending.
V5_EQUIV_CASE = tests/cases/equiv/step_nand_to_nor.sed

V5_TARGETS = v5-synth v5-layout v5-mend v5-mend-compare v5-picture v5-equiv v5-equiv-mend v5-equiv-mend-case v5-equiv-synth v5-equiv-place v5-equiv-case \
	v5-views v5-own-checks v5-early v5-check-floorplan v5-power-report

.PHONY: $(V5_TARGETS)

$(V5_TARGETS): v5-%:
	@$(MAKE) --no-print-directory v2-$* $(V5_SETTINGS)

.PHONY: v5-signoff v5-release-run

v5-signoff: blank-source
	@grep -q '^def = "$(V5_DIR)/mend/6_final.def"' $(V5_CONFIG) \
	  || { echo "v5: $(V5_CONFIG) does not read its layout from $(V5_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory v2-signoff $(V5_SETTINGS)

v5-release-run:
	$(SIGNOFF) run $(V5_CONFIG) $(SIGNOFF_JOBS) --release --out $(V5_DIR)/signoff_release

.PHONY: v5-power-sources

v5-power-sources: v5-layout
	$(LAYOUT_PYTHON) flow/power_sources.py $(V5_DIR)/layout/6_final.def signoff/stroke_gen_5_0.sources.toml

# LAYOUT STAGES
V5_STAGES = 1_floorplan 2_pdn 3_place 4_cts 5_route 6_final

.PHONY: $(addprefix v5-,$(V5_STAGES))

$(addprefix v5-,$(V5_STAGES)): v5-%: v5-synth
	@$(MAKE) --no-print-directory $(V5_DIR)/layout/$*.odb $(V5_SETTINGS) \
	  LAYOUT_DIR=$(V5_DIR)/layout LAYOUT_NETLIST=$(V5_DIR)/synth/stroke_gen.v \
	  LAYOUT_PLACE_SCRIPT=flow/place_v4.tcl LAYOUT_CTS_SCRIPT=flow/cts_v5.tcl \
	  LAYOUT_PLACE_INPUTS=flow/spare_plan_v2.py LAYOUT_EXTRA_ENV=SPARE_PYTHON=$(LAYOUT_PYTHON)

# AREA
# The cell map of a release by unit, from a synthesis with module borders
# kept, and the synthesized standard-cell area of 5.0 against 2.0's.
V5_MAP_DIR = $(V5_DIR)/unit_map

.PHONY: v5-unit-map v2-unit-map v5-area v5-area-case

# The target of 5.0: at least 10 % under the frozen 2.0 netlist, both at the
# slow corner with the one synthesis script.
V5_AREA_SAVING_PERCENT = 10

v5-area:
	@$(MAKE) --no-print-directory v2-synth
	@$(MAKE) --no-print-directory v5-synth
	@python3 scripts/synth_area.py $(V5_DIR)/synth/cell_usage.txt build/v2/synth/cell_usage.txt $(V5_AREA_SAVING_PERCENT)

# The check must refuse the 2.0 netlist itself.
v5-area-case:
	@$(MAKE) --no-print-directory v2-synth
	@! python3 scripts/synth_area.py build/v2/synth/cell_usage.txt build/v2/synth/cell_usage.txt $(V5_AREA_SAVING_PERCENT)


v5-unit-map:
	@$(MAKE) --no-print-directory unit-map UNIT_MAP_JSON=design_5_0.json UNIT_MAP_DIR=$(V5_DIR)/unit_map_5_0

v2-unit-map:
	@$(MAKE) --no-print-directory unit-map UNIT_MAP_JSON=design_2_0.json UNIT_MAP_DIR=$(V5_DIR)/unit_map_2_0

.PHONY: unit-map

# The script is the synthesis script with module borders kept.
SYNTH_UNITS_SCRIPT = tools/synth_units.tcl
define synth_units_run
	RTL_LIST=$(1) SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS) SYNTH_DIR=$(2) \
	SLOW_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) \
	SDC_FUNC=$(SDC_FUNC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	$(SYNTH) $(SYNTH_UNITS_SCRIPT) > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
endef

unit-map:
	@mkdir -p $(UNIT_MAP_DIR)
	@tclsh scripts/design_json.tcl rtl_list $(UNIT_MAP_JSON) > $(UNIT_MAP_DIR)/rtl.f
	$(call synth_units_run,$(UNIT_MAP_DIR)/rtl.f,$(UNIT_MAP_DIR))
	python3 scripts/unit_map.py $(UNIT_MAP_DIR)/cell_usage.txt stroke_gen | tee $(UNIT_MAP_DIR)/unit_map.txt

# CONTINUOUS INTEGRATION
.PHONY: v5-ci-bench v5-bench-sm2

v5-ci-bench: blank-source
	$(SIGNOFF) run $(V5_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(V5_DIR)/ci_bench

v5-bench-sm2: blank-source
	@$(MAKE) --no-print-directory bench DESIGN_JSON=design_5_0.json BENCH_DIR=$(V5_DIR)/sim_sm2 \
	  BENCH_EXTRA_FILES=tests/cases/setup_multipliers_2.sv BENCH_EXTRA_TOPS="--top setup_multipliers_2"
