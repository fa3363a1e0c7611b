# HAND-OFF VIEWS
# Every view is written from the final layout, each corner's in a session of
# its own. A view is written again when the content of its inputs changes:
# its .inputs file holds their checksums and keeps its date while they agree.

VIEWS_DIR       = build/views
VIEWS_WORK      = $(VIEWS_DIR)/work
FINAL_ODB       = $(LAYOUT_DIR)/6_final.odb

VIEW_LEF        = $(VIEWS_DIR)/stroke_gen.lef
VIEW_NETLIST    = $(VIEWS_DIR)/stroke_gen.v
VIEW_PG_NETLIST = $(VIEWS_DIR)/stroke_gen_pg.v
VIEW_GDS        = $(VIEWS_DIR)/stroke_gen.gds
VIEW_SDC        = $(VIEWS_DIR)/stroke_gen_func.sdc $(VIEWS_DIR)/stroke_gen_shift.sdc
VIEW_CORNERS    = slow_1p08V_125C fast_1p32V_m40C
VIEW_SPEF       = $(VIEW_CORNERS:%=$(VIEWS_DIR)/stroke_gen_%.spef)
VIEW_LIBERTY    = $(VIEW_CORNERS:%=$(VIEWS_DIR)/stroke_gen_%.lib)
VIEW_FILES      = $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG_NETLIST) $(VIEW_GDS) $(VIEW_SDC) \
	$(VIEW_SPEF) $(VIEW_LIBERTY)

# CORNERS
# The kit's calibrated extraction rules are nominal only. Its max and min
# sets (*.magic.rules) give this layout about 2.5 times the capacitance, so
# each corner takes the nominal rules with the capacitance scaled by the
# spread of those sets, as the sign-off timing does.
VIEW_RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
slow_1p08V_125C_LIBS = $(SLOW_LIBS)
slow_1p08V_125C_CAP_SCALE = 1.12
fast_1p32V_m40C_LIBS = $(FAST_LIBS)
fast_1p32V_m40C_CAP_SCALE = 0.88

.PHONY: views views-check views-clean

# $(call view_session,NAME,SCRIPT,ENVIRONMENT,OUTPUTS): the outputs are
# removed first, so that a failed session never leaves older ones looking
# current.
define view_session
	@test -n "$(PNR)" || { echo "views: PNR names no layout tool (see tools/)"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(4)
	@echo "views: $(1) ..."
	@start=$$(date +%s); \
	if $(3) $(PNR) $(2) > $(VIEWS_WORK)/$(1).log 2>&1; then \
		echo "views: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -20 $(VIEWS_WORK)/$(1).log; \
		echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; \
		rm -f $(4); exit 1; \
	fi
	@for file in $(4); do \
		test -s $$file || { echo "views: $(1) wrote no $$file"; exit 1; }; \
	done
endef

views_check = tclsh flow/check_views.tcl lef $(CHECK_LEF) netlist $(VIEW_NETLIST) \
	power_netlist $(VIEW_PG_NETLIST) liberty "$(VIEW_LIBERTY)" supply_layer TopMetal1 \
	others "$(VIEW_GDS) $(VIEW_SDC) $(VIEW_SPEF)"
CHECK_LEF ?= $(VIEW_LEF)

views: $(VIEW_FILES)
	@$(views_check)

views-check:
	@$(views_check)

# ABSTRACT AND NETLISTS
$(VIEWS_WORK)/abstract.inputs: FORCE $(FINAL_ODB) flow/views_abstract.tcl
	$(call content_stamp,$@,$(filter-out FORCE,$^),)
$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG_NETLIST) &: $(VIEWS_WORK)/abstract.inputs
	$(call view_session,abstract,flow/views_abstract.tcl,FINAL_ODB=$(FINAL_ODB) \
		VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_PG_NETLIST=$(VIEW_PG_NETLIST), \
		$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG_NETLIST))

# PARASITICS
$(VIEW_CORNERS:%=$(VIEWS_WORK)/%.spef.inputs): $(VIEWS_WORK)/%.spef.inputs: FORCE $(FINAL_ODB) \
		$(TECH_LEF) $(VIEW_RC_RULES) flow/views_spef.tcl
	$(call content_stamp,$@,$(filter-out FORCE,$^),capacitance scale $($*_CAP_SCALE))
$(VIEW_SPEF): $(VIEWS_DIR)/stroke_gen_%.spef: $(VIEWS_WORK)/%.spef.inputs
	$(call view_session,spef_$*,flow/views_spef.tcl,FINAL_ODB=$(FINAL_ODB) TECH_LEF=$(TECH_LEF) \
		VIEW_RC_RULES=$(VIEW_RC_RULES) VIEW_CAP_SCALE=$($*_CAP_SCALE) \
		VIEW_SPEF_RAW=$(VIEWS_WORK)/$*.raw.spef VIEW_SPEF=$@,$@)

# TIMING MODELS
# The models are written without the constraints' input drivers, since the
# model would count the clock port's driver into every arc, and the chip
# drives the ports itself.
VIEW_MODEL_SDC = $(VIEWS_WORK)/stroke_gen_func_model.sdc

$(VIEWS_WORK)/model_sdc.inputs: FORCE $(SDC_FUNC)
	$(call content_stamp,$@,$(filter-out FORCE,$^),)
$(VIEW_MODEL_SDC): $(VIEWS_WORK)/model_sdc.inputs
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC_FUNC) > $@
	@if grep -n 'set_driving_cell' $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

$(VIEW_CORNERS:%=$(VIEWS_WORK)/%.lib.inputs): $(VIEWS_WORK)/%.lib.inputs: FORCE $(FINAL_ODB) \
		$(VIEWS_DIR)/stroke_gen_%.spef $(VIEW_MODEL_SDC) $(SDC_HELPER_DIR)/sdc.tcl flow/views_liberty.tcl
	$(call content_stamp,$@,$(filter-out FORCE,$^) $($*_LIBS),)
$(VIEW_LIBERTY): $(VIEWS_DIR)/stroke_gen_%.lib: $(VIEWS_WORK)/%.lib.inputs
	$(call view_session,liberty_$*,flow/views_liberty.tcl,FINAL_ODB=$(FINAL_ODB) \
		VIEW_CORNER=$* VIEW_LIBS="$($*_LIBS)" VIEW_SPEF=$(VIEWS_DIR)/stroke_gen_$*.spef \
		VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIBERTY=$@,$@)

# COPIES
$(VIEWS_WORK)/gds.inputs: FORCE $(FINAL_GDS)
	$(call content_stamp,$@,$(filter-out FORCE,$^),)
$(VIEW_GDS): $(VIEWS_WORK)/gds.inputs
	cp $(FINAL_GDS) $@

$(VIEWS_WORK)/sdc.inputs: FORCE $(SDC_FUNC) $(SDC_SHIFT)
	$(call content_stamp,$@,$(filter-out FORCE,$^),)
$(VIEW_SDC) &: $(VIEWS_WORK)/sdc.inputs
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS_DIR)/

views-clean:
	rm -rf $(VIEWS_DIR)
