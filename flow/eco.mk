# FUNCTIONAL ECO
# A change after release is made on the released layout. Its RTL, model and
# testbench changes stand as patches in eco/NAME/, which are applied to a
# copy of rtl/, model/ and tb/ under build/; the released sources stay as
# they are, so the base layout still rebuilds.

ECO_NAME       ?= intensity_limit
ECO_PATCH_DIR   = eco/$(ECO_NAME)
ECO_DIR         = build/eco/$(ECO_NAME)
ECO_SRC         = $(ECO_DIR)/src
ECO_DESIGN_JSON = $(ECO_PATCH_DIR)/design.json
ECO_PATCHES     = $(wildcard $(ECO_PATCH_DIR)/rtl.patch) $(wildcard $(ECO_PATCH_DIR)/model.patch) \
	$(wildcard $(ECO_PATCH_DIR)/tb.patch)
ECO_BASE_FILES  = $(sort $(wildcard rtl/* model/* tb/*))
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/stroke_gen.v
ECO_RTL_LIST    = $(ECO_SYNTH_DIR)/rtl.f
ECO_SIGNOFF_CONFIG = signoff/stroke_gen_$(ECO_NAME).toml

.PHONY: eco-source eco-synth eco-bench eco-model-test

# PATCHED SOURCES
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$@,$(ECO_BASE_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $@
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# SYNTHESIS OF THE PATCHED RTL
# The base's synthesis script, unchanged, on the patched copy.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.stamp: $(ECO_SRC)/applied FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	@tclsh scripts/design_json.tcl rtl_list $(ECO_DESIGN_JSON) > $(ECO_RTL_LIST)
	$(call content_stamp,$@,$(ECO_RTL_LIST) $(call design_view_of,files,$(ECO_DESIGN_JSON)) $(SDC_FUNC) $(TOOL_FILES) $(SLOW_LIBS) $(TECH_LEF),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(ECO_RTL_LIST),$(ECO_SYNTH_DIR))

# MODEL OF THE CHANGE
eco-model-test: eco-source
	$(MAKE) --no-print-directory model-test MODEL_ROOT=$(ECO_SRC) MODEL_DIR=$(ECO_DIR)/model

# TESTBENCH OF THE CHANGE
# The sign-off bench of the ECO's configuration, as CI runs it.
eco-bench: eco-source
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(ECO_DIR)/ci_bench

# CONES
# The changed and new registers' fan-in cones, from the base and the patched
# synthesis, for the patch stage.
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_CONES      = $(ECO_LAYOUT_DIR)/eco_cones.tcl
ECO_LIBERTY    = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

$(ECO_CONES).inputs: layout-force $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.v flow/eco_cones.py
	@mkdir -p $(ECO_LAYOUT_DIR)
	@new=$@.new.$$$$; sha256sum $(filter-out layout-force,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(ECO_CONES): $(ECO_CONES).inputs
	$(LAYOUT_PYTHON) flow/eco_cones.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --final $(LAYOUT_DIR)/6_final.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@ > $(ECO_LAYOUT_DIR)/eco_cones.log
	@head -n 1 $(ECO_LAYOUT_DIR)/eco_cones.log

# ECO STAGES
# Each stage starts from the one before, the first from the base's final
# database, and saves its own.
ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT_DIR) NETLIST=$(ECO_SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	PNR_SETTINGS=$(PNR_SETTINGS) ECO_BASE_DB=$(LAYOUT_DIR)/6_final.odb ECO_PATCH=$(ECO_CONES)
ECO_COMMON = flow/setup.tcl flow/eco_setup.tcl $(LAYOUT_SDC) $(PNR_SETTINGS)

define eco_stage
	@test -n "$(PNR)" || { echo "eco: PNR names no layout tool (see tools/)"; exit 1; }
	@echo "eco: $(1) ..."
	@rm -f $(ECO_LAYOUT_DIR)/$(1).odb
	@start=$$(date +%s); \
	if $(ECO_ENV) $(3) $(PNR) $(2) > $(ECO_LAYOUT_DIR)/$(1).log 2>&1; then \
		echo "eco: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(ECO_LAYOUT_DIR)/$(1).log; \
		echo "eco: $(1) failed, see $(ECO_LAYOUT_DIR)/$(1).log"; \
		rm -f $(ECO_LAYOUT_DIR)/$(1).odb; exit 1; \
	fi
endef

define eco_inputs
	@mkdir -p $(ECO_LAYOUT_DIR)
	@new=$@.new.$$$$; sha256sum $(filter-out layout-force,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: eco-layout

eco-layout: $(ECO_LAYOUT_DIR)/6_final.gds

$(ECO_LAYOUT_DIR)/eco_1_patch.inputs: layout-force $(LAYOUT_DIR)/6_final.odb $(ECO_CONES) $(ECO_COMMON) \
		flow/eco_patch.tcl
	$(eco_inputs)
$(ECO_LAYOUT_DIR)/eco_1_patch.odb: $(ECO_LAYOUT_DIR)/eco_1_patch.inputs
	$(call eco_stage,eco_1_patch,flow/eco_patch.tcl)

$(ECO_LAYOUT_DIR)/eco_2_route.inputs: layout-force $(ECO_LAYOUT_DIR)/eco_1_patch.odb $(ECO_COMMON) flow/eco_route.tcl
	$(eco_inputs)
$(ECO_LAYOUT_DIR)/eco_2_route.odb: $(ECO_LAYOUT_DIR)/eco_2_route.inputs
	$(call eco_stage,eco_2_route,flow/eco_route.tcl)

# Timing and hold repair twice, each from a database read afresh: estimates
# in the session that routed the repairs read up to 0.3 ns better than
# sign-off, those of a new session within 0.1 ns.
$(ECO_LAYOUT_DIR)/eco_3_repair.inputs: layout-force $(ECO_LAYOUT_DIR)/eco_2_route.odb $(ECO_COMMON) flow/eco_repair.tcl
	$(eco_inputs)
$(ECO_LAYOUT_DIR)/eco_3_repair.odb: $(ECO_LAYOUT_DIR)/eco_3_repair.inputs
	$(call eco_stage,eco_3_repair,flow/eco_repair.tcl,ECO_FROM=eco_2_route ECO_STAGE=eco_3_repair ECO_SETUP_MARGIN=0.1)

$(ECO_LAYOUT_DIR)/eco_4_repair.inputs: layout-force $(ECO_LAYOUT_DIR)/eco_3_repair.odb $(ECO_COMMON) flow/eco_repair.tcl
	$(eco_inputs)
$(ECO_LAYOUT_DIR)/eco_4_repair.odb: $(ECO_LAYOUT_DIR)/eco_4_repair.inputs
	$(call eco_stage,eco_4_repair,flow/eco_repair.tcl,ECO_FROM=eco_3_repair ECO_STAGE=eco_4_repair ECO_SETUP_MARGIN=0.1)

$(ECO_LAYOUT_DIR)/eco_5_antenna.inputs: layout-force $(ECO_LAYOUT_DIR)/eco_4_repair.odb $(ECO_COMMON) flow/eco_antenna.tcl
	$(eco_inputs)
$(ECO_LAYOUT_DIR)/eco_5_antenna.odb: $(ECO_LAYOUT_DIR)/eco_5_antenna.inputs
	$(call eco_stage,eco_5_antenna,flow/eco_antenna.tcl)

$(ECO_LAYOUT_DIR)/6_final.inputs: layout-force $(ECO_LAYOUT_DIR)/eco_5_antenna.odb $(ECO_COMMON) flow/eco_finish.tcl
	$(eco_inputs)
$(ECO_LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.v &: \
		$(ECO_LAYOUT_DIR)/6_final.inputs
	$(call eco_stage,6_final,flow/eco_finish.tcl)

$(ECO_LAYOUT_DIR)/6_final.gds.inputs: layout-force $(ECO_LAYOUT_DIR)/6_final.def flow/gds_merge.py
	$(eco_inputs)
$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_LAYOUT_DIR)/6_final.gds.inputs
	@echo "eco: GDS merge ..."
	@$(LAYOUT_PYTHON) flow/gds_merge.py $(ECO_LAYOUT_DIR)/6_final.def $@ > $@.log 2>&1 \
		|| { cat $@.log; rm -f $@; exit 1; }

# FROZEN TABLE
# The sign-off configuration's [frozen] table is written from the stage's
# records. check-eco-frozen fails where the committed one is stale.
ECO_FROZEN = signoff/stroke_gen_$(ECO_NAME).frozen.toml
ECO_FROZEN_ARGS = --start $(FINAL_DEF) --removed $(ECO_LAYOUT_DIR)/eco_removed.txt --cones $(ECO_CONES) \
	--added $(ECO_LAYOUT_DIR)/eco_added_final.txt

.PHONY: eco-frozen check-eco-frozen

eco-frozen: $(ECO_LAYOUT_DIR)/6_final.def flow/eco_frozen.py
	$(LAYOUT_PYTHON) flow/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

check-eco-frozen: $(ECO_LAYOUT_DIR)/6_final.def flow/eco_frozen.py
	@$(LAYOUT_PYTHON) flow/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_LAYOUT_DIR)/frozen.toml
	@cmp -s $(ECO_LAYOUT_DIR)/frozen.toml $(ECO_FROZEN) \
		|| { echo "eco: $(ECO_FROZEN) does not match the ECO's records; run make eco-frozen"; exit 1; }

# VIEWS AND OWN CHECKS OF THE ECO
# The base's view and check targets, pointed at the ECO's layout, netlist
# and design.
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_VIEW_SETTINGS = VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	VIEWS_GDS=$(ECO_LAYOUT_DIR)/6_final.gds
ECO_CHECK_SETTINGS = $(ECO_VIEW_SETTINGS) OWN_DIR=$(ECO_CHECKS_DIR) OWN_DESIGN_JSON=$(ECO_DESIGN_JSON) \
	OWN_RESET_NETLIST=$(ECO_SYNTH_NETLIST) OWN_GATE_NETLIST=$(ECO_SYNTH_NETLIST) \
	OWN_UTIL_NETLIST=$(ECO_SYNTH_NETLIST) OWN_SCAN_DEF=$(ECO_LAYOUT_DIR)/6_final.def \
	OWN_POWER_DEF=$(ECO_LAYOUT_DIR)/6_final.def OWN_PLACED_DEF=$(ECO_LAYOUT_DIR)/6_final.def \
	OWN_FINAL_DEF=$(ECO_LAYOUT_DIR)/6_final.def OWN_FINAL_GDS=$(ECO_LAYOUT_DIR)/6_final.gds

.PHONY: eco-views eco-own-checks

eco-views: $(ECO_LAYOUT_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

eco-own-checks: eco-source $(ECO_SYNTH_NETLIST) eco-views
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)

# SIGN-OFF OF THE ECO
# The ECO's own configuration, then the own checks and the path report on
# its layout. make signoff runs this after the base's.
.PHONY: signoff-eco

signoff-eco: eco-source $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_DIR)/6_final.gds eco-views check-eco-power-sources check-eco-frozen
	@status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_full || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory known-paths KNOWN_PATHS=$(ECO_LAYOUT_DIR)/known_paths.rpt \
	  KNOWN_PATHS_DEF=$(ECO_LAYOUT_DIR)/6_final.def \
	  KNOWN_PATHS_SPEF=$(ECO_DIR)/signoff_full/parasitics/slow_1p08V_125C.spef || status=1; \
	exit $$status

# The ECO keeps the base's grid, so the same feed points must follow from
# its final DEF.
.PHONY: check-eco-power-sources

check-eco-power-sources: $(ECO_LAYOUT_DIR)/6_final.def flow/power_sources.py
	@$(LAYOUT_PYTHON) flow/power_sources.py $< $(ECO_LAYOUT_DIR)/power_sources.toml > /dev/null
	@cmp -s $(ECO_LAYOUT_DIR)/power_sources.toml $(POWER_SOURCES) \
		|| { echo "eco: $(POWER_SOURCES) does not match the ECO's final DEF"; exit 1; }

# EQUIVALENCE OF THE ECO
# The ECO's routed netlist against the patched RTL, with the team's
# equivalence job as for the base.
ECO_EQ_DIR = $(ECO_DIR)/eq

.PHONY: eco-equiv

$(ECO_EQ_DIR)/netlist.v: $(ECO_LAYOUT_DIR)/6_final.def
	@mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF="$(SRAM_LEF)" DEF=$< NETLIST=$@ \
	  $(PNR) scripts/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 \
	  || { tail -n 20 $(@D)/def_to_verilog.log; exit 1; }

# The synthesis hints do not describe the cones that the ECO copied in and
# the router repaired, and a single proof of the routed netlist against the
# patched RTL ran past an hour. The job therefore proves the patched
# synthesis against the RTL and the routed netlist against that synthesis,
# register by register, in under a minute. Spare cells that nothing reads
# do not change this.
ECO_EQUIV_BUDGET_S = 1800

eco-equiv: $(ECO_EQ_DIR)/netlist.v $(ECO_SYNTH_NETLIST)
	rm -f $(ECO_EQ_DIR)/passed
	EQUIV_BUDGET_S=$(ECO_EQUIV_BUDGET_S) \
	  $(call equiv_run_through,$(ECO_EQ_DIR)/netlist.v,$(ECO_EQ_DIR)/run,$(ECO_RTL_LIST),$(ECO_SYNTH_DIR))
	touch $(ECO_EQ_DIR)/passed

# PICTURE OF THE ECO
ECO_PICTURE = $(ECO_LAYOUT_DIR)/6_final.png

.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.gds flow/picture_final.py
	@$(LAYOUT_PYTHON) flow/picture_final.py --width $(FINAL_PICTURE_WIDTH) \
		--mark $(ECO_LAYOUT_DIR)/eco_added_final.txt --mark-caption "cells added by the ECO" \
		$(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.gds $(ECO_PICTURE) > $(ECO_PICTURE).log 2>&1 \
		|| { tail -20 $(ECO_PICTURE).log; rm -f $(ECO_PICTURE); exit 1; }
	@cat $(ECO_PICTURE).log
