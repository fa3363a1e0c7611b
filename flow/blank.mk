# HOST BLANKING, RELEASE 1.3
# A metal-only change on the spare cells of release 1.2. The RTL, model and
# testbench changes stand as patches in eco/blank/, applied to a copy of the
# 1.1 sources (the base with the intensity limit's patches), so that 1.0 to
# 1.2 still rebuild from their own sources.

BLANK_PATCH_DIR   = eco/blank
BLANK_DIR         = build/blank
BLANK_SRC         = $(BLANK_DIR)/src
BLANK_DESIGN_JSON = $(BLANK_PATCH_DIR)/design.json
BLANK_PATCHES     = $(wildcard $(BLANK_PATCH_DIR)/rtl.patch) $(wildcard $(BLANK_PATCH_DIR)/model.patch) \
	$(wildcard $(BLANK_PATCH_DIR)/tb.patch)
BLANK_SYNTH_DIR   = $(BLANK_DIR)/synth
BLANK_SYNTH_NETLIST = $(BLANK_SYNTH_DIR)/stroke_gen.v
BLANK_RTL_LIST    = $(BLANK_SYNTH_DIR)/rtl.f
BLANK_CONFIG      = signoff/stroke_gen_blank.toml

.PHONY: blank-source blank-synth blank-model-test blank-bench

# PATCHED SOURCES
blank-source: $(BLANK_SRC)/applied

$(BLANK_SRC)/inputs.stamp: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(sort $(wildcard $(ECO_SRC)/rtl/* $(ECO_SRC)/model/* $(ECO_SRC)/tb/*)) $(BLANK_PATCHES),)

$(BLANK_SRC)/applied: $(BLANK_SRC)/inputs.stamp
	@rm -rf $(BLANK_SRC)/rtl $(BLANK_SRC)/model $(BLANK_SRC)/tb $@
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(BLANK_SRC)/
	@for patch in $(BLANK_PATCHES); do \
	  echo "blank: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(BLANK_SRC) < $$patch > $(BLANK_SRC)/patch.log 2>&1 \
	    || { cat $(BLANK_SRC)/patch.log; echo "blank: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# SYNTHESIS OF THE PATCHED RTL
# The base's synthesis script, unchanged. The layout does not use this
# netlist: it is the reference of the sign-off equivalence check.
blank-synth: $(BLANK_SYNTH_NETLIST)

$(BLANK_SYNTH_DIR)/inputs.stamp: $(BLANK_SRC)/applied FORCE
	@mkdir -p $(BLANK_SYNTH_DIR)
	@tclsh scripts/design_json.tcl rtl_list $(BLANK_DESIGN_JSON) > $(BLANK_RTL_LIST)
	$(call content_stamp,$@,$(BLANK_RTL_LIST) $(call design_view_of,files,$(BLANK_DESIGN_JSON)) $(SDC_FUNC) $(TOOL_FILES) $(SLOW_LIBS) $(TECH_LEF),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

$(BLANK_SYNTH_NETLIST): $(BLANK_SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(BLANK_RTL_LIST),$(BLANK_SYNTH_DIR))

# MODEL AND TESTBENCH OF THE CHANGE
blank-model-test: blank-source
	$(MAKE) --no-print-directory model-test MODEL_ROOT=$(BLANK_SRC) MODEL_DIR=$(BLANK_DIR)/model

blank-bench: blank-source
	$(SIGNOFF) run $(BLANK_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(BLANK_DIR)/ci_bench

# LAYOUT STAGES
# Each stage starts from the one before, the first from release 1.2's final
# database, and saves its own.
BLANK_LAYOUT_DIR = $(BLANK_DIR)/layout
BLANK_START_DB   = $(SPARES_LAYOUT_DIR)/6_final.odb
BLANK_START_DEF  = $(SPARES_LAYOUT_DIR)/6_final.def
BLANK_ENV = LAYOUT_DIR=$(BLANK_LAYOUT_DIR) NETLIST=$(ECO_SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	PNR_SETTINGS=$(PNR_SETTINGS) BLANK_START_DB=$(BLANK_START_DB)
BLANK_COMMON = flow/setup.tcl flow/eco_setup.tcl flow/blank_edits.tcl flow/blank_setup.tcl $(LAYOUT_SDC) $(PNR_SETTINGS)

define blank_stage
	@test -n "$(PNR)" || { echo "blank: PNR names no layout tool (see tools/)"; exit 1; }
	@echo "blank: $(1) ..."
	@rm -f $(BLANK_LAYOUT_DIR)/$(1).odb
	@start=$$(date +%s); \
	if $(BLANK_ENV) $(PNR) $(2) > $(BLANK_LAYOUT_DIR)/$(1).log 2>&1; then \
		echo "blank: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(BLANK_LAYOUT_DIR)/$(1).log; \
		echo "blank: $(1) failed, see $(BLANK_LAYOUT_DIR)/$(1).log"; \
		rm -f $(BLANK_LAYOUT_DIR)/$(1).odb; exit 1; \
	fi
endef

define blank_inputs
	@mkdir -p $(BLANK_LAYOUT_DIR)
	@new=$@.new.$$$$; sha256sum $(filter-out layout-force,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: blank-layout

blank-layout: $(BLANK_LAYOUT_DIR)/6_final.gds

$(BLANK_LAYOUT_DIR)/blank_1_connect.inputs: layout-force $(BLANK_START_DB) $(BLANK_COMMON) flow/blank_connect.tcl
	$(blank_inputs)
$(BLANK_LAYOUT_DIR)/blank_1_connect.odb: $(BLANK_LAYOUT_DIR)/blank_1_connect.inputs
	$(call blank_stage,blank_1_connect,flow/blank_connect.tcl)

$(BLANK_LAYOUT_DIR)/blank_2_route.inputs: layout-force $(BLANK_LAYOUT_DIR)/blank_1_connect.odb $(BLANK_COMMON) \
		flow/blank_route.tcl
	$(blank_inputs)
$(BLANK_LAYOUT_DIR)/blank_2_route.odb: $(BLANK_LAYOUT_DIR)/blank_2_route.inputs
	$(call blank_stage,blank_2_route,flow/blank_route.tcl)

$(BLANK_LAYOUT_DIR)/6_final.inputs: layout-force $(BLANK_LAYOUT_DIR)/blank_2_route.odb $(BLANK_COMMON) \
		flow/blank_finish.tcl
	$(blank_inputs)
$(BLANK_LAYOUT_DIR)/6_final.odb $(BLANK_LAYOUT_DIR)/6_final.def $(BLANK_LAYOUT_DIR)/6_final.v &: \
		$(BLANK_LAYOUT_DIR)/6_final.inputs
	$(call blank_stage,6_final,flow/blank_finish.tcl)

$(BLANK_LAYOUT_DIR)/6_final.gds.inputs: layout-force $(BLANK_LAYOUT_DIR)/6_final.def flow/gds_merge.py
	$(blank_inputs)
$(BLANK_LAYOUT_DIR)/6_final.gds: $(BLANK_LAYOUT_DIR)/6_final.gds.inputs
	@echo "blank: GDS merge ..."
	@$(LAYOUT_PYTHON) flow/gds_merge.py $(BLANK_LAYOUT_DIR)/6_final.def $@ > $@.log 2>&1 \
		|| { cat $@.log; rm -f $@; exit 1; }

# EQUIVALENCE OF RELEASE 1.3
# The routed netlist against the patched RTL, through the synthesis of the
# patched RTL, as for releases 1.1 and 1.2.
BLANK_EQ_DIR = $(BLANK_DIR)/eq
BLANK_EQUIV_CASE = tests/cases/equiv/routed_and_gate_to_or.sed

.PHONY: blank-equiv blank-equiv-case

$(BLANK_EQ_DIR)/netlist.v: $(BLANK_LAYOUT_DIR)/6_final.def
	@mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF="$(SRAM_LEF)" DEF=$< NETLIST=$@ \
	  $(PNR) scripts/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 \
	  || { tail -n 20 $(@D)/def_to_verilog.log; exit 1; }

blank-equiv: $(BLANK_EQ_DIR)/netlist.v $(BLANK_SYNTH_NETLIST)
	rm -f $(BLANK_EQ_DIR)/passed
	EQUIV_BUDGET_S=$(ECO_EQUIV_BUDGET_S) \
	  $(call equiv_run_through,$(BLANK_EQ_DIR)/netlist.v,$(BLANK_EQ_DIR)/run,$(BLANK_RTL_LIST),$(BLANK_SYNTH_DIR))
	touch $(BLANK_EQ_DIR)/passed

# The routed netlist with one gate changed must be found to differ from the
# synthesized netlist.
blank-equiv-case: $(BLANK_EQ_DIR)/netlist.v $(BLANK_SYNTH_NETLIST)
	@mkdir -p $(BLANK_EQ_DIR)/case
	sed -f $(BLANK_EQUIV_CASE) $< > $(BLANK_EQ_DIR)/case/netlist.v
	@test "$$(diff $< $(BLANK_EQ_DIR)/case/netlist.v | grep -c '^>')" -eq 1 \
	  || { echo "blank-equiv-case: $(BLANK_EQUIV_CASE) must change exactly one line of the netlist"; exit 1; }
	@status=0; \
	EQUIV_BUDGET_S=$(ECO_EQUIV_BUDGET_S) \
	  $(call equiv_run_through,$(BLANK_EQ_DIR)/case/netlist.v,$(BLANK_EQ_DIR)/case/run,$(BLANK_RTL_LIST),$(BLANK_SYNTH_DIR)) \
	  > $(BLANK_EQ_DIR)/case/equiv.log 2>&1 || status=$$?; \
	cat $(BLANK_EQ_DIR)/case/equiv.log; \
	if [ $$status -eq 1 ] && grep -qx 'equivalence: FAIL, the netlist differs from the synthesized netlist' $(BLANK_EQ_DIR)/case/equiv.log; then \
	  echo "blank-equiv-case: the changed netlist fails as it must"; \
	else \
	  echo "blank-equiv-case: the changed netlist did not fail with a difference (exit $$status)"; exit 1; \
	fi

# VIEWS AND OWN CHECKS OF RELEASE 1.3
# The base's view and check targets, pointed at the 1.3 layout and the
# patched design. The BLANK register joins a scan chain; the spare flops
# left unused stay off the chains and are counted apart by name. The spare
# check takes the spares that the stage used.
BLANK_VIEWS_DIR  = $(BLANK_DIR)/views
BLANK_CHECKS_DIR = $(BLANK_DIR)/checks
BLANK_VIEW_SETTINGS = VIEWS_DIR=$(BLANK_VIEWS_DIR) VIEWS_LAYOUT_DIR=$(BLANK_LAYOUT_DIR) \
	VIEWS_GDS=$(BLANK_LAYOUT_DIR)/6_final.gds
BLANK_CHECK_SETTINGS = $(BLANK_VIEW_SETTINGS) OWN_DIR=$(BLANK_CHECKS_DIR) OWN_DESIGN_JSON=$(BLANK_DESIGN_JSON) \
	OWN_RESET_NETLIST=$(BLANK_SYNTH_NETLIST) OWN_GATE_NETLIST=$(BLANK_SYNTH_NETLIST) \
	OWN_UTIL_NETLIST=$(BLANK_SYNTH_NETLIST) OWN_SCAN_DEF=$(BLANK_LAYOUT_DIR)/6_final.def \
	OWN_POWER_DEF=$(BLANK_LAYOUT_DIR)/6_final.def OWN_PLACED_DEF=$(BLANK_LAYOUT_DIR)/6_final.def \
	OWN_FINAL_DEF=$(BLANK_LAYOUT_DIR)/6_final.def OWN_FINAL_GDS=$(BLANK_LAYOUT_DIR)/6_final.gds \
	OWN_SCAN_OFF_CHAIN='spare_g*' OWN_SPARES_USED=$(BLANK_LAYOUT_DIR)/blank_spares_used.txt

.PHONY: blank-views blank-own-checks

blank-views: $(BLANK_LAYOUT_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(BLANK_VIEW_SETTINGS)

blank-own-checks: blank-source $(BLANK_SYNTH_NETLIST) blank-views
	@rm -f $(BLANK_CHECKS_DIR)/results/spare_cells.txt
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(BLANK_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory own-spares $(BLANK_CHECK_SETTINGS) > /dev/null 2>&1 || status=1; \
	cat $(BLANK_CHECKS_DIR)/results/spare_cells.txt 2> /dev/null || { echo "CHECK spare_cells FAIL no result"; status=1; }; \
	exit $$status

# REROUTED NETS AND MASK LAYERS
# The nets whose wires the change moved, against release 1.2, and the mask
# layers whose shapes differ between the two GDS files.
.PHONY: blank-reroutes blank-gds-compare

# The plan moves one clock net, the leaf that gains the BLANK register; any
# other rerouted clock net fails the target.
BLANK_CLOCK_NETS = clknet_leaf_20_clk_core

blank-reroutes: $(BLANK_LAYOUT_DIR)/6_final.def flow/spare_reroutes.py
	$(LAYOUT_PYTHON) flow/spare_reroutes.py $(BLANK_START_DEF) $< --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	  $(addprefix --clock-port ,$(SPARES_CLOCK_PORTS)) --list $(BLANK_LAYOUT_DIR)/rerouted_nets.txt \
	  > $(BLANK_LAYOUT_DIR)/rerouted_nets.log || { cat $(BLANK_LAYOUT_DIR)/rerouted_nets.log; exit 1; }
	@cat $(BLANK_LAYOUT_DIR)/rerouted_nets.log
	@found=$$(sed -n 's/^rerouted clock net \([^:]*\):.*/\1/p' $(BLANK_LAYOUT_DIR)/rerouted_nets.log | sort | xargs); \
	  planned=$$(echo $(BLANK_CLOCK_NETS) | tr ' ' '\n' | sort | xargs); \
	  grep -q '^rerouted clock nets ' $(BLANK_LAYOUT_DIR)/rerouted_nets.log \
	    || { echo "blank: the report gives no count of rerouted clock nets"; exit 1; }; \
	  test "$$found" = "$$planned" \
	    || { echo "blank: rerouted clock nets '$$found', the plan allows '$$planned'"; exit 1; }; \
	  echo "blank: the rerouted clock nets are those of the plan: $$planned"

blank-gds-compare: $(BLANK_DIR)/gds_compare.txt
	@cat $<

$(BLANK_DIR)/gds_compare.txt: $(SPARES_LAYOUT_DIR)/6_final.gds $(BLANK_LAYOUT_DIR)/6_final.gds flow/gds_compare.py
	$(LAYOUT_PYTHON) flow/gds_compare.py $(word 1,$^) $(word 2,$^) --layers $(KIT_LAYERS) \
	  $(addprefix --unnamed ,$(GDS_COMPARE_UNNAMED)) --threads 4 > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# SIGN-OFF OF RELEASE 1.3
.PHONY: signoff-blank check-blank-power-sources

signoff-blank: blank-source $(BLANK_SYNTH_NETLIST) $(BLANK_LAYOUT_DIR)/6_final.gds blank-views check-blank-power-sources
	@status=0; \
	$(SIGNOFF) run $(BLANK_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BLANK_DIR)/signoff_full || status=1; \
	$(MAKE) --no-print-directory blank-own-checks || status=1; \
	$(MAKE) --no-print-directory blank-reroutes || status=1; \
	$(MAKE) --no-print-directory blank-gds-compare || status=1; \
	$(MAKE) --no-print-directory blank-paths || status=1; \
	$(MAKE) --no-print-directory known-paths KNOWN_PATHS=$(BLANK_LAYOUT_DIR)/known_paths.rpt \
	  KNOWN_PATHS_DEF=$(BLANK_LAYOUT_DIR)/6_final.def \
	  KNOWN_PATHS_SPEF=$(BLANK_DIR)/signoff_full/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) --no-print-directory blank-power-report || status=1; \
	exit $$status

# Power by group, unit, bank and clock branch of the 1.3 layout, the base of
# the power plan of release 2.0 (floorplan notes, Power recovery).
.PHONY: blank-power-report

blank-power-report:
	$(MAKE) --no-print-directory power-report POWER_REPORT_DEF=$(BLANK_LAYOUT_DIR)/6_final.def \
	  POWER_REPORT_SIGNOFF=$(BLANK_DIR)/signoff_full POWER_REPORT_CHECKS=$(BLANK_CHECKS_DIR) \
	  POWER_REPORT=$(BLANK_DIR)/power_report.txt

# The change keeps the released grid, so the same feed points must follow
# from its final DEF.
check-blank-power-sources: $(BLANK_LAYOUT_DIR)/6_final.def flow/power_sources.py
	@$(LAYOUT_PYTHON) flow/power_sources.py $< $(BLANK_LAYOUT_DIR)/power_sources.toml > /dev/null
	@cmp -s $(BLANK_LAYOUT_DIR)/power_sources.toml $(POWER_SOURCES) \
		|| { echo "blank: $(POWER_SOURCES) does not match the 1.3 final DEF"; exit 1; }

# PICTURE OF RELEASE 1.3
# The spares that the change uses and the cells whose pins it moved, in a
# colour of their own, over the 1.2 picture's spares in black.
BLANK_PICTURE = $(BLANK_LAYOUT_DIR)/6_final.png

.PHONY: blank-picture

blank-picture: $(BLANK_LAYOUT_DIR)/6_final.def $(BLANK_LAYOUT_DIR)/6_final.gds flow/picture_final.py
	@$(LAYOUT_PYTHON) flow/picture_final.py --width $(FINAL_PICTURE_WIDTH) \
		--mark $(BLANK_LAYOUT_DIR)/blank_spares_used.txt --mark-color ff00ff \
		--mark-caption "change of release 1.3" \
		--mark-nets $(BLANK_LAYOUT_DIR)/blank_nets.txt --mark-grow 4 \
		$(BLANK_LAYOUT_DIR)/6_final.def $(BLANK_LAYOUT_DIR)/6_final.gds $(BLANK_PICTURE) > $(BLANK_PICTURE).log 2>&1 \
		|| { tail -20 $(BLANK_PICTURE).log; rm -f $(BLANK_PICTURE); exit 1; }
	@cat $(BLANK_PICTURE).log

# NEW PATHS OF RELEASE 1.3
# Setup at the slow corner and hold at the fast one through each new net, on
# the parasitics of the last whole sign-off run, for the run record.
BLANK_PATHS_SPEF_DIR ?= $(BLANK_DIR)/signoff_full/parasitics
BLANK_PATHS_SLOW_LIBS = $(KNOWN_PATHS_LIBS)
BLANK_PATHS_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

.PHONY: blank-paths

blank-paths: $(BLANK_LAYOUT_DIR)/6_final.def flow/blank_paths.tcl flow/blank_edits.tcl
	PATHS_DEF=$< PATHS_SPEF=$(BLANK_PATHS_SPEF_DIR)/slow_1p08V_125C.spef PATHS_LIBS="$(BLANK_PATHS_SLOW_LIBS)" \
	  PATHS_SDC=$(SDC_FUNC) PATHS_DELAY=max $(OPENROAD) -threads 4 -exit flow/blank_paths.tcl \
	  > $(BLANK_LAYOUT_DIR)/blank_paths_slow.rpt 2>&1 || { tail -n 20 $(BLANK_LAYOUT_DIR)/blank_paths_slow.rpt; exit 1; }
	PATHS_DEF=$< PATHS_SPEF=$(BLANK_PATHS_SPEF_DIR)/fast_1p32V_m40C.spef PATHS_LIBS="$(BLANK_PATHS_FAST_LIBS)" \
	  PATHS_SDC=$(SDC_FUNC) PATHS_DELAY=min $(OPENROAD) -threads 4 -exit flow/blank_paths.tcl \
	  > $(BLANK_LAYOUT_DIR)/blank_paths_fast.rpt 2>&1 || { tail -n 20 $(BLANK_LAYOUT_DIR)/blank_paths_fast.rpt; exit 1; }
	@grep -h '^NET' $(BLANK_LAYOUT_DIR)/blank_paths_slow.rpt $(BLANK_LAYOUT_DIR)/blank_paths_fast.rpt
