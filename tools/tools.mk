# SYNTHESIS
# The script pins its own thread count to 4.
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# $(call synth_run,RTL_LIST,FOLDER) synthesizes the listed RTL into
# FOLDER/stroke_gen.v with the one synthesis script.
define synth_run
	rm -rf $(2)/stages
	RTL_LIST=$(1) SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS) SYNTH_DIR=$(2) \
	SLOW_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) \
	SDC_FUNC=$(SDC_FUNC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(2)/results.txt
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(RTL_LIST),$(SYNTH_DIR))

# PLACE AND ROUTE
# PNR runs a script of OpenROAD commands; PNR_EXE is the bare program for a
# flow that wants one.
PNR_EXE = laypnr
PNR = $(PNR_EXE) -threads 4 -no_init -no_splash -exit

# SIMULATION
# $(call sim_run,FILE_LIST,TOP,TIMESCALE,SEED,PLUSARGS)
SIM = poppy sim --threads 4
sim_run = $(SIM) --timescale $(3) -f $(1) --top $(2) --seed $(4) $(5)

# EQUIVALENCE
# $(call equiv_run,NETLIST,FOLDER) proves the netlist against the RTL.
EQUIV = eqcheck
EQUIV_SCRIPT = tools/equiv.sh
# $(call equiv_run_of,NETLIST,FOLDER,RTL_LIST,SYNTH_FOLDER) does the same
# for another RTL list, with the hints of its own synthesis.
equiv_run = $(call equiv_run_of,$(1),$(2),$(RTL_LIST),$(SYNTH_DIR))
equiv_run_of = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" RTL_LIST=$(3) \
	SETUP_MULTIPLIERS=$(SETUP_MULTIPLIERS) SLOW_LIBS="$(SLOW_LIBS)" \
	SYNTH_DIR=$(4) $(EQUIV_SCRIPT) $(1) $(2) $(5)
# $(call equiv_run_through,NETLIST,FOLDER,RTL_LIST,SYNTH_FOLDER) proves the
# synthesized netlist of SYNTH_FOLDER against the RTL with its hints, then
# NETLIST against that netlist register by register. It is meant for a
# layout whose repaired or copied cones the hints no longer describe.
equiv_run_through = $(call equiv_run_of,$(1),$(2),$(3),$(4),$(4)/stroke_gen.v)

TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT) $(EQUIV_SCRIPT)
