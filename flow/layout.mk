# LAYOUT FLOW
# Each stage reads the database of the one before and writes its own. A stage
# runs again when the content of its inputs changes: its .inputs file holds
# their checksums and keeps its date while they agree.

LAYOUT_DIR      ?= build/layout
LAYOUT_NETLIST  ?= $(SYNTH_NETLIST)
LAYOUT_SDC      ?= $(SDC_FUNC)
PNR_SETTINGS    ?= $(wildcard tools/pnr_settings.tcl)
OPENROAD        ?= openroad
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
PICTURE_WIDTH   ?= 900
FINAL_PICTURE   ?= $(LAYOUT_DIR)/6_final.png
FINAL_PICTURE_WIDTH ?= 1100

# Stage scripts, so that a sub-make can run the stages with others. Extra
# inputs and environment serve a stage script that reads more files.
LAYOUT_FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
LAYOUT_PDN_SCRIPT       ?= flow/pdn.tcl
LAYOUT_PLACE_SCRIPT     ?= flow/place.tcl
LAYOUT_CTS_SCRIPT       ?= flow/cts.tcl
LAYOUT_ROUTE_SCRIPT     ?= flow/route.tcl
LAYOUT_FINISH_SCRIPT    ?= flow/finish.tcl
LAYOUT_PLACE_INPUTS     ?=
LAYOUT_FLOORPLAN_INPUTS ?=
LAYOUT_EXTRA_ENV        ?=

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	PNR_SETTINGS=$(PNR_SETTINGS) $(LAYOUT_EXTRA_ENV)
LAYOUT_COMMON = flow/setup.tcl $(LAYOUT_SDC) $(PNR_SETTINGS)

.PHONY: layout place check-floorplan check-floorplan-case layout-picture layout-picture-final \
	layout-clean layout-force

layout: $(LAYOUT_DIR)/6_final.gds
place: $(LAYOUT_DIR)/3_place.def
layout-picture: $(LAYOUT_DIR)/3_place.png
layout-picture-final: $(FINAL_PICTURE)

define layout_inputs
	@mkdir -p $(LAYOUT_DIR)
	@new=$@.new.$$$$; sha256sum $(filter-out layout-force,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# $(call layout_stage,STAGE,SCRIPT): the stage's database is removed first,
# so that a failed run never leaves an older one looking current.
define layout_stage
	@test -n "$(PNR)" || { echo "layout: PNR names no layout tool (see tools/)"; exit 1; }
	@echo "layout: $(1) ..."
	@rm -f $(LAYOUT_DIR)/$(1).odb
	@start=$$(date +%s); \
	if $(LAYOUT_ENV) $(PNR) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1; then \
		echo "layout: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(LAYOUT_DIR)/$(1).log; \
		echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; \
		rm -f $(LAYOUT_DIR)/$(1).odb; exit 1; \
	fi
endef

# STAGES
$(LAYOUT_DIR)/1_floorplan.inputs: layout-force $(LAYOUT_NETLIST) $(LAYOUT_COMMON) \
		$(LAYOUT_FLOORPLAN_SCRIPT) flow/outline.tcl flow/pins.tcl flow/scan.tcl $(LAYOUT_FLOORPLAN_INPUTS)
	$(layout_inputs)
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs
	$(call layout_stage,1_floorplan,$(LAYOUT_FLOORPLAN_SCRIPT))

$(LAYOUT_DIR)/2_pdn.inputs: layout-force $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) \
		$(LAYOUT_PDN_SCRIPT)
	$(layout_inputs)
$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.inputs
	$(call layout_stage,2_pdn,$(LAYOUT_PDN_SCRIPT))

$(LAYOUT_DIR)/3_place.inputs: layout-force $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_COMMON) \
		$(LAYOUT_PLACE_SCRIPT) flow/pins.tcl flow/scan.tcl $(LAYOUT_PLACE_INPUTS)
	$(layout_inputs)
$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def &: $(LAYOUT_DIR)/3_place.inputs
	$(call layout_stage,3_place,$(LAYOUT_PLACE_SCRIPT))

$(LAYOUT_DIR)/4_cts.inputs: layout-force $(LAYOUT_DIR)/3_place.odb $(LAYOUT_COMMON) \
		$(LAYOUT_CTS_SCRIPT)
	$(layout_inputs)
$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.inputs
	$(call layout_stage,4_cts,$(LAYOUT_CTS_SCRIPT))

$(LAYOUT_DIR)/5_route.inputs: layout-force $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_COMMON) \
		$(LAYOUT_ROUTE_SCRIPT)
	$(layout_inputs)
$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.inputs
	$(call layout_stage,5_route,$(LAYOUT_ROUTE_SCRIPT))

$(LAYOUT_DIR)/6_final.inputs: layout-force $(LAYOUT_DIR)/5_route.odb $(LAYOUT_COMMON) \
		$(LAYOUT_FINISH_SCRIPT)
	$(layout_inputs)
$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v &: \
		$(LAYOUT_DIR)/6_final.inputs
	$(call layout_stage,6_final,$(LAYOUT_FINISH_SCRIPT))

$(LAYOUT_DIR)/6_final.gds.inputs: layout-force $(LAYOUT_DIR)/6_final.def flow/gds_merge.py
	$(layout_inputs)
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.gds.inputs
	@echo "layout: GDS merge ..."
	@$(LAYOUT_PYTHON) flow/gds_merge.py $(LAYOUT_DIR)/6_final.def $@ > $@.log 2>&1 \
		|| { cat $@.log; rm -f $@; exit 1; }

# POWER FEED
# The chip's landing points on the TopMetal1 straps, which sign-off takes as
# the feed of its IR drop analysis. power-sources writes them into signoff/
# from the final DEF; check-power-sources fails where that file is stale.
POWER_SOURCES = signoff/stroke_gen.sources.toml

.PHONY: power-sources check-power-sources

power-sources: $(LAYOUT_DIR)/6_final.def flow/power_sources.py
	$(LAYOUT_PYTHON) flow/power_sources.py $< $(POWER_SOURCES)

check-power-sources: $(LAYOUT_DIR)/6_final.def flow/power_sources.py
	@$(LAYOUT_PYTHON) flow/power_sources.py $< $(LAYOUT_DIR)/power_sources.toml > /dev/null
	@cmp -s $(LAYOUT_DIR)/power_sources.toml $(POWER_SOURCES) \
		|| { echo "power feed: $(POWER_SOURCES) does not match the final DEF; run make power-sources"; exit 1; }

# PICTURE
$(LAYOUT_DIR)/3_place.png.inputs: layout-force $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	$(layout_inputs)
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.png.inputs
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE_PNG=$@ \
		PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) -exit flow/picture.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; rm -f $@; exit 1; }

# The final layout with the cells coloured by unit and the wires over them.
$(FINAL_PICTURE).inputs: layout-force $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds \
		flow/picture_final.py
	$(layout_inputs)
$(FINAL_PICTURE): $(FINAL_PICTURE).inputs
	@$(LAYOUT_PYTHON) flow/picture_final.py --width $(FINAL_PICTURE_WIDTH) \
		$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds $@ > $@.log 2>&1 \
		|| { tail -20 $@.log; rm -f $@; exit 1; }
	@cat $@.log

# FLOORPLAN CHECK
# Holds a DEF (the placed one unless CHECK_DEF names another) and the flow's
# settings to the floorplan and scan targets. It always runs.
CHECK_DEF ?= $(LAYOUT_DIR)/3_place.def
check-floorplan: $(CHECK_DEF) $(LAYOUT_NETLIST)
	CHECK_DEF=$(CHECK_DEF) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
		$(OPENROAD) -exit flow/check_floorplan.tcl

# The same check on the placed DEF with the Metal5 stripes taken out, which
# it must fail.
FLOORPLAN_CASE = tests/cases/floorplan/metal5_stripes_removed.sed
check-floorplan-case: $(CHECK_DEF) $(LAYOUT_NETLIST)
	@mkdir -p $(LAYOUT_DIR)/cases
	@sed -f $(FLOORPLAN_CASE) $(CHECK_DEF) > $(LAYOUT_DIR)/cases/no_stripes.def
	@if CHECK_DEF=$(LAYOUT_DIR)/cases/no_stripes.def NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
		$(OPENROAD) -exit flow/check_floorplan.tcl > $(LAYOUT_DIR)/cases/no_stripes.log 2>&1; then \
		echo "floorplan case: the check passed a grid without Metal5 stripes"; exit 1; \
	fi
	@grep '^FAIL  V[DS][DS] Metal5 stripes east to west' $(LAYOUT_DIR)/cases/no_stripes.log \
		|| { echo "floorplan case: the check failed for another reason, see $(LAYOUT_DIR)/cases/no_stripes.log"; exit 1; }

layout-clean:
	rm -rf $(LAYOUT_DIR)
