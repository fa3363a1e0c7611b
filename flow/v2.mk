# RELEASE 2.0
# A new implementation of new RTL on the frozen outline, pins, SRAM places,
# grid and power feed of 1.0. The layout runs the base's stages through a
# sub-make, with the 2.0 scripts for placement (spares placed with the
# cells) and the clock tree. V2_DIR and V2_DESIGN_JSON can point the whole
# flow at another folder and design.

V2_DIR          ?= build/v2
V2_DESIGN_JSON  ?= design_2_0.json
V2_SYNTH_DIR     = $(V2_DIR)/synth
V2_SYNTH_NETLIST = $(V2_SYNTH_DIR)/stroke_gen.v
V2_RTL_LIST      = $(V2_SYNTH_DIR)/rtl.f
V2_LAYOUT_DIR    = $(V2_DIR)/layout
V2_PLACED_DEF    = $(V2_LAYOUT_DIR)/3_place.def
V2_MEND_DIR      = $(V2_DIR)/mend
V2_MEND_NETLIST  = $(V2_MEND_DIR)/stroke_gen.v
V2_FINAL_DEF     = $(V2_MEND_DIR)/6_final.def
V2_FINAL_GDS     = $(V2_MEND_DIR)/6_final.gds
V2_CONFIG        = signoff/stroke_gen_2_0.toml

# RELEASED REGISTER PORT
# Each release is laid out from the register port as released and mended
# in metal afterwards (MEND below), so that its layout stays the one signed
# off. The patch turns rtl2/reg_port.sv back into the released port, and
# synthesis reads a copy of the design file that names it.
PORT_BASE_DIR   = build/port_base
PORT_BASE_PATCH = eco/reg_port/released.patch
PORT_BASE_PORT  = $(PORT_BASE_DIR)/rtl2/reg_port.sv
V2_SYNTH_JSON   = $(PORT_BASE_DIR)/$(notdir $(V2_DESIGN_JSON))

$(PORT_BASE_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$@,rtl2/reg_port.sv $(PORT_BASE_PATCH),)

$(PORT_BASE_PORT): $(PORT_BASE_DIR)/inputs.stamp
	@mkdir -p $(@D)
	@cp rtl2/reg_port.sv $@.new
	@patch --batch --no-backup-if-mismatch -s $@.new $(PORT_BASE_PATCH) \
	  || { rm -f $@.new; echo "v2: $(PORT_BASE_PATCH) does not apply to rtl2/reg_port.sv"; exit 1; }
	@mv $@.new $@

$(PORT_BASE_DIR)/%.json: %.json $(PORT_BASE_PORT)
	@sed 's#"rtl2/reg_port.sv"#"$(PORT_BASE_PORT)"#' $< > $@.new
	@grep -q '"$(PORT_BASE_PORT)"' $@.new || { rm -f $@.new; echo "v2: $< names no rtl2/reg_port.sv"; exit 1; }
	@mv $@.new $@

.PHONY: v2-synth v2-layout v2-mend v2-mend-compare v2-picture v2-equiv v2-equiv-mend v2-equiv-mend-case v2-equiv-synth v2-equiv-place v2-equiv-case \
	v2-views v2-own-checks v2-signoff v2-early check-v2-power-sources

# SYNTHESIS
v2-synth: $(V2_SYNTH_NETLIST)

$(V2_SYNTH_DIR)/inputs.stamp: $(V2_SYNTH_JSON) FORCE
	@test -f $(V2_DESIGN_JSON) || { echo "v2: no $(V2_DESIGN_JSON)"; exit 1; }
	@mkdir -p $(V2_SYNTH_DIR)
	@tclsh scripts/design_json.tcl rtl_list $(V2_SYNTH_JSON) > $(V2_RTL_LIST)
	$(call content_stamp,$@,$(V2_RTL_LIST) $(call design_view_of,files,$(V2_SYNTH_JSON)) $(SDC_FUNC) $(TOOL_FILES) $(SLOW_LIBS) $(TECH_LEF),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

$(V2_SYNTH_NETLIST): $(V2_SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(V2_RTL_LIST),$(V2_SYNTH_DIR))

# LAYOUT
# The base's stages in their own folder. The plan script of the spares is
# an input of the placement stage. A later release names its own placement
# and tree scripts.
V2_PLACE_SCRIPT ?= flow/place_v2.tcl
V2_CTS_SCRIPT   ?= flow/cts_v2.tcl
V2_PLACE_INPUTS ?= flow/spare_plan_v2.py flow/pin_places.tcl
V2_LAYOUT_SETTINGS = LAYOUT_DIR=$(V2_LAYOUT_DIR) LAYOUT_NETLIST=$(V2_SYNTH_NETLIST) \
	LAYOUT_PLACE_SCRIPT=$(V2_PLACE_SCRIPT) LAYOUT_CTS_SCRIPT=$(V2_CTS_SCRIPT) \
	LAYOUT_PLACE_INPUTS="$(V2_PLACE_INPUTS)" LAYOUT_EXTRA_ENV=SPARE_PYTHON=$(LAYOUT_PYTHON)

v2-layout: $(V2_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory $(V2_LAYOUT_DIR)/6_final.gds $(V2_LAYOUT_SETTINGS)

# The sub-make has the stage rules for this file itself.
ifneq ($(LAYOUT_DIR),$(V2_LAYOUT_DIR))
$(V2_PLACED_DEF): $(V2_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory $@ $(V2_LAYOUT_SETTINGS)
endif

# MEND
# The register port's mend on the released layout, in metal alone: the
# stage wires the inverter and a21oi of the spare group nearest
# request_released so that the flag loads !accept & (!reg_req |
# request_released), and the released gate that drove its old next value is
# left with no load. Each stage starts from the one before, the first from
# the released final database. The synthesized netlist gets the same two
# gates, as the reference of the sign-off checks. Views, own checks and
# sign-off judge the mended layout.
V2_MEND_ENV = LAYOUT_DIR=$(V2_MEND_DIR) NETLIST=$(V2_SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	PNR_SETTINGS=$(PNR_SETTINGS) MEND_START_DB=$(V2_LAYOUT_DIR)/6_final.odb
V2_MEND_COMMON = flow/setup.tcl flow/eco_setup.tcl $(LAYOUT_SDC) $(PNR_SETTINGS)

define v2_mend_stage
	@test -n "$(PNR)" || { echo "mend: PNR names no layout tool (see tools/)"; exit 1; }
	@echo "mend: $(1) ..."
	@rm -f $(V2_MEND_DIR)/$(1).odb
	@start=$$(date +%s); \
	if $(V2_MEND_ENV) $(PNR) $(2) > $(V2_MEND_DIR)/$(1).log 2>&1; then \
		echo "mend: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(V2_MEND_DIR)/$(1).log; \
		echo "mend: $(1) failed, see $(V2_MEND_DIR)/$(1).log"; \
		rm -f $(V2_MEND_DIR)/$(1).odb; exit 1; \
	fi
endef

define v2_mend_inputs
	@mkdir -p $(V2_MEND_DIR)
	@new=$@.new.$$$$; sha256sum $(filter-out layout-force,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: v2-mend

# The stages run in a sub-make once the released layout stands, since
# this make has no rule for the released database.
v2-mend: v2-layout $(V2_MEND_NETLIST)
	@$(MAKE) --no-print-directory $(V2_MEND_DIR)/6_final.gds

$(V2_MEND_NETLIST): $(V2_SYNTH_NETLIST) flow/mend_netlist.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/mend_netlist.py $< $@.new && mv $@.new $@

$(V2_MEND_DIR)/mend_1_connect.inputs: layout-force $(V2_LAYOUT_DIR)/6_final.odb $(V2_MEND_COMMON) flow/mend_connect.tcl
	$(v2_mend_inputs)
$(V2_MEND_DIR)/mend_1_connect.odb: $(V2_MEND_DIR)/mend_1_connect.inputs
	$(call v2_mend_stage,mend_1_connect,flow/mend_connect.tcl)

$(V2_MEND_DIR)/mend_2_route.inputs: layout-force $(V2_MEND_DIR)/mend_1_connect.odb $(V2_MEND_COMMON) flow/mend_route.tcl
	$(v2_mend_inputs)
$(V2_MEND_DIR)/mend_2_route.odb: $(V2_MEND_DIR)/mend_2_route.inputs
	$(call v2_mend_stage,mend_2_route,flow/mend_route.tcl)

$(V2_MEND_DIR)/6_final.inputs: layout-force $(V2_MEND_DIR)/mend_2_route.odb $(V2_MEND_COMMON) flow/mend_finish.tcl
	$(v2_mend_inputs)
$(V2_MEND_DIR)/6_final.odb $(V2_MEND_DIR)/6_final.def $(V2_MEND_DIR)/6_final.v &: $(V2_MEND_DIR)/6_final.inputs
	$(call v2_mend_stage,6_final,flow/mend_finish.tcl)

$(V2_MEND_DIR)/6_final.gds.inputs: layout-force $(V2_MEND_DIR)/6_final.def flow/gds_merge.py
	$(v2_mend_inputs)
$(V2_MEND_DIR)/6_final.gds: $(V2_MEND_DIR)/6_final.gds.inputs
	@echo "mend: GDS merge ..."
	@$(LAYOUT_PYTHON) flow/gds_merge.py $(V2_MEND_DIR)/6_final.def $@ > $@.log 2>&1 \
		|| { cat $@.log; rm -f $@; exit 1; }

# The nets whose wires the mend moved, with the distance from their old
# wires, and the mask layers whose shapes differ, against the released
# layout. The net that the mend removes is left out of the first. Neither
# is judged here: sign-off's frozen check counts the rerouted nets against
# the configuration's goal.
.PHONY: v2-mend-compare

v2-mend-compare: v2-mend flow/spare_reroutes.py flow/gds_compare.py
	@removed=$$(sed -n 's/^MEND open: .*, net \(.*\) removed$$/\1/p' $(V2_MEND_DIR)/mend_1_connect.log); \
	test -n "$$removed" || { echo "v2: the mend stage names no removed net"; exit 1; }; \
	$(LAYOUT_PYTHON) flow/spare_reroutes.py $(V2_LAYOUT_DIR)/6_final.def $(V2_FINAL_DEF) \
	  --skip "^(spare_|mend_|$$removed$$)" \
	  --lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEF)) $(addprefix --clock-port ,$(SPARES_CLOCK_PORTS)) \
	  --list $(V2_MEND_DIR)/rerouted_nets.txt > $(V2_MEND_DIR)/rerouted_nets.log \
	  || { cat $(V2_MEND_DIR)/rerouted_nets.log; exit 1; }
	@grep -v '^  ' $(V2_MEND_DIR)/rerouted_nets.log
	$(LAYOUT_PYTHON) flow/gds_compare.py $(V2_LAYOUT_DIR)/6_final.gds $(V2_FINAL_GDS) --layers $(KIT_LAYERS) \
	  $(addprefix --unnamed ,$(GDS_COMPARE_UNNAMED)) --threads 4 > $(V2_MEND_DIR)/gds_compare.txt \
	  || { cat $(V2_MEND_DIR)/gds_compare.txt; exit 1; }
	@cat $(V2_MEND_DIR)/gds_compare.txt

# PICTURES
# The placement, and the final layout with the spares and their ties in
# black.
V2_PICTURE = $(V2_LAYOUT_DIR)/6_final.png

v2-picture: v2-mend
	@$(MAKE) --no-print-directory layout-picture $(V2_LAYOUT_SETTINGS)
	@$(LAYOUT_PYTHON) flow/picture_final.py --width $(FINAL_PICTURE_WIDTH) \
		--mark $(V2_LAYOUT_DIR)/spares_added.txt --mark-color 000000 --mark-caption "spare cells and their ties" \
		$(V2_FINAL_DEF) $(V2_FINAL_GDS) $(V2_PICTURE) > $(V2_PICTURE).log 2>&1 \
		|| { tail -20 $(V2_PICTURE).log; rm -f $(V2_PICTURE); exit 1; }
	@cat $(V2_PICTURE).log

# EQUIVALENCE
# The synthesized and the placed netlist against the 2.0 RTL, as for 1.0.
# The placed design is read back from its DEF.
V2_EQ_DIR = $(V2_DIR)/eq

v2-equiv: v2-equiv-synth v2-equiv-place
v2-equiv-synth: $(V2_EQ_DIR)/synth/passed
v2-equiv-place: $(V2_EQ_DIR)/place/passed

$(V2_EQ_DIR)/synth/inputs.stamp: FORCE
	$(call content_stamp,$@,$(V2_SYNTH_NETLIST) $(V2_RTL_LIST) $(call design_view_of,files,$(V2_DESIGN_JSON)) $(TOOL_FILES),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

$(V2_EQ_DIR)/synth/passed: $(V2_SYNTH_NETLIST) $(V2_EQ_DIR)/synth/inputs.stamp
	rm -f $@
	$(call equiv_run_of,$(V2_SYNTH_NETLIST),$(V2_EQ_DIR)/synth/run,$(V2_RTL_LIST),$(V2_SYNTH_DIR))
	touch $@

$(V2_EQ_DIR)/place/netlist.v: $(V2_PLACED_DEF)
	@mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF="$(SRAM_LEF)" DEF=$< NETLIST=$@ \
	  $(PNR) scripts/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 \
	  || { tail -n 20 $(@D)/def_to_verilog.log; exit 1; }

$(V2_EQ_DIR)/place/inputs.stamp: FORCE
	$(call content_stamp,$@,$(V2_EQ_DIR)/place/netlist.v $(V2_SYNTH_NETLIST) $(V2_RTL_LIST) $(call design_view_of,files,$(V2_DESIGN_JSON)) $(TOOL_FILES),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

$(V2_EQ_DIR)/place/passed: $(V2_EQ_DIR)/place/netlist.v $(V2_SYNTH_NETLIST) $(V2_EQ_DIR)/place/inputs.stamp
	rm -f $@
	$(call equiv_run_of,$(V2_EQ_DIR)/place/netlist.v,$(V2_EQ_DIR)/place/run,$(V2_RTL_LIST),$(V2_SYNTH_DIR))
	touch $@

# The mended layout against the mended RTL, as for the ECOs of 1.1 to 1.3:
# a synthesis of the mended RTL, which the layout does not use, is proved
# against it with its own hints, and the routed netlist against that
# netlist register by register. The released synthesis's hints no longer
# describe the flag's cone, and a job with them had not answered after
# 300 s.
V2_MEND_EQ_DIR    = $(V2_EQ_DIR)/mend
V2_MEND_SYNTH_DIR = $(V2_MEND_EQ_DIR)/synth

.PHONY: v2-equiv-mend

$(V2_MEND_SYNTH_DIR)/inputs.stamp: FORCE
	@mkdir -p $(V2_MEND_SYNTH_DIR)
	@tclsh scripts/design_json.tcl rtl_list $(V2_DESIGN_JSON) > $(V2_MEND_SYNTH_DIR)/rtl.f
	$(call content_stamp,$@,$(V2_MEND_SYNTH_DIR)/rtl.f $(call design_view_of,files,$(V2_DESIGN_JSON)) $(SDC_FUNC) $(TOOL_FILES) $(SLOW_LIBS) $(TECH_LEF),SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS))

$(V2_MEND_SYNTH_DIR)/stroke_gen.v: $(V2_MEND_SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(V2_MEND_SYNTH_DIR)/rtl.f,$(V2_MEND_SYNTH_DIR))

v2-equiv-mend: v2-mend $(V2_MEND_SYNTH_DIR)/stroke_gen.v
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF="$(SRAM_LEF)" DEF=$(V2_FINAL_DEF) NETLIST=$(V2_MEND_EQ_DIR)/netlist.v \
	  $(PNR) scripts/def_to_verilog.tcl > $(V2_MEND_EQ_DIR)/def_to_verilog.log 2>&1 \
	  || { tail -n 20 $(V2_MEND_EQ_DIR)/def_to_verilog.log; exit 1; }
	$(call equiv_run_through,$(V2_MEND_EQ_DIR)/netlist.v,$(V2_MEND_EQ_DIR)/run,$(V2_MEND_SYNTH_DIR)/rtl.f,$(V2_MEND_SYNTH_DIR))

# The routed netlist with the mend's a21oi made an o21ai must be found to
# differ from the synthesis of the mended RTL.
.PHONY: v2-equiv-mend-case

v2-equiv-mend-case: v2-equiv-mend
	@mkdir -p $(V2_MEND_EQ_DIR)/case
	@used=$$(grep '_a21oi_1$$' $(V2_MEND_DIR)/mend_spares_used.txt); \
	sed "s/^\( *\)sg13g2_a21oi_1 $$used (/\1sg13g2_o21ai_1 $$used (/" $(V2_MEND_EQ_DIR)/netlist.v > $(V2_MEND_EQ_DIR)/case/netlist.v
	@test "$$(diff $(V2_MEND_EQ_DIR)/netlist.v $(V2_MEND_EQ_DIR)/case/netlist.v | grep -c '^>')" -eq 1 \
	  || { echo "v2-equiv-mend-case: the case must change exactly the mend's a21oi"; exit 1; }
	@status=0; \
	$(call equiv_run_through,$(V2_MEND_EQ_DIR)/case/netlist.v,$(V2_MEND_EQ_DIR)/case/run,$(V2_MEND_SYNTH_DIR)/rtl.f,$(V2_MEND_SYNTH_DIR)) \
	  > $(V2_MEND_EQ_DIR)/case/equiv.log 2>&1 || status=$$?; \
	cat $(V2_MEND_EQ_DIR)/case/equiv.log; \
	if [ $$status -eq 1 ] && grep -qx 'equivalence: FAIL, the netlist differs from the synthesized netlist' $(V2_MEND_EQ_DIR)/case/equiv.log; then \
	  echo "v2-equiv-mend-case: the changed netlist fails as it must"; \
	else \
	  echo "v2-equiv-mend-case: the changed netlist did not fail with a difference (exit $$status)"; exit 1; \
	fi

# The synthesized netlist with one gate changed must be found to differ.
# Only a difference counts, never a pass, a refusal or no answer.
v2-equiv-case: $(V2_SYNTH_NETLIST)
	@mkdir -p $(V2_EQ_DIR)/case
	sed -f $(EQUIV_CASE) $(V2_SYNTH_NETLIST) > $(V2_EQ_DIR)/case/netlist.v
	@test "$$(diff $(V2_SYNTH_NETLIST) $(V2_EQ_DIR)/case/netlist.v | grep -c '^>')" -eq 1 \
	  || { echo "v2-equiv-case: $(EQUIV_CASE) must change exactly one line of the netlist"; exit 1; }
	@status=0; \
	$(call equiv_run_of,$(V2_EQ_DIR)/case/netlist.v,$(V2_EQ_DIR)/case/run,$(V2_RTL_LIST),$(V2_SYNTH_DIR)) \
	  > $(V2_EQ_DIR)/case/equiv.log 2>&1 || status=$$?; \
	cat $(V2_EQ_DIR)/case/equiv.log; \
	if [ $$status -eq 1 ] && grep -qx 'equivalence: FAIL, the netlist differs from the RTL' $(V2_EQ_DIR)/case/equiv.log; then \
	  echo "v2-equiv-case: the changed netlist fails as it must"; \
	else \
	  echo "v2-equiv-case: the changed netlist did not fail with a difference (exit $$status)"; exit 1; \
	fi

# VIEWS AND OWN CHECKS
# The base's view and check targets, pointed at the 2.0 layout and design.
# The spare flops stay off the chains and are counted apart by name.
V2_VIEWS_DIR  = $(V2_DIR)/views
V2_CHECKS_DIR = $(V2_DIR)/checks
# The hand-off SDCs of 2.0 restate the port delays against the late and
# early clock arrivals, so that they are never looser than the block's own.
V2_VIEW_SETTINGS = VIEWS_DIR=$(V2_VIEWS_DIR) VIEWS_LAYOUT_DIR=$(V2_MEND_DIR) VIEWS_GDS=$(V2_FINAL_GDS) \
	VIEW_PORT_ARRIVAL=early_late
V2_CHECK_SETTINGS = $(V2_VIEW_SETTINGS) OWN_DIR=$(V2_CHECKS_DIR) OWN_DESIGN_JSON=$(V2_DESIGN_JSON) \
	OWN_RESET_NETLIST=$(V2_MEND_NETLIST) OWN_GATE_NETLIST=$(V2_MEND_NETLIST) \
	OWN_UTIL_NETLIST=$(V2_SYNTH_NETLIST) OWN_SCAN_DEF=$(V2_FINAL_DEF) \
	OWN_POWER_DEF=$(V2_FINAL_DEF) OWN_PLACED_DEF=$(V2_PLACED_DEF) \
	OWN_FINAL_DEF=$(V2_FINAL_DEF) OWN_FINAL_GDS=$(V2_FINAL_GDS) \
	OWN_SCAN_OFF_CHAIN='spare_g*' OWN_SPARES_USED=$(V2_MEND_DIR)/mend_spares_used.txt

v2-views: v2-mend
	$(MAKE) --no-print-directory views $(V2_VIEW_SETTINGS)

v2-own-checks: $(V2_MEND_NETLIST) v2-views
	@rm -f $(V2_CHECKS_DIR)/results/spare_cells.txt
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(V2_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory own-spares $(V2_CHECK_SETTINGS) > /dev/null 2>&1 || status=1; \
	cat $(V2_CHECKS_DIR)/results/spare_cells.txt 2> /dev/null || { echo "CHECK spare_cells FAIL no result"; status=1; }; \
	$(MAKE) --no-print-directory v2-spare-reach || status=1; \
	exit $$status

# The spare check again at the planned reach, which keeps 30 um under the
# rule of the spare check above.
V2_SPARE_REACH_UM = 120

.PHONY: v2-spare-reach

v2-spare-reach:
	@$(MAKE) --no-print-directory own-spares OWN_FINAL_DEF=$(V2_FINAL_DEF) SPARES_REACH_UM=$(V2_SPARE_REACH_UM) \
	  OWN_SPARES_USED=$(V2_MEND_DIR)/mend_spares_used.txt OWN_DIR=$(V2_DIR)/spare_reach > /dev/null 2>&1; \
	  status=$$?; sed 's/^CHECK spare_cells/CHECK spare_cells_planned_reach/' $(V2_DIR)/spare_reach/results/spare_cells.txt 2> /dev/null \
	  || { echo "CHECK spare_cells_planned_reach FAIL no result"; exit 1; }; exit $$status

# SIGN-OFF
# Each step keeps its output and exit status here, for the summary of make
# signoff.
V2_STEPS_DIR = $(V2_DIR)/signoff_steps

# The grid is that of 1.0, so the same feed points must follow from the
# final DEF.
check-v2-power-sources: v2-mend flow/power_sources.py
	@$(LAYOUT_PYTHON) flow/power_sources.py $(V2_FINAL_DEF) $(V2_LAYOUT_DIR)/power_sources.toml > /dev/null
	@cmp -s $(V2_LAYOUT_DIR)/power_sources.toml $(POWER_SOURCES) \
		|| { echo "v2: $(POWER_SOURCES) does not match the 2.0 final DEF"; exit 1; }

# The pins must be those of 1.0 to 1.3, which flow/pin_places.tcl holds. A
# release on another outline names the pins that its floorplan placed.
V2_PIN_PLACES ?= flow/pin_places.tcl

.PHONY: check-v2-pin-places

check-v2-pin-places: v2-mend flow/pin_places.py
	@$(LAYOUT_PYTHON) flow/pin_places.py $(V2_FINAL_DEF) $(V2_LAYOUT_DIR)/pin_places.tcl > /dev/null
	@cmp -s <(grep -v '^#' $(V2_LAYOUT_DIR)/pin_places.tcl) <(grep -v '^#' $(V2_PIN_PLACES)) \
		|| { echo "v2: the pins of the final DEF differ from $(V2_PIN_PLACES)"; exit 1; }
	@echo "v2: the final DEF has the pins of $(V2_PIN_PLACES)"

# The sign-off configuration excepts from its frozen netlist the cells
# whose pins the mend moves, by name, so a mend that took others fails here.
.PHONY: check-v2-mend-frozen

check-v2-mend-frozen: v2-mend
	@for name in $$(cat $(V2_MEND_DIR)/mend_cells.txt); do \
	  grep -q "\"$$name\"" $(V2_CONFIG) \
	    || { echo "v2: $(V2_CONFIG) does not except $$name, whose pins the mend moves"; exit 1; }; \
	done
	@echo "v2: $(V2_CONFIG) excepts the cells whose pins the mend moves"

# The bench and model are the 1.3 patched copies (make blank-source), which
# the sign-off run reads; without this prerequisite only another target of
# make signoff made them first.
v2-signoff: $(V2_MEND_NETLIST) v2-mend v2-views check-v2-power-sources check-v2-pin-places check-v2-mend-frozen blank-source
	@status=0; \
	$(call record_step,$(V2_STEPS_DIR),signoff_run,$(SIGNOFF) run $(V2_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(V2_DIR)/signoff_full) || status=1; \
	$(call record_step,$(V2_STEPS_DIR),own_checks,$(MAKE) --no-print-directory v2-own-checks) || status=1; \
	$(call record_step,$(V2_STEPS_DIR),views_ports,$(MAKE) --no-print-directory views-ports $(V2_VIEW_SETTINGS)) || status=1; \
	$(call record_step,$(V2_STEPS_DIR),known_paths,$(MAKE) --no-print-directory known-paths KNOWN_PATHS=$(V2_LAYOUT_DIR)/known_paths.rpt \
	  KNOWN_PATHS_DEF=$(V2_FINAL_DEF) \
	  KNOWN_PATHS_SPEF=$(V2_DIR)/signoff_full/parasitics/slow_1p08V_125C.spef) || status=1; \
	$(call record_step,$(V2_STEPS_DIR),power_report,$(MAKE) --no-print-directory v2-power-report) || status=1; \
	exit $$status

# The release bars on the signed-off files, once the record is written.
.PHONY: v2-release-run

v2-release-run:
	$(SIGNOFF) run $(V2_CONFIG) $(SIGNOFF_JOBS) --release --out $(V2_DIR)/signoff_release

# Power by group, unit, bank and clock branch of the 2.0 layout, to set
# beside that of 1.3.
.PHONY: v2-power-report

v2-power-report:
	$(MAKE) --no-print-directory power-report POWER_REPORT_DEF=$(V2_FINAL_DEF) \
	  POWER_REPORT_SIGNOFF=$(V2_DIR)/signoff_full POWER_REPORT_CHECKS=$(V2_CHECKS_DIR) \
	  POWER_REPORT=$(V2_DIR)/power_report.txt \
	  POWER_REPORT_PERIOD=$(call design_view_of,period,$(V2_DESIGN_JSON))

v2-early: $(V2_PLACED_DEF)
	$(SIGNOFF) run $(V2_CONFIG) $(SIGNOFF_JOBS) --early $(V2_PLACED_DEF) --out $(V2_DIR)/signoff_early

# CONTINUOUS INTEGRATION
# The bench with coverage and mutants on the 2.0 RTL, and the floorplan
# check on the 2.0 placement, with the spare flops off the chains.
.PHONY: v2-ci-bench v2-check-floorplan

v2-ci-bench: blank-source
	$(SIGNOFF) run $(V2_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(V2_DIR)/ci_bench

v2-check-floorplan: $(V2_PLACED_DEF)
	CHECK_OFF_CHAIN='spare_g*' $(MAKE) --no-print-directory check-floorplan \
	  CHECK_DEF=$(V2_PLACED_DEF) LAYOUT_NETLIST=$(V2_SYNTH_NETLIST)
