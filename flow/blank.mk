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
