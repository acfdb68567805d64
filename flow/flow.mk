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

# Constraints of the modes that the recoveries after routing time
HOLD_FUNC_SDC ?= $(LAYOUT_SDC)
HOLD_SHIFT_SDC ?= $(CURDIR)/constraints/margilan_sxe_shift.sdc

# Bring in a new netlist and drop every stage built from the old one, also
# when the layout scripts or settings change. The recoveries read the ECO's
# edit through its trial mapping, so the edit and its procedures count too.
LAYOUT_STAGE_SCRIPTS = $(addprefix $(LAYOUT_SCRIPTS)/,odb_procs.tcl floorplan.tcl scan_swap.tcl \
  macros.tcl lane_regions.tcl pdn.tcl scan_stitch.tcl pins.tcl scan_enable.tcl place_repair.tcl clock.tcl \
  clock_trunk.tcl clock_balance.tcl clock_repair.tcl scan_reorder.tcl global_route.tcl route_repair.tcl \
  final.tcl spares.tcl eco_places.tcl eco_procs.tcl eco_stage.tcl eco_halted.tcl recovery_procs.tcl \
  hold_recovery.tcl vt_size_recovery.tcl) \
  $(abspath $(LAYOUT_SCRIPTS)/../scripts/eco_guard_list.tcl) $(abspath $(HOLD_SHIFT_SDC))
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

# After detailed routing, the trial mapping of the ECO names the paths that
# the recoveries leave alone, hold buffers are recovered, and then SLVT cells
# and oversized cells. LAYOUT_RECOVERY names the recoveries that run, in that
# order. The last one's layout gets the final report, parasitics and GDS.
# The release 1.3 candidate leaves them out (LAYOUT_RECOVERY empty). They were
# measured on release 1.2's clock tree only.
LAYOUT_RECOVERY ?=
HOLD_INPUT = $(LAYOUT_RESULTS)/5_route.odb
HOLD_OUTPUT = $(LAYOUT_RESULTS)/5_4_hold.odb
VT_INPUT = $(if $(filter hold,$(LAYOUT_RECOVERY)),$(HOLD_OUTPUT),$(HOLD_INPUT))
VT_OUTPUT = $(LAYOUT_RESULTS)/5_5_vt.odb
RECOVERED = $(if $(filter vt,$(LAYOUT_RECOVERY)),$(VT_OUTPUT),$(VT_INPUT))

.PHONY: eco-guard layout-finish

layout-run: route
ifneq ($(strip $(LAYOUT_RECOVERY)),)
	$(MAKE) --no-print-directory eco-guard
	for recovery in $(LAYOUT_RECOVERY); do \
	  $(MAKE) --no-print-directory $$recovery-recovery LAYOUT_RECOVERY="$(LAYOUT_RECOVERY)" || exit 1; \
	done
	$(MAKE) --no-print-directory layout-finish LAYOUT_RECOVERY="$(LAYOUT_RECOVERY)"
else
	$(LAYOUT_MAKE) finish
	for view in def gds v sdc; do \
	  cp $(LAYOUT_RESULTS)/6_final.$$view $(LAYOUT_WORK)/results/final.$$view; \
	done
endif

layout-finish:
	@echo "layout: final report, parasitics and GDS of $(notdir $(RECOVERED))"
	test -s $(RECOVERED)
	cp $(RECOVERED) $(LAYOUT_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc
	$(LAYOUT_MAKE) do-6_report
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(LAYOUT_RESULTS)/6_final.sdc
	$(LAYOUT_MAKE) do-gds
	for view in def gds v sdc; do \
	  cp $(LAYOUT_RESULTS)/6_final.$$view $(LAYOUT_WORK)/results/final.$$view; \
	done

# List the base's pins, scan hops and outputs that the ECO's edit changes, from
# its trial mapping on the base after the clock tree
ECO_GUARD_LIST ?= $(LAYOUT_RESULTS)/eco_guard.txt
eco-guard:
	rm -f $(ECO_GUARD_LIST)
	$(MAKE) --no-print-directory eco-trial-run
	cp $(ECO_TRIAL_GUARD) $(ECO_GUARD_LIST)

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

# Hold buffer recovery on the routed layout, one pass for each corner, the
# first of which makes the changes
HOLD_MARGIN_PS ?= 11
HOLD_MODES ?= func free shift
HOLD_CORNERS ?= ff tt ss

RECOVERY_MAKE = $(LAYOUT_MAKE) \
  HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
  HOLD_FUNC_SDC=$(abspath $(HOLD_FUNC_SDC)) \
  HOLD_SHIFT_SDC=$(abspath $(HOLD_SHIFT_SDC)) \
  ECO_GUARD_LIST=$(abspath $(ECO_GUARD_LIST))

.PHONY: hold-recovery vt-recovery hold-scenarios

hold-recovery:
	@test -f $(HOLD_INPUT) || { echo "hold-recovery: FAIL, no routed layout at $(HOLD_INPUT)"; exit 1; }
	rm -f $(HOLD_OUTPUT) $(LAYOUT_RESULTS)/hold_* $(LAYOUT_REPORTS)/hold_*
	pass=0; for corner in $(HOLD_CORNERS); do \
	  pass=$$((pass + 1)); \
	  $(RECOVERY_MAKE) HOLD_INPUT=$(HOLD_INPUT) HOLD_OUTPUT=$(HOLD_OUTPUT) HOLD_MODES="$(HOLD_MODES)" \
	    HOLD_CORNER=$$corner HOLD_PASS=$$pass HOLD_PASSES=$(words $(HOLD_CORNERS)) \
	    RUN_SCRIPT=$(LAYOUT_SCRIPTS)/hold_recovery.tcl RUN_LOG_NAME_STEM=5_4_hold_$$corner run || exit 1; \
	done
	test -s $(HOLD_OUTPUT)
	rm -f $(LAYOUT_RESULTS)/hold_pass.odb $(LAYOUT_RESULTS)/hold_recovery.spef
	cat $(LAYOUT_REPORTS)/hold_recovery.txt

# Vt and size recovery on the layout that the hold recovery left. Hold is
# recorded at FF and TT first, setup is judged at SS in the first pass, and
# hold at FF and TT in the others. The setup margin is the release's 10 ps at
# sign-off and 6 ps for the difference between the flow's extraction and
# sign-off's, as in the hold margin. Paths from input ports and to output
# ports keep 40 ps, since the register that their budgets count from is not
# the same in the flow and at sign-off, nor before and after the ECO.
VT_SETUP_MARGIN_PS ?= 16
VT_PORT_MARGIN_PS ?= 40
VT_CORNERS ?= ss ff tt
VT_MAKE = $(RECOVERY_MAKE) VT_INPUT=$(VT_INPUT) VT_OUTPUT=$(VT_OUTPUT) VT_SETUP_MARGIN_PS=$(VT_SETUP_MARGIN_PS) \
  VT_PORT_MARGIN_PS=$(VT_PORT_MARGIN_PS) VT_PASSES=$(words $(VT_CORNERS)) \
  RUN_SCRIPT=$(LAYOUT_SCRIPTS)/vt_size_recovery.tcl

vt-recovery:
	@test -f $(VT_INPUT) || { echo "vt-recovery: FAIL, no layout at $(VT_INPUT)"; exit 1; }
	rm -f $(VT_OUTPUT) $(LAYOUT_RESULTS)/vt_* $(LAYOUT_REPORTS)/vt_*
	for corner in $(filter-out ss,$(VT_CORNERS)); do \
	  $(VT_MAKE) VT_RECORD=1 VT_CORNER=$$corner VT_PASS=0 RUN_LOG_NAME_STEM=5_5_vt_record_$$corner run || exit 1; \
	done
	pass=0; for corner in $(VT_CORNERS); do \
	  pass=$$((pass + 1)); \
	  $(VT_MAKE) VT_RECORD=0 VT_CORNER=$$corner VT_PASS=$$pass RUN_LOG_NAME_STEM=5_5_vt_$$corner run || exit 1; \
	done
	test -s $(VT_OUTPUT)
	rm -f $(LAYOUT_RESULTS)/vt_pass.odb $(LAYOUT_RESULTS)/vt_recovery.spef
	cat $(LAYOUT_REPORTS)/vt_recovery.txt

# Time the ECO's trial mapping on the routed base before and after the
# recoveries, setup at SS in the functional mode and hold at FF in the
# functional and shift modes
TRIAL_TIMING_LAYOUTS ?= $(HOLD_INPUT) $(LAYOUT_RESULTS)/6_final.odb
TRIAL_TIMING_OUT ?= $(LAYOUT_REPORTS)/eco_trial_timing.txt

.PHONY: eco-trial-timing

eco-trial-timing:
	rm -f $(TRIAL_TIMING_OUT) $(TRIAL_TIMING_OUT:.txt=_summary.txt)
	for layout in $(TRIAL_TIMING_LAYOUTS); do \
	  for scene in ss:func ff:func,shift; do \
	    $(RECOVERY_MAKE) TRIAL_LAYOUT=$$layout TRIAL_CORNER=$${scene%%:*} TRIAL_MODES="$$(echo $${scene#*:} | tr , ' ')" \
	      TRIAL_OUT=$(abspath $(TRIAL_TIMING_OUT)) TRIAL_SUMMARY=$(abspath $(TRIAL_TIMING_OUT:.txt=_summary.txt)) \
	      ECO_LAYOUT_BASE=$(ECO_LAYOUT_BASE) ECO_EDIT=$(ECO_EDIT) ECO_PLACES=$(ECO_PLACES) \
	      RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/../scripts/eco_trial_timing.tcl) \
	      RUN_LOG_NAME_STEM=eco_trial_timing_$${scene%%:*} run > /dev/null || exit 1; \
	  done; \
	done
	cat $(TRIAL_TIMING_OUT:.txt=_summary.txt)

# Time a routed layout in each mode at each corner, one session each
SCENARIO_RESULTS ?= $(LAYOUT_RESULTS)
SCENARIO_OUT ?= $(LAYOUT_REPORTS)/hold_scenarios.txt
hold-scenarios:
	rm -f $(SCENARIO_OUT)
	for corner in $(HOLD_CORNERS); do \
	  case $$corner in ss) library=WC;; tt) library=TC;; ff) library=BC;; *) exit 1;; esac; \
	  for mode in $(HOLD_MODES); do \
	    $(LAYOUT_MAKE) CORNER=$$library SCENARIO_ODB=$(SCENARIO_RESULTS)/6_final.odb \
	      SCENARIO_SPEF=$(SCENARIO_RESULTS)/6_final.spef SCENARIO_MODE=$$mode SCENARIO_CORNER=$$corner \
	      SCENARIO_MARGIN_PS=$(HOLD_MARGIN_PS) SCENARIO_FUNC_SDC=$(abspath $(HOLD_FUNC_SDC)) \
	      SCENARIO_SHIFT_SDC=$(abspath $(HOLD_SHIFT_SDC)) SCENARIO_OUT=$(abspath $(SCENARIO_OUT)) \
	      RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/../scripts/hold_scenarios.tcl) \
	      RUN_LOG_NAME_STEM=scenario_$${mode}_$$corner run > /dev/null || exit 1; \
	  done; \
	done
	cat $(SCENARIO_OUT)
