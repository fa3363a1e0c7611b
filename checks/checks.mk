# OWN CHECKS
OWN_DIR        = build/checks
OWN_RESULTS    = $(OWN_DIR)/results
OWN_CASES      = tests/cases/checks
OWN_OPENROAD  ?= openroad -threads 4 -no_init -no_splash -exit
OWN_PYTHON    ?= $(or $(PYTHON_EXE),python3)
OWN_TYP_LIBS   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)

# Netlists run in the simulator without their specify blocks.
OWN_SIM_NETLIST_OPTIONS = +nospecify

OWN_SCAN_DEF     ?= $(PLACED_DEF)
OWN_RESET_NETLIST ?= $(SYNTH_NETLIST)
OWN_GATE_NETLIST ?= $(SYNTH_NETLIST)
OWN_UTIL_NETLIST ?= $(SYNTH_NETLIST)
OWN_DESIGN_JSON  ?= $(DESIGN_JSON)
OWN_POWER_DEF    ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))
OWN_POWER_DESIGN ?= $(OWN_DESIGN_JSON)
OWN_POWER_SDC    ?= $(SDC_FUNC)
OWN_PLACED_DEF   ?= $(PLACED_DEF)
OWN_FINAL_DEF    ?= $(FINAL_DEF)
OWN_FINAL_GDS    ?= $(FINAL_GDS)
OWN_SDC_FILES    ?= $(wildcard constraints/*.sdc)
OWN_MODES        ?= func=$(SDC_FUNC) shift=$(SDC_SHIFT)

# Extracted parasitics of the final layout, from the views. Where they are
# set empty, the layout checks estimate wires from placement.
OWN_SPEF_SLOW    ?= $(VIEWS_DIR)/stroke_gen_slow_1p08V_125C.spef
OWN_SPEF_FAST    ?= $(VIEWS_DIR)/stroke_gen_fast_1p32V_m40C.spef
OWN_SPEF_TYP     ?=

OWN_ENV = KIT=$(KIT) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF="$(SRAM_LEF)" \
	LIBS_TYP="$(OWN_TYP_LIBS)" LIBS_SLOW="$(SLOW_LIBS)" LIBS_FAST="$(FAST_LIBS)" \
	OPENROAD="$(OWN_OPENROAD)" SPEF_SLOW=$(OWN_SPEF_SLOW) SPEF_FAST=$(OWN_SPEF_FAST) SPEF_TYP=$(OWN_SPEF_TYP)

# $(call own_check,NAME,COMMAND) runs a check, which prints one line
# "CHECK NAME PASS|FAIL figure", keeps that line in $(OWN_RESULTS), and fails
# on a miss. A check that prints no such line has failed too.
define own_check
	@mkdir -p $(OWN_RESULTS)
	@rm -f $(OWN_RESULTS)/$(1).txt
	@{ $(2); } 2> $(OWN_DIR)/$(1).stderr \
	  | tee $(OWN_DIR)/$(1).out | grep '^CHECK ' | tee $(OWN_RESULTS)/$(1).txt; \
	  status=$${PIPESTATUS[0]}; \
	  grep -q '^CHECK ' $(OWN_RESULTS)/$(1).txt \
	    || { echo "CHECK $(1) FAIL no result, see $(OWN_DIR)/$(1).out" | tee $(OWN_RESULTS)/$(1).txt; status=1; }; \
	  exit $$status
endef

OWN_CHECKS = own-scan-shift own-four-state-rtl own-four-state-synth own-clock-gates own-idle-power \
	own-utilization own-outline own-supply-pins own-topmetal2 own-clock-tree own-clock-slew

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory --keep-going $(OWN_CHECKS) > /dev/null 2>&1 || status=$$?; \
	cat $(OWN_RESULTS)/*.txt; \
	exit $$status

# PENDING LIST
# Replaces the rows of the own checks in signoff/pending with their latest
# misses, and leaves every other row where it stands.
.PHONY: own-pending

own-pending:
	tclsh checks/pending.tcl $(OWN_RESULTS) signoff/pending

# SCAN SHIFT
# Flops kept off the chains on purpose, by name pattern; none in 1.0 and 1.1.
OWN_SCAN_OFF_CHAIN ?=

own-scan-shift:
	$(call own_check,scan_shift,$(OWN_ENV) DEF=$(OWN_SCAN_DEF) OUT_DIR=$(OWN_DIR)/scan_shift OFF_CHAIN='$(OWN_SCAN_OFF_CHAIN)' \
	  SIM_COMMAND="$(call sim_run,$(OWN_DIR)/scan_shift/sim.f,scan_shift_tb,1ns/1ps,1,$(OWN_SIM_NETLIST_OPTIONS))" \
	  tclsh checks/scan_shift/run.tcl)

# CLOCK GATES
own-clock-gates:
	$(call own_check,clock_gate_fraction,$(OWN_ENV) NETLIST=$(OWN_GATE_NETLIST) \
	  $(OWN_OPENROAD) checks/clock_gates.tcl)

# FOUR-STATE RESET
own-four-state-rtl:
	@mkdir -p $(OWN_DIR)/four_state_rtl
	@tclsh scripts/design_json.tcl rtl_list $(OWN_DESIGN_JSON) > $(OWN_DIR)/four_state_rtl/rtl.f
	$(call own_check,four_state_reset_rtl,KIT=$(KIT) RTL_LIST=$(OWN_DIR)/four_state_rtl/rtl.f \
	  CORE_PERIOD_NS=$(call design_view_of,period,$(OWN_DESIGN_JSON)) \
	  OUT_DIR=$(OWN_DIR)/four_state_rtl \
	  SIM_COMMAND="$(call sim_run,$(OWN_DIR)/four_state_rtl/sim.f,reset_x_tb,1ns/1ps,1,)" \
	  tclsh checks/four_state/run.tcl four_state_reset_rtl)

own-four-state-synth:
	$(call own_check,four_state_reset_synth,KIT=$(KIT) NETLIST=$(OWN_RESET_NETLIST) \
	  CORE_PERIOD_NS=$(call design_view_of,period,$(OWN_DESIGN_JSON)) \
	  OUT_DIR=$(OWN_DIR)/four_state_synth \
	  SIM_COMMAND="$(call sim_run,$(OWN_DIR)/four_state_synth/sim.f,reset_x_tb,1ns/1ps,1,$(OWN_SIM_NETLIST_OPTIONS))" \
	  tclsh checks/four_state/run.tcl four_state_reset_synth)

# IDLE POWER
# Extracted parasitics of the hand-off views: the typical SPEF is judged and
# the slow one gives a second figure. Neither is built here.
OWN_POWER_SPEF_TYP  ?= $(VIEW_TYP_SPEF)
OWN_POWER_SPEF_SLOW ?= $(VIEWS_DIR)/stroke_gen_slow_1p08V_125C.spef

own-idle-power:
	$(call own_check,idle_power_ratio,$(OWN_ENV) DEF=$(OWN_POWER_DEF) OUT_DIR=$(OWN_DIR)/idle_power \
	  INSTANCE_POWER_DIR=$(OWN_DIR)/idle_power \
	  SPEF_TYP=$(OWN_POWER_SPEF_TYP) SPEF_SLOW=$(OWN_POWER_SPEF_SLOW) \
	  DESIGN_JSON=$(OWN_POWER_DESIGN) SDC_FILE=$(OWN_POWER_SDC) FLOW_SETUP=flow/setup.tcl \
	  SIM_COMMAND="$(call sim_run,$(OWN_DIR)/idle_power/sim.f,power_window,1ns/1ps,1,$(OWN_SIM_NETLIST_OPTIONS))" \
	  tclsh checks/idle_power/run.tcl)

# LAYOUT FIGURES
own-utilization:
	$(call own_check,utilization,$(OWN_ENV) DEF=$(OWN_PLACED_DEF) NETLIST=$(OWN_UTIL_NETLIST) \
	  $(OWN_OPENROAD) checks/layout/utilization.tcl)

own-outline:
	$(call own_check,outline_aspect,$(OWN_ENV) DEF=$(OWN_FINAL_DEF) \
	  $(OWN_OPENROAD) checks/layout/outline.tcl)

own-supply-pins:
	$(call own_check,supply_pins_topmetal1,$(OWN_ENV) DEF=$(OWN_FINAL_DEF) \
	  $(OWN_OPENROAD) checks/layout/supply_pins.tcl)

own-topmetal2:
	$(call own_check,topmetal2_empty,$(OWN_PYTHON) checks/layout/topmetal2.py $(OWN_FINAL_GDS))

# Skew and latest insertion of each clock's flip-flops and SRAMs, in ns, as
# derived in the floorplan notes (Clock tree).
OWN_CLOCK_TARGETS ?= clk_core slow 0.30 2.20 clk_core fast 0.12 0.90 \
	clk_cfg slow 0.10 1.50 clk_cfg fast 0.06 0.70

# Skew and latest arrival of the SRAM clock pins, in ns, for a layout that
# clocks its SRAMs on an early branch. Where a clock and corner is listed,
# the SRAMs leave the register group and are judged apart. Colons may stand
# for the spaces, so that a case run can give the list as one word.
OWN_MACRO_TARGETS ?=

own-clock-tree:
	@mkdir -p $(OWN_DIR)/clock_tree
	$(call own_check,clock_tree,$(OWN_ENV) DEF=$(OWN_FINAL_DEF) SDC_FILE=$(SDC_FUNC) \
	  CLOCK_TARGETS="$(OWN_CLOCK_TARGETS)" MACRO_TARGETS="$(subst :, ,$(OWN_MACRO_TARGETS))" \
	  FLOW_SETUP=flow/setup.tcl OUT_DIR=$(OWN_DIR)/clock_tree \
	  tclsh checks/layout/clock_tree_run.tcl)

own-clock-slew:
	$(call own_check,clock_tree_slew,$(OWN_ENV) DEF=$(OWN_FINAL_DEF) SDC_FILES="$(OWN_SDC_FILES)" \
	  MODES="$(OWN_MODES)" FLOW_SETUP=flow/setup.tcl OUT_DIR=$(OWN_DIR)/clock_slew \
	  tclsh checks/layout/clock_slew_run.tcl)

# SPARE CELLS
# Groups, mix and tie nets of the spare cells, and the reach of a whole group
# from every standard cell. The mix is read from the plan script, where it is
# written once. Only layouts with spares run it.
#
# A metal-only change on the spares names the spares that it uses in
# OWN_SPARES_USED, a file with one instance name a line. Those spares are
# listed with their kind, group and nets, and are exempt from the tie and
# open rules, while every other spare must stay as released. The check
# fails on a listed spare that is still as released, has an input open or
# drives nothing. The reach of a whole group and of each kind's unused
# spares is then reported but not judged, because the change has taken the
# spares that it needed; the report says for each used kind whether it
# still reaches every standard cell within SPARES_REACH_UM.
OWN_SPARES_USED ?=

.PHONY: own-spares

own-spares:
	$(call own_check,spare_cells,$(OWN_PYTHON) checks/layout/spares.py --def $(OWN_FINAL_DEF) \
	  --lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEF)) --plan flow/spare_plan.py --reach $(SPARES_REACH_UM) \
	  $(if $(OWN_SPARES_USED),--used $(OWN_SPARES_USED)))

# BAD INPUTS
# Each check runs on a small deliberately broken input of its own and must
# fail on it with a measured figure, not for want of a file or a tool.
OWN_CASE_RUNS = \
	own-scan-shift:OWN_SCAN_DEF=$(OWN_CASES)/scan_gate_closed.v \
	own-four-state-synth:OWN_RESET_NETLIST=$(OWN_CASES)/reset_valid_unknown.v \
	own-clock-gates:OWN_GATE_NETLIST=$(OWN_CASES)/clock_gates_few.v \
	own-idle-power:OWN_POWER_DEF=$(OWN_CASES)/idle_power/free_running.v,OWN_POWER_DESIGN=$(OWN_CASES)/idle_power/design.json,OWN_POWER_SDC=$(OWN_CASES)/idle_power/free_running.sdc,OWN_POWER_SPEF_TYP=$(OWN_CASES)/idle_power/free_running.spef,OWN_POWER_SPEF_SLOW=$(OWN_CASES)/idle_power/free_running.spef \
	own-utilization:OWN_PLACED_DEF=$(OWN_CASES)/square_block.def,OWN_UTIL_NETLIST=$(OWN_CASES)/clock_gates_few.v \
	own-outline:OWN_FINAL_DEF=$(OWN_CASES)/square_block.def \
	own-supply-pins:OWN_FINAL_DEF=$(OWN_CASES)/square_block.def \
	own-topmetal2:OWN_FINAL_GDS=$(OWN_CASES)/topmetal2_straps.gds.txt \
	own-clock-slew:OWN_FINAL_DEF=$(OWN_CASES)/clock_gates_few.v,OWN_SDC_FILES=$(OWN_CASES)/clock_slew_limit.sdc,OWN_MODES=func=$(OWN_CASES)/clock_slew_limit.sdc,OWN_SPEF_SLOW=,OWN_SPEF_FAST= \
	own-clock-tree:OWN_FINAL_DEF=$(OWN_CASES)/clock_skewed.v,SDC_FUNC=$(OWN_CASES)/clock_slew_limit.sdc,OWN_SPEF_SLOW=,OWN_SPEF_FAST= \
	own-clock-tree:OWN_FINAL_DEF=$(OWN_CASES)/clock_sram_late.v,SDC_FUNC=$(OWN_CASES)/clock_slew_limit.sdc,OWN_SPEF_SLOW=,OWN_SPEF_FAST=,OWN_MACRO_TARGETS=clk_core:slow:0.30:1.05:clk_core:fast:0.15:0.50 \
	own-spares:OWN_FINAL_DEF=$(OWN_CASES)/spares_group_short.def \
	own-spares:OWN_FINAL_DEF=$(OWN_CASES)/spares_used_moved.def,OWN_SPARES_USED=$(OWN_CASES)/spares_used_moved.txt

.PHONY: own-checks-cases

own-checks-cases:
	@status=0; \
	for run in $(OWN_CASE_RUNS); do \
	  target=$${run%%:*}; setting=$${run#*:}; setting=$${setting//,/ }; folder=$(OWN_DIR)/cases/$$target; \
	  rm -rf $$folder; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $$setting OWN_DIR=$$folder > /dev/null 2>&1; \
	  result=$$(cat $$folder/results/*.txt 2> /dev/null); \
	  if echo "$$result" | grep -q '^CHECK [a-z_0-9]* FAIL' && ! echo "$$result" | grep -qE 'cannot run|no result|stopped'; then \
	    echo "case $$target fails as it must: $$result"; \
	  else \
	    echo "case $$target did not fail on its bad input: $${result:-no result}"; status=1; \
	  fi; \
	done; \
	exit $$status
