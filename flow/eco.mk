# ECO revision layout

ECO_LAYOUT_WORK ?= $(CURDIR)/$(BUILD)/eco/flow
ECO_LAYOUT_THREADS ?= 4
ECO_LAYOUT_RESULTS = $(ECO_LAYOUT_WORK)/results/asap7/margilan_sxe/eco
ECO_LAYOUT_REPORTS = $(ECO_LAYOUT_WORK)/reports/asap7/margilan_sxe/eco
ECO_LAYOUT_LOGS = $(ECO_LAYOUT_WORK)/logs/asap7/margilan_sxe/eco
ECO_LAYOUT_FINAL = $(ECO_LAYOUT_WORK)/results

# The routed base that the edit starts from, and the edit itself
ECO_LAYOUT_BASE ?= $(LAYOUT_RESULTS)
ECO_EDIT ?= $(LAYOUT_SCRIPTS)/eco_halted.tcl
ECO_PLACES ?= $(LAYOUT_SCRIPTS)/eco_places.tcl

# Every script that tells an unused spare from design logic reads the listing written when the base's spares
# were made, in the layout stages, the own checks and the ECO alike.
export SPARE_LISTING ?= $(LAYOUT_RESULTS)/spares.txt

# The ECO is a variant of the stock flow in a work folder of its own, so its final report, parasitics and GDS
# come from the flow's own steps.
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(ECO_LAYOUT_WORK) \
  FLOW_VARIANT=eco \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(ECO_LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC))

ECO_STAGE_SCRIPTS = $(addprefix $(LAYOUT_SCRIPTS)/,odb_procs.tcl eco_procs.tcl eco_stage.tcl)

# The stage is redone when the base's inputs, the stage's scripts or the edit change.
ECO_LAYOUT_STAMP := $(call stamp,eco-layout,$(LAYOUT_SDC) $(LAYOUT_STAGE_SCRIPTS) $(LAYOUT_CONFIG) \
  $(ECO_STAGE_SCRIPTS) $(ECO_EDIT) $(ECO_PLACES),$(SYNTH_STAMP) $(LAYOUT_WORK) $(LAYOUT_THREADS) $(ECO_LAYOUT_BASE) \
  $(ECO_LAYOUT_WORK) $(ECO_LAYOUT_THREADS) $(TOOL_VERSIONS))

.PHONY: eco-layout eco-layout-run

eco-layout: $(ECO_LAYOUT_STAMP)

$(ECO_LAYOUT_STAMP): $(SYNTH_STAMP)
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory eco-layout-run
	$(call close_stamp,eco-layout)

# Run the stage on the base as it stands
eco-layout-run:
	@test -f $(ECO_LAYOUT_BASE)/6_final.odb || { echo "eco-layout: FAIL, no routed base in $(ECO_LAYOUT_BASE)"; exit 1; }
	rm -rf $(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_REPORTS) $(ECO_LAYOUT_LOGS) $(ECO_LAYOUT_FINAL)/final.* \
	  $(ECO_LAYOUT_FINAL)/eco_*.txt $(ECO_LAYOUT_FINAL)/scan_chains.txt $(ECO_LAYOUT_FINAL)/spares.txt
	mkdir -p $(ECO_LAYOUT_RESULTS)
	@echo "eco-layout: $(if $(ECO_EDIT),edit $(notdir $(ECO_EDIT)),no edit) on $(ECO_LAYOUT_BASE)"
	$(ECO_LAYOUT_MAKE) ECO_LAYOUT_BASE=$(ECO_LAYOUT_BASE) ECO_BASE_STAGE=6_final ECO_EDIT=$(ECO_EDIT) ECO_PLACES=$(ECO_PLACES) \
	  RUN_SCRIPT=$(LAYOUT_SCRIPTS)/eco_stage.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(ECO_LAYOUT_RESULTS)/6_1_fill.odb
	cp $(ECO_LAYOUT_BASE)/6_final.sdc $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc
	@echo "eco-layout: final report, parasitics and GDS"
	$(ECO_LAYOUT_MAKE) do-6_report
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc
	$(ECO_LAYOUT_MAKE) do-gds
	for view in def gds v sdc spef; do \
	  cp $(ECO_LAYOUT_RESULTS)/6_final.$$view $(ECO_LAYOUT_FINAL)/final.$$view; \
	done
	cp $(ECO_LAYOUT_RESULTS)/scan_chains_eco.txt $(ECO_LAYOUT_FINAL)/scan_chains.txt
	cp $(ECO_LAYOUT_REPORTS)/eco_cells.txt $(ECO_LAYOUT_RESULTS)/eco_register_map.txt $(ECO_LAYOUT_RESULTS)/spares.txt \
	  $(ECO_LAYOUT_FINAL)/
	@head -n 2 $(ECO_LAYOUT_REPORTS)/eco_cells.txt

# Map the edit onto the spares of the base after its clock tree, before anything is routed. The edit runs through
# scripts/eco_guard_list.tcl, which lists the base's pins, scan hops and outputs that it changes, for the
# recoveries after routing to leave alone.
ECO_TRIAL_WORK ?= $(CURDIR)/$(BUILD)/eco/trial
ECO_TRIAL_GUARD = $(ECO_TRIAL_WORK)/results/asap7/margilan_sxe/eco/eco_guard.txt
.PHONY: eco-trial eco-trial-run

eco-trial: cts
	$(MAKE) --no-print-directory eco-trial-run

eco-trial-run:
	rm -rf $(ECO_TRIAL_WORK)
	mkdir -p $(ECO_TRIAL_WORK)/results/asap7/margilan_sxe/eco
	$(ECO_LAYOUT_MAKE) WORK_HOME=$(ECO_TRIAL_WORK) ECO_LAYOUT_BASE=$(ECO_LAYOUT_BASE) ECO_BASE_STAGE=4_cts \
	  ECO_EDIT=$(CURDIR)/scripts/eco_guard_list.tcl ECO_GUARD_EDIT=$(ECO_EDIT) ECO_GUARD_LIST=$(ECO_TRIAL_GUARD) \
	  ECO_PLACES=$(ECO_PLACES) RUN_SCRIPT=$(LAYOUT_SCRIPTS)/eco_stage.tcl RUN_LOG_NAME_STEM=eco_trial run
	cat $(ECO_TRIAL_WORK)/reports/asap7/margilan_sxe/eco/eco_trial.txt
	test -s $(ECO_TRIAL_GUARD)

# Hold the ECO layout to the flow's own gates, as the base
.PHONY: eco-layout-gate eco-layout-equiv eco-own-checks

eco-layout-gate: eco-layout
	for grade in $(GATE_GRADES); do \
	  $(ECO_LAYOUT_MAKE) GATE_PENDING=$(CURDIR)/$(OPEN_LIST) GATE_SDC=$(CURDIR)/$${grade#*:} GATE_GRADE=$${grade%%:*} GATE_REVISION=_eco \
	    RUN_SCRIPT=$(CURDIR)/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=gate$${grade%%:*} run || exit 1; \
	done

# equivalence of the ECO layout's netlist to the patched RTL, with the patched synthesis as hints and the
# used spare flops mapped to the registers that they stand for, the map checked first against the base's spares
ECO_CHECKS_DIR ?= $(CURDIR)/$(BUILD)/eco/checks

eco-layout-equiv: export EQCHECK_SPARE_BASE = $(ECO_LAYOUT_BASE)/6_final.v
eco-layout-equiv: export EQCHECK_SPARE_LISTING = $(ECO_LAYOUT_BASE)/spares.txt
eco-layout-equiv: eco-layout eco-synth
	$(call run_equivalence,$(ECO_LAYOUT_FINAL)/final.v,$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES),$(ECO_CHECKS_DIR)/equivalence-layout,$(ECO_LAYOUT_FINAL)/eco_register_map.txt)

# The project's own checks on the ECO layout. The flow's own targets read the ECO variant's results through
# these settings, and the spares through the base's listing, which still names the spares that the ECO used.
ECO_LAYOUT_VIEW = LAYOUT_WORK=$(ECO_LAYOUT_WORK) LAYOUT_RESULTS=$(ECO_LAYOUT_RESULTS) \
  LAYOUT_REPORTS=$(ECO_LAYOUT_REPORTS) LAYOUT_LOGS=$(ECO_LAYOUT_LOGS) LAYOUT_THREADS=$(ECO_LAYOUT_THREADS) FLOW_VARIANT=eco \
  SPARE_LISTING=$(ECO_LAYOUT_BASE)/spares.txt

eco-own-checks: eco-layout eco-source
	status=0; \
	$(MAKE) --no-print-directory layout-check $(ECO_LAYOUT_VIEW) LAYOUT_CHECK_DEF=$(ECO_LAYOUT_FINAL)/final.def || status=1; \
	scripts/vt_share.tcl $(ECO_LAYOUT_FINAL)/final.def || status=1; \
	$(MAKE) --no-print-directory reset-x CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_RTL="$(ECO_RTL_FILES)" \
	  RESET_X_NETLIST=$(ECO_LAYOUT_FINAL)/final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_NETLIST=$(ECO_LAYOUT_FINAL)/final.v || status=1; \
	$(MAKE) --no-print-directory clock-latency $(ECO_LAYOUT_VIEW) || status=1; \
	test $$status = 0
