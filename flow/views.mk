# HAND-OFF VIEWS
# Every view is written from the final layout, each corner's in a session of
# its own. A view is written again when the content of its inputs changes:
# its .inputs file holds their checksums and keeps its date while they agree.

VIEWS_DIR       ?= build/views
VIEWS_WORK      = $(VIEWS_DIR)/work
VIEWS_LAYOUT_DIR ?= $(LAYOUT_DIR)
VIEWS_GDS       ?= $(FINAL_GDS)
FINAL_ODB       = $(VIEWS_LAYOUT_DIR)/6_final.odb

VIEW_LEF        = $(VIEWS_DIR)/stroke_gen.lef
VIEW_NETLIST    = $(VIEWS_DIR)/stroke_gen.v
VIEW_PG_NETLIST = $(VIEWS_DIR)/stroke_gen_pg.v
VIEW_GDS        = $(VIEWS_DIR)/stroke_gen.gds
VIEW_CORNERS    = slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES      = func shift
VIEW_SPEF       = $(VIEW_CORNERS:%=$(VIEWS_DIR)/stroke_gen_%.spef)
VIEW_TYP_SPEF   = $(VIEWS_DIR)/stroke_gen_typ_1p20V_25C.spef
VIEW_SDC        = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/stroke_gen_$(mode)_%.sdc))
VIEW_LIBERTY    = $(VIEW_CORNERS:%=$(VIEWS_DIR)/stroke_gen_%.lib)
VIEW_SHIFT_LIBERTY = $(VIEW_CORNERS:%=$(VIEWS_DIR)/stroke_gen_shift_%.lib)
VIEW_FILES      = $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG_NETLIST) $(VIEW_GDS) $(VIEW_SDC) \
	$(VIEW_SPEF) $(VIEW_TYP_SPEF) $(VIEW_LIBERTY) $(VIEW_SHIFT_LIBERTY)

# CORNERS
# The kit's calibrated extraction rules are nominal only. Its max and min
# sets (*.magic.rules) give this layout about 2.5 times the capacitance, so
# each corner takes the nominal rules with the capacitance scaled by the
# spread of those sets, as the sign-off timing does. The typical SPEF serves
# the idle power check.
VIEW_RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
slow_1p08V_125C_LIBS = $(SLOW_LIBS)
slow_1p08V_125C_CAP_SCALE = 1.12
fast_1p32V_m40C_LIBS = $(FAST_LIBS)
fast_1p32V_m40C_CAP_SCALE = 0.88
typ_1p20V_25C_CAP_SCALE = 1

# MODES
# The shift models leave scan_en free, so that it keeps its arcs to the
# clock gates and the scan flops.
VIEW_SOURCE_SDC_func = $(SDC_FUNC)
VIEW_SOURCE_SDC_shift = $(SDC_SHIFT)
VIEW_LIBRARY_func = stroke_gen_
VIEW_LIBRARY_shift = stroke_gen_shift_
VIEW_MODEL_DROP_func = set_driving_cell
VIEW_MODEL_DROP_shift = set_driving_cell|set_case_analysis.*scan_en

.PHONY: views views-check views-cases views-compare views-ports views-clean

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
	power_netlist $(VIEW_PG_NETLIST) liberty "$(VIEW_LIBERTY) $(VIEW_SHIFT_LIBERTY)" \
	shift_liberty "$(VIEW_SHIFT_LIBERTY)" sdc "$(CHECK_SDC)" supply_layer TopMetal1 \
	others "$(VIEW_GDS) $(VIEW_SPEF) $(VIEW_TYP_SPEF)"
CHECK_LEF ?= $(VIEW_LEF)
CHECK_SDC ?= $(VIEW_SDC)

views: $(VIEW_FILES)
	@$(views_check)
	@$(MAKE) --no-print-directory views-cases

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
$(VIEW_SPEF:$(VIEWS_DIR)/stroke_gen_%.spef=$(VIEWS_WORK)/%.spef.inputs) \
$(VIEW_TYP_SPEF:$(VIEWS_DIR)/stroke_gen_%.spef=$(VIEWS_WORK)/%.spef.inputs): $(VIEWS_WORK)/%.spef.inputs: \
		FORCE $(FINAL_ODB) $(TECH_LEF) $(VIEW_RC_RULES) flow/views_spef.tcl
	$(call content_stamp,$@,$(filter-out FORCE,$^),capacitance scale $($*_CAP_SCALE))
$(VIEW_SPEF) $(VIEW_TYP_SPEF): $(VIEWS_DIR)/stroke_gen_%.spef: $(VIEWS_WORK)/%.spef.inputs
	$(call view_session,spef_$*,flow/views_spef.tcl,FINAL_ODB=$(FINAL_ODB) TECH_LEF=$(TECH_LEF) \
		VIEW_RC_RULES=$(VIEW_RC_RULES) VIEW_CAP_SCALE=$($*_CAP_SCALE) \
		VIEW_SPEF_RAW=$(VIEWS_WORK)/$*.raw.spef VIEW_SPEF=$@,$@)

# CONSTRAINTS AND TIMING MODELS
# The hand-off constraints state the port delays against the clock pins,
# with each corner's mean insertion delay measured on the final layout, so
# they need no helper. The models are written from a copy without the input
# drivers, since the model would count the clock port's driver into every
# arc, and the chip drives the ports itself.
# VIEW_PORT_ARRIVAL=early_late restates the port delays against the early
# and late clock arrival instead of the mean, so that the files are never
# looser than the block's constraints. The default, mean, writes them as
# for releases 1.0 to 1.3.
VIEW_PORT_ARRIVAL ?= mean
VIEW_PORT_ARRIVAL_STAMP = $(if $(filter-out mean,$(VIEW_PORT_ARRIVAL)),port arrival $(VIEW_PORT_ARRIVAL))

define view_mode_rules
$$(VIEW_CORNERS:%=$$(VIEWS_WORK)/$(1)_%.sdc.inputs): $$(VIEWS_WORK)/$(1)_%.sdc.inputs: FORCE $$(FINAL_ODB) \
		$$(VIEWS_DIR)/stroke_gen_%.spef $$(VIEW_SOURCE_SDC_$(1)) $$(SDC_HELPER_DIR)/sdc.tcl flow/views_sdc.tcl
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $$($$*_LIBS),$$(VIEW_PORT_ARRIVAL_STAMP))
$$(VIEW_CORNERS:%=$$(VIEWS_DIR)/stroke_gen_$(1)_%.sdc): $$(VIEWS_DIR)/stroke_gen_$(1)_%.sdc: $$(VIEWS_WORK)/$(1)_%.sdc.inputs
	$$(call view_session,sdc_$(1)_$$*,flow/views_sdc.tcl,FINAL_ODB=$$(FINAL_ODB) \
		VIEW_CORNER=$$* VIEW_LIBS="$$($$*_LIBS)" VIEW_SPEF=$$(VIEWS_DIR)/stroke_gen_$$*.spef \
		VIEW_SOURCE_SDC=$$(VIEW_SOURCE_SDC_$(1)) VIEW_PORT_ARRIVAL=$$(VIEW_PORT_ARRIVAL) VIEW_SDC=$$@,$$@)

$$(VIEW_CORNERS:%=$$(VIEWS_WORK)/stroke_gen_$(1)_%_model.sdc): $$(VIEWS_WORK)/stroke_gen_$(1)_%_model.sdc: \
		$$(VIEWS_DIR)/stroke_gen_$(1)_%.sdc
	grep -Ev '^[[:space:]]*($$(VIEW_MODEL_DROP_$(1)))' $$< > $$@
	@if grep -En '^[[:space:]]*($$(VIEW_MODEL_DROP_$(1)))' $$@; then echo "views: $$@ keeps what the models leave out"; exit 1; fi

$$(VIEW_CORNERS:%=$$(VIEWS_WORK)/$(1)_%.lib.inputs): $$(VIEWS_WORK)/$(1)_%.lib.inputs: FORCE $$(FINAL_ODB) \
		$$(VIEWS_DIR)/stroke_gen_%.spef $$(VIEWS_WORK)/stroke_gen_$(1)_%_model.sdc flow/views_liberty.tcl
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $$($$*_LIBS),)
$$(VIEW_CORNERS:%=$$(VIEWS_DIR)/$$(VIEW_LIBRARY_$(1))%.lib): $$(VIEWS_DIR)/$$(VIEW_LIBRARY_$(1))%.lib: \
		$$(VIEWS_WORK)/$(1)_%.lib.inputs
	$$(call view_session,liberty_$(1)_$$*,flow/views_liberty.tcl,FINAL_ODB=$$(FINAL_ODB) \
		VIEW_LIBRARY=$$(VIEW_LIBRARY_$(1))$$* VIEW_LIBS="$$($$*_LIBS)" VIEW_SPEF=$$(VIEWS_DIR)/stroke_gen_$$*.spef \
		VIEW_SDC=$$(VIEWS_WORK)/stroke_gen_$(1)_$$*_model.sdc VIEW_LIBERTY=$$@,$$@)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode_rules,$(mode))))

# COPIES
$(VIEWS_WORK)/gds.inputs: FORCE $(VIEWS_GDS)
	$(call content_stamp,$@,$(filter-out FORCE,$^),)
$(VIEW_GDS): $(VIEWS_WORK)/gds.inputs
	cp $(VIEWS_GDS) $@

# BAD INPUTS
# The views check must refuse each case: a LEF without frame_sync, and
# hand-off constraints that source a file.
VIEW_CASES = tests/cases/views
VIEWS_CASE_DIR = $(VIEWS_WORK)/cases

views-cases:
	@mkdir -p $(VIEWS_CASE_DIR)
	@status=0; \
	sed -f $(VIEW_CASES)/lef_pin_removed.sed $(VIEW_LEF) > $(VIEWS_CASE_DIR)/lef_pin_removed.lef; \
	sed -f $(VIEW_CASES)/sdc_sources_file.sed $(firstword $(VIEW_SDC)) > $(VIEWS_CASE_DIR)/sdc_sources_file.sdc; \
	for case in "lef_pin_removed CHECK_LEF=$(VIEWS_CASE_DIR)/lef_pin_removed.lef" \
	            "sdc_sources_file CHECK_SDC=$(VIEWS_CASE_DIR)/sdc_sources_file.sdc"; do \
	  name=$${case%% *}; \
	  $(MAKE) --no-print-directory views-check $${case#* } > $(VIEWS_CASE_DIR)/$$name.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^views: FAIL' $(VIEWS_CASE_DIR)/$$name.log; then \
	    echo "views: case $$name refused as it must: $$(grep -m 1 '^views: FAIL' $(VIEWS_CASE_DIR)/$$name.log)"; \
	  else \
	    echo "views: case $$name was not refused, see $(VIEWS_CASE_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# MODELS AGAINST THE LAYOUT
# A few port arcs of each model, timed in a wrapper with the hand-off
# constraints, beside the flat final netlist with the corner's SPEF.
VIEW_STA ?= sta -threads 4 -no_init -no_splash -exit

views-compare: $(VIEW_FILES)
	@VIEW_STA="$(VIEW_STA)" VIEW_NETLIST=$(VIEW_NETLIST) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  VIEW_CORNERS="$(VIEW_CORNERS)" $(foreach corner,$(VIEW_CORNERS),$(corner)_LIBS="$($(corner)_LIBS)") \
	  tclsh flow/views_compare.tcl

# PORT BUDGETS AGAINST THE BLOCK'S CONSTRAINTS
# Six ports of the register, frame sync, display and scan interfaces, timed
# flat with the block's constraints and with the hand-off constraints. A
# hand-off slack more than 1 ps above the block's fails, since the chip
# would then be held to a looser budget.
VIEW_PORT_SOURCES = func $(SDC_FUNC) shift $(SDC_SHIFT)

views-ports: $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC)
	@VIEW_STA="$(VIEW_STA)" VIEW_NETLIST=$(VIEW_NETLIST) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SOURCES="$(VIEW_PORT_SOURCES)" \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)_LIBS="$($(corner)_LIBS)") \
	  tclsh flow/views_ports.tcl

views-clean:
	rm -rf $(VIEWS_DIR)
