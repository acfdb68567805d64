# Layout stages

LAYOUT_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_WORK ?= $(CURDIR)/$(BUILD)/flow
LAYOUT_NETLIST ?= $(CURDIR)/$(BUILD)/synth/margilan_sxe.synth.v
LAYOUT_SDC ?= $(CURDIR)/constraints/margilan_sxe_func.sdc
LAYOUT_THREADS ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/margilan_sxe/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/margilan_sxe/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/margilan_sxe/base

# The netlist comes from synthesis, so the flow's own synthesis outputs are
# copied in and marked old to keep make from rebuilding them. A speed grade's
# constraints read the functional ones from beside them, so those are copied too.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Bring in a new netlist and drop every stage built from the old one, also
# when the layout scripts or settings change
LAYOUT_STAGE_SCRIPTS = $(addprefix $(LAYOUT_SCRIPTS)/,odb_procs.tcl floorplan.tcl scan_swap.tcl \
  macros.tcl lane_regions.tcl pdn.tcl scan_stitch.tcl pins.tcl scan_enable.tcl place_repair.tcl clock.tcl \
  clock_trunk.tcl clock_balance.tcl clock_repair.tcl scan_reorder.tcl global_route.tcl route_repair.tcl \
  final.tcl spares.tcl eco_places.tcl)
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(dir $(LAYOUT_SDC))margilan_sxe_func.sdc $(LAYOUT_STAGE_SCRIPTS) $(LAYOUT_CONFIG)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/*.odb $(LAYOUT_RESULTS)/*.def $(LAYOUT_RESULTS)/*.sdc
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp $(dir $(LAYOUT_SDC))margilan_sxe_func.sdc $(LAYOUT_RESULTS)/

# Write a stage's database out as DEF too
define layout_def
	$(LAYOUT_MAKE) $(1).odb.def
	mv $(LAYOUT_RESULTS)/$(1).odb.def $(LAYOUT_RESULTS)/$(1).def
endef

.PHONY: floorplan place cts route layout-run layout-picture layout-check layout-bumps clock-latency timing-classes

floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) floorplan
	$(call layout_def,2_floorplan)

place: floorplan
	$(LAYOUT_MAKE) place
	$(call layout_def,3_place)
	cp $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_WORK)/results/placed.def

cts: place
	$(LAYOUT_MAKE) cts
	$(call layout_def,4_cts)

route: cts
	$(LAYOUT_MAKE) route
	$(call layout_def,5_route)

layout-run: route
	$(LAYOUT_MAKE) finish
	for view in def gds v sdc; do \
	  cp $(LAYOUT_RESULTS)/6_final.$$view $(LAYOUT_WORK)/results/final.$$view; \
	done

# Draw a layout, its estimated congestion, its cell density and its spares
LAYOUT_PICTURE_DEF ?= $(LAYOUT_RESULTS)/3_place.def
LAYOUT_PICTURE_SPARES ?=
layout-picture:
	$(LAYOUT_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  PICTURE_DEF=$(LAYOUT_PICTURE_DEF) PICTURE_PNG=$(LAYOUT_REPORTS)/layout.png PICTURE_SPARES=$(LAYOUT_PICTURE_SPARES) \
	  RUN_SCRIPT=$(LAYOUT_SCRIPTS)/picture.tcl run

# Hold the placed layout to the floorplan and scan plan
LAYOUT_CHECK_DEF ?= $(LAYOUT_RESULTS)/3_place.def
layout-check:
	$(LAYOUT_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  CHECK_DEF=$(LAYOUT_CHECK_DEF) \
	  RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/../scripts/check_floorplan.tcl) run

# Write the bump feed points for the drop analysis
LAYOUT_BUMPS_DEF ?= $(LAYOUT_RESULTS)/3_place.def
layout-bumps:
	$(LAYOUT_MAKE) OPENROAD_EXE=$(shell command -v openroad) \
	  BUMPS_DEF=$(LAYOUT_BUMPS_DEF) BUMPS_TOML=$(LAYOUT_RESULTS)/power_sources.toml \
	  RUN_SCRIPT=$(LAYOUT_SCRIPTS)/bumps.tcl run

# Measure the clock latency at the port registers at each corner
LATENCY_REPORT ?= $(LAYOUT_REPORTS)/clock_latency.txt
clock-latency:
	rm -f $(LATENCY_REPORT)
	for corner in SS:WC TT:TC FF:BC; do \
	  $(LAYOUT_MAKE) CORNER=$${corner#*:} LATENCY_CORNER=$${corner%:*} \
	    LATENCY_DEF=$(LAYOUT_RESULTS)/6_final.def LATENCY_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	    LATENCY_SDC=$(abspath $(LAYOUT_SDC)) LATENCY_OUT=$(LATENCY_REPORT) \
	    RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/../scripts/clock_latency.tcl) \
	    RUN_LOG_NAME_STEM=latency_$${corner%:*} run > /dev/null || exit 1; \
	done
	cat $(LATENCY_REPORT)

# Sort the routed layout's setup paths by class at the slow corner
PATHS_SDC ?= $(LAYOUT_SDC)
PATHS_SLACK_PS ?= 20
PATHS_JSON ?= $(LAYOUT_REPORTS)/setup_paths.json
timing-classes:
	$(LAYOUT_MAKE) CORNER=WC PATHS_DEF=$(LAYOUT_RESULTS)/6_final.def PATHS_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  PATHS_SDC=$(abspath $(PATHS_SDC)) PATHS_SLACK_PS=$(PATHS_SLACK_PS) PATHS_JSON=$(abspath $(PATHS_JSON)) \
	  RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/../scripts/timing_paths.tcl) RUN_LOG_NAME_STEM=paths run \
	  | grep '^Paths\|worst\|tns\|VIOLATED\|^max'
	python3 scripts/timing_classes.py $(PATHS_JSON) --show 3

# Hold buffer recovery on the routed layout, in a flow variant of its own,
# one pass for each corner, the first of which makes the changes
HOLD_WORK ?= $(CURDIR)/$(BUILD)/hold/flow
HOLD_BASE ?= $(LAYOUT_RESULTS)
HOLD_RESULTS = $(HOLD_WORK)/results/asap7/margilan_sxe/hold
HOLD_REPORTS = $(HOLD_WORK)/reports/asap7/margilan_sxe/hold
HOLD_LOGS = $(HOLD_WORK)/logs/asap7/margilan_sxe/hold
HOLD_FINAL = $(HOLD_WORK)/results
HOLD_FUNC_SDC ?= $(LAYOUT_SDC)
HOLD_SHIFT_SDC ?= $(CURDIR)/constraints/margilan_sxe_shift.sdc
HOLD_MARGIN_PS ?= 11
HOLD_MODES ?= func free shift
HOLD_CORNERS ?= ff tt ss

HOLD_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(HOLD_WORK) \
  FLOW_VARIANT=hold \
  SPARE_LISTING=$(HOLD_RESULTS)/spares.txt \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
  HOLD_FUNC_SDC=$(abspath $(HOLD_FUNC_SDC)) \
  HOLD_SHIFT_SDC=$(abspath $(HOLD_SHIFT_SDC))

.PHONY: hold-recovery hold-scenarios

hold-recovery:
	@test -f $(HOLD_BASE)/6_final.odb || { echo "hold-recovery: FAIL, no routed layout in $(HOLD_BASE)"; exit 1; }
	rm -rf $(HOLD_RESULTS) $(HOLD_REPORTS) $(HOLD_LOGS) $(HOLD_FINAL)/final.*
	mkdir -p $(HOLD_RESULTS)
	cp $(HOLD_BASE)/spares.txt $(HOLD_RESULTS)/spares.txt
	pass=0; for corner in $(HOLD_CORNERS); do \
	  pass=$$((pass + 1)); \
	  $(HOLD_MAKE) HOLD_BASE=$(abspath $(HOLD_BASE)) HOLD_MODES="$(HOLD_MODES)" HOLD_CORNER=$$corner \
	    HOLD_PASS=$$pass HOLD_PASSES=$(words $(HOLD_CORNERS)) \
	    RUN_SCRIPT=$(LAYOUT_SCRIPTS)/hold_recovery.tcl RUN_LOG_NAME_STEM=6_0_hold_$$corner run || exit 1; \
	done
	test -s $(HOLD_RESULTS)/6_1_fill.odb
	cp $(HOLD_BASE)/6_final.sdc $(HOLD_RESULTS)/6_1_fill.sdc
	@echo "hold-recovery: final report, parasitics and GDS"
	$(HOLD_MAKE) do-6_report
	cp $(HOLD_RESULTS)/6_1_fill.sdc $(HOLD_RESULTS)/6_final.sdc
	$(HOLD_MAKE) do-gds
	for view in def gds v sdc spef; do \
	  cp $(HOLD_RESULTS)/6_final.$$view $(HOLD_FINAL)/final.$$view; \
	done
	$(MAKE) --no-print-directory hold-scenarios SCENARIO_RESULTS=$(HOLD_RESULTS) SCENARIO_OUT=$(HOLD_REPORTS)/hold_scenarios.txt
	cat $(HOLD_REPORTS)/hold_recovery.txt

# Time a routed layout in each mode at each corner, one session each
SCENARIO_RESULTS ?= $(LAYOUT_RESULTS)
SCENARIO_OUT ?= $(LAYOUT_REPORTS)/hold_scenarios.txt
hold-scenarios:
	rm -f $(SCENARIO_OUT)
	for corner in $(HOLD_CORNERS); do \
	  case $$corner in ss) library=WC;; tt) library=TC;; ff) library=BC;; *) exit 1;; esac; \
	  for mode in $(HOLD_MODES); do \
	    $(HOLD_MAKE) CORNER=$$library SCENARIO_ODB=$(SCENARIO_RESULTS)/6_final.odb \
	      SCENARIO_SPEF=$(SCENARIO_RESULTS)/6_final.spef SCENARIO_MODE=$$mode SCENARIO_CORNER=$$corner \
	      SCENARIO_MARGIN_PS=$(HOLD_MARGIN_PS) SCENARIO_FUNC_SDC=$(abspath $(HOLD_FUNC_SDC)) \
	      SCENARIO_SHIFT_SDC=$(abspath $(HOLD_SHIFT_SDC)) SCENARIO_OUT=$(abspath $(SCENARIO_OUT)) \
	      RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/../scripts/hold_scenarios.tcl) \
	      RUN_LOG_NAME_STEM=scenario_$${mode}_$$corner run > /dev/null || exit 1; \
	  done; \
	done
	cat $(SCENARIO_OUT)
