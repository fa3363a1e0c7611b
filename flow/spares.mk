# SPARE CELLS
# Release 1.2 adds groups of spare cells to the released 1.1 layout, so that
# a later fix can be made in metal alone. The stages start from the ECO's
# final database, as the ECO's own stages start from the base's, and hold
# every released cell where it stands.

SPARES_DIR        = build/spares
SPARES_LAYOUT_DIR = $(SPARES_DIR)/layout
SPARES_START_DB   = $(ECO_LAYOUT_DIR)/6_final.odb
SPARES_START_DEF  = $(ECO_LAYOUT_DIR)/6_final.def
SPARES_PLAN       = $(SPARES_LAYOUT_DIR)/spare_plan.tcl
SPARES_CONFIG     = signoff/stroke_gen_spares.toml

# Grid and reach derived in the floorplan notes (Spare cells).
SPARES_RADIUS_UM  = 100
SPARES_REACH_UM   = 150
SPARES_EXTRA      = --extra-group 'u_reg_port\.' clk_cfg 600 900 --domain 'u_reg_port\.' clk_cfg

SPARES_ENV = LAYOUT_DIR=$(SPARES_LAYOUT_DIR) NETLIST=$(ECO_SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	PNR_SETTINGS=$(PNR_SETTINGS) SPARES_START_DB=$(SPARES_START_DB) SPARES_PLAN=$(SPARES_PLAN)
SPARES_COMMON = flow/setup.tcl flow/eco_setup.tcl $(LAYOUT_SDC) $(PNR_SETTINGS)

define spares_stage
	@test -n "$(PNR)" || { echo "spares: PNR names no layout tool (see tools/)"; exit 1; }
	@echo "spares: $(1) ..."
	@rm -f $(SPARES_LAYOUT_DIR)/$(1).odb
	@start=$$(date +%s); \
	if $(SPARES_ENV) $(PNR) $(2) > $(SPARES_LAYOUT_DIR)/$(1).log 2>&1; then \
		echo "spares: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(SPARES_LAYOUT_DIR)/$(1).log; \
		echo "spares: $(1) failed, see $(SPARES_LAYOUT_DIR)/$(1).log"; \
		rm -f $(SPARES_LAYOUT_DIR)/$(1).odb; exit 1; \
	fi
endef

define spares_inputs
	@mkdir -p $(SPARES_LAYOUT_DIR)
	@new=$@.new.$$$$; { sha256sum $(filter-out layout-force,$^) && echo '$(1)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: spares-layout spares-plan

spares-layout: $(SPARES_LAYOUT_DIR)/6_final.gds
spares-plan: $(SPARES_PLAN)

# PLAN
$(SPARES_PLAN).inputs: layout-force $(SPARES_START_DEF) flow/spare_plan.py $(CELL_LEF) $(SRAM_LEF)
	$(call spares_inputs,$(SPARES_RADIUS_UM) $(SPARES_REACH_UM) $(SPARES_EXTRA))
$(SPARES_PLAN): $(SPARES_PLAN).inputs
	$(LAYOUT_PYTHON) flow/spare_plan.py --def $(SPARES_START_DEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	  --radius $(SPARES_RADIUS_UM) --reach $(SPARES_REACH_UM) $(SPARES_EXTRA) \
	  --tcl $@ --report $(SPARES_LAYOUT_DIR)/spare_plan.txt

# STAGES
$(SPARES_LAYOUT_DIR)/spares_1_place.inputs: layout-force $(SPARES_START_DB) $(SPARES_PLAN) $(SPARES_COMMON) \
		flow/spares_place.tcl
	$(call spares_inputs,)
$(SPARES_LAYOUT_DIR)/spares_1_place.odb: $(SPARES_LAYOUT_DIR)/spares_1_place.inputs
	$(call spares_stage,spares_1_place,flow/spares_place.tcl)

$(SPARES_LAYOUT_DIR)/spares_2_route.inputs: layout-force $(SPARES_LAYOUT_DIR)/spares_1_place.odb $(SPARES_COMMON) \
		flow/spares_route.tcl
	$(call spares_inputs,)
$(SPARES_LAYOUT_DIR)/spares_2_route.odb: $(SPARES_LAYOUT_DIR)/spares_2_route.inputs
	$(call spares_stage,spares_2_route,flow/spares_route.tcl)

$(SPARES_LAYOUT_DIR)/6_final.inputs: layout-force $(SPARES_LAYOUT_DIR)/spares_2_route.odb $(SPARES_COMMON) \
		flow/spares_finish.tcl
	$(call spares_inputs,)
$(SPARES_LAYOUT_DIR)/6_final.odb $(SPARES_LAYOUT_DIR)/6_final.def $(SPARES_LAYOUT_DIR)/6_final.v &: \
		$(SPARES_LAYOUT_DIR)/6_final.inputs
	$(call spares_stage,6_final,flow/spares_finish.tcl)

$(SPARES_LAYOUT_DIR)/6_final.gds.inputs: layout-force $(SPARES_LAYOUT_DIR)/6_final.def flow/gds_merge.py
	$(call spares_inputs,)
$(SPARES_LAYOUT_DIR)/6_final.gds: $(SPARES_LAYOUT_DIR)/6_final.gds.inputs
	@echo "spares: GDS merge ..."
	@$(LAYOUT_PYTHON) flow/gds_merge.py $(SPARES_LAYOUT_DIR)/6_final.def $@ > $@.log 2>&1 \
		|| { cat $@.log; rm -f $@; exit 1; }

# NEAREST SPARES
# make spares-nearest AT="x y" (um) or AT=cell lists the nearest spares of
# each kind and the tie nets of their inputs. AT is passed unexpanded and
# quoted, because cell names hold '$' (u_reg_port.ack_low_before$_DFF_P_).
.PHONY: spares-nearest

spares-nearest:
	@test -n '$(value AT)' || { echo "spares-nearest: give AT=\"x y\" in um or AT=cell"; exit 1; }
	@$(LAYOUT_PYTHON) flow/spare_nearest.py --def $(SPARES_LAYOUT_DIR)/6_final.def \
	  --lef $(CELL_LEF) --lef $(SRAM_LEF) '$(value AT)'

# REROUTED NETS
# The released nets whose wires the spare stage changed, from the start and
# final DEFs, for the run record. Clock nets are found by their clock pins
# and ports and by the DEF's USE CLOCK.
SPARES_CLOCK_PORTS = clk_core clk_cfg

.PHONY: spares-reroutes

spares-reroutes: $(SPARES_LAYOUT_DIR)/6_final.def flow/spare_reroutes.py
	$(LAYOUT_PYTHON) flow/spare_reroutes.py $(SPARES_START_DEF) $< --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	  $(addprefix --clock-port ,$(SPARES_CLOCK_PORTS)) --list $(SPARES_LAYOUT_DIR)/rerouted_nets.txt

# MASK LAYERS
# The layers whose shapes release 1.2 changed against 1.1, flattened, with
# the kit's layer names. Layer 235/4 is drawn in two of the SRAM's own cells
# and has no name in the kit's layer table; it is accepted as long as both
# files hold the same shapes on it.
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_COMPARE_UNNAMED = 235/4

.PHONY: spares-gds-compare

spares-gds-compare: $(SPARES_DIR)/gds_compare.txt
	@cat $<

$(SPARES_DIR)/gds_compare.txt: $(ECO_LAYOUT_DIR)/6_final.gds $(SPARES_LAYOUT_DIR)/6_final.gds flow/gds_compare.py
	$(LAYOUT_PYTHON) flow/gds_compare.py $(word 1,$^) $(word 2,$^) --layers $(KIT_LAYERS) \
	  $(addprefix --unnamed ,$(GDS_COMPARE_UNNAMED)) --threads 4 > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# VIEWS AND OWN CHECKS OF RELEASE 1.2
# The base's view and check targets, pointed at the spare layout. The design
# and the netlist are those of release 1.1. The spare flops stay off the scan
# chains, since joining them would rewire released chain nets; the scan
# check counts them apart by name.
SPARES_VIEWS_DIR  = $(SPARES_DIR)/views
SPARES_CHECKS_DIR = $(SPARES_DIR)/checks
SPARES_VIEW_SETTINGS = VIEWS_DIR=$(SPARES_VIEWS_DIR) VIEWS_LAYOUT_DIR=$(SPARES_LAYOUT_DIR) \
	VIEWS_GDS=$(SPARES_LAYOUT_DIR)/6_final.gds
SPARES_CHECK_SETTINGS = $(SPARES_VIEW_SETTINGS) OWN_DIR=$(SPARES_CHECKS_DIR) OWN_DESIGN_JSON=$(ECO_DESIGN_JSON) \
	OWN_RESET_NETLIST=$(ECO_SYNTH_NETLIST) OWN_GATE_NETLIST=$(ECO_SYNTH_NETLIST) \
	OWN_UTIL_NETLIST=$(ECO_SYNTH_NETLIST) OWN_SCAN_DEF=$(SPARES_LAYOUT_DIR)/6_final.def \
	OWN_POWER_DEF=$(SPARES_LAYOUT_DIR)/6_final.def OWN_PLACED_DEF=$(SPARES_LAYOUT_DIR)/6_final.def \
	OWN_FINAL_DEF=$(SPARES_LAYOUT_DIR)/6_final.def OWN_FINAL_GDS=$(SPARES_LAYOUT_DIR)/6_final.gds \
	OWN_SCAN_OFF_CHAIN='spare_g*'

.PHONY: spares-views spares-own-checks

spares-views: $(SPARES_LAYOUT_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(SPARES_VIEW_SETTINGS)

# The base's own checks, and the spare check.
spares-own-checks: eco-source $(ECO_SYNTH_NETLIST) spares-views
	@rm -f $(SPARES_CHECKS_DIR)/results/spare_cells.txt
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(SPARES_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory own-spares $(SPARES_CHECK_SETTINGS) > /dev/null 2>&1 || status=1; \
	cat $(SPARES_CHECKS_DIR)/results/spare_cells.txt 2> /dev/null || { echo "CHECK spare_cells FAIL no result"; status=1; }; \
	exit $$status

# SIGN-OFF OF RELEASE 1.2
.PHONY: signoff-spares check-spares-power-sources

signoff-spares: eco-source $(ECO_SYNTH_NETLIST) $(SPARES_LAYOUT_DIR)/6_final.gds spares-views check-spares-power-sources
	@status=0; \
	$(SIGNOFF) run $(SPARES_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARES_DIR)/signoff_full || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	$(MAKE) --no-print-directory spares-reroutes || status=1; \
	$(MAKE) --no-print-directory known-paths KNOWN_PATHS=$(SPARES_LAYOUT_DIR)/known_paths.rpt \
	  KNOWN_PATHS_DEF=$(SPARES_LAYOUT_DIR)/6_final.def \
	  KNOWN_PATHS_SPEF=$(SPARES_DIR)/signoff_full/parasitics/slow_1p08V_125C.spef || status=1; \
	exit $$status

# The spares keep the released grid, so the same feed points must follow
# from their final DEF.
check-spares-power-sources: $(SPARES_LAYOUT_DIR)/6_final.def flow/power_sources.py
	@$(LAYOUT_PYTHON) flow/power_sources.py $< $(SPARES_LAYOUT_DIR)/power_sources.toml > /dev/null
	@cmp -s $(SPARES_LAYOUT_DIR)/power_sources.toml $(POWER_SOURCES) \
		|| { echo "spares: $(POWER_SOURCES) does not match the spare layout's final DEF"; exit 1; }

# PICTURE OF RELEASE 1.2
SPARES_PICTURE = $(SPARES_LAYOUT_DIR)/6_final.png

.PHONY: spares-picture

spares-picture: $(SPARES_LAYOUT_DIR)/6_final.def $(SPARES_LAYOUT_DIR)/6_final.gds flow/picture_final.py
	@$(LAYOUT_PYTHON) flow/picture_final.py --width $(FINAL_PICTURE_WIDTH) \
		--mark $(SPARES_LAYOUT_DIR)/spares_added.txt --mark-color 000000 --mark-caption "spare cells and their ties" \
		$(SPARES_LAYOUT_DIR)/6_final.def $(SPARES_LAYOUT_DIR)/6_final.gds $(SPARES_PICTURE) > $(SPARES_PICTURE).log 2>&1 \
		|| { tail -20 $(SPARES_PICTURE).log; rm -f $(SPARES_PICTURE); exit 1; }
	@cat $(SPARES_PICTURE).log

# EQUIVALENCE OF RELEASE 1.2
# The spare layout's netlist against the patched RTL, through the ECO's
# synthesized netlist, as for release 1.1. The spares drive nothing, so the
# register-by-register proof does not see them.
SPARES_EQ_DIR = $(SPARES_DIR)/eq
SPARES_EQUIV_CASE = tests/cases/equiv/routed_and_gate_to_or.sed

.PHONY: spares-equiv spares-equiv-case

$(SPARES_EQ_DIR)/netlist.v: $(SPARES_LAYOUT_DIR)/6_final.def
	@mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF="$(SRAM_LEF)" DEF=$< NETLIST=$@ \
	  $(PNR) scripts/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 \
	  || { tail -n 20 $(@D)/def_to_verilog.log; exit 1; }

spares-equiv: $(SPARES_EQ_DIR)/netlist.v $(ECO_SYNTH_NETLIST)
	rm -f $(SPARES_EQ_DIR)/passed
	EQUIV_BUDGET_S=$(ECO_EQUIV_BUDGET_S) \
	  $(call equiv_run_through,$(SPARES_EQ_DIR)/netlist.v,$(SPARES_EQ_DIR)/run,$(ECO_RTL_LIST),$(ECO_SYNTH_DIR))
	touch $(SPARES_EQ_DIR)/passed

# The spare layout's netlist with one gate changed must be found to differ
# from the synthesized netlist.
spares-equiv-case: $(SPARES_EQ_DIR)/netlist.v $(ECO_SYNTH_NETLIST)
	@mkdir -p $(SPARES_EQ_DIR)/case
	sed -f $(SPARES_EQUIV_CASE) $< > $(SPARES_EQ_DIR)/case/netlist.v
	@test "$$(diff $< $(SPARES_EQ_DIR)/case/netlist.v | grep -c '^>')" -eq 1 \
	  || { echo "spares-equiv-case: $(SPARES_EQUIV_CASE) must change exactly one line of the netlist"; exit 1; }
	@status=0; \
	EQUIV_BUDGET_S=$(ECO_EQUIV_BUDGET_S) \
	  $(call equiv_run_through,$(SPARES_EQ_DIR)/case/netlist.v,$(SPARES_EQ_DIR)/case/run,$(ECO_RTL_LIST),$(ECO_SYNTH_DIR)) \
	  > $(SPARES_EQ_DIR)/case/equiv.log 2>&1 || status=$$?; \
	cat $(SPARES_EQ_DIR)/case/equiv.log; \
	if [ $$status -eq 1 ] && grep -qx 'equivalence: FAIL, the netlist differs from the synthesized netlist' $(SPARES_EQ_DIR)/case/equiv.log; then \
	  echo "spares-equiv-case: the changed netlist fails as it must"; \
	else \
	  echo "spares-equiv-case: the changed netlist did not fail with a difference (exit $$status)"; exit 1; \
	fi
