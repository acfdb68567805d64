# margilan-sxe build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD := build
STAMPS := $(BUILD)/stamps
LANES ?= 8

include tools/tools.mk

# sources
RTL_FILES := rtl/sxe_pkg.sv $(filter-out rtl/sxe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CELL_MODELS := $(sort $(wildcard rtl/models/*.v))
BENCH_FILES := model/sxe_model.sv tb/sxe_tb.sv
BENCH_INCLUDES := $(sort $(wildcard tb/*.svh))
FUNC_SDC := constraints/margilan_sxe_func.sdc
FUNC_1500_SDC := constraints/margilan_sxe_func_1500.sdc
SIGNOFF_CONFIG := signoff/margilan_sxe.toml

# Synthesis and layout close the faster grade, whose constraints read those of the 1.4 GHz grade.
SYNTH_SDC := $(FUNC_1500_SDC)

# content stamps
# A stage is redone when the content of its inputs or its settings change, whatever the files' dates. Its stamp is
# named by a hash of both, so a restored build folder is reused by a fresh checkout. Call it as
# $(call stamp,NAME,FILES,SETTINGS) and make the stamp file the stage's target.
stamp = $(STAMPS)/$(1)-$(firstword $(shell { cat $(sort $(2)) /dev/null; echo '$(3)'; } | sha256sum))

# finish a stage by keeping only its newest stamp
define close_stamp
mkdir -p $(STAMPS)
rm -f $(STAMPS)/$(1)-*
touch $@
endef

.PHONY: all lint sim synth equiv vt-share signoff-early signoff

all: synth

# lint
lint:
	@echo "lint: RTL rules"
	$(call run_lint,margilan_sxe,$(CELL_MODELS),$(RTL_FILES))
	@echo "lint: simulator warnings"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module margilan_sxe $(CELL_MODELS) $(RTL_FILES)
	@echo "lint: PASS"

# simulation
# Each run of the bench takes one entry of the bench's plusargs in design.json, or SIM_RUNS when that is given.
SIM_DIR := $(BUILD)/sim
SIM_RUNS ?= $(shell python3 -c 'import json; [print(" ".join(a.split()).replace(" ", ",")) for a in json.load(open("design.json"))["bench"]["plusargs"]]' 2>/dev/null || echo +test=workload)
SIM_STAMP := $(call stamp,sim,$(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES),$(SIM_RUNS) $(TOOL_VERSIONS))

sim: $(SIM_STAMP)

$(SIM_STAMP):
	mkdir -p $(SIM_DIR)
	printf '%s\n' -Itb $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    args=$${run//,/ }; \
	    name=$$(echo "$${args//+/}" | tr ' =' '_-'); \
	    echo "sim: $$args"; \
	    if $(call run_simulation,$(SIM_DIR)/files.f,sxe_tb,$(SIM_DIR)/$$name.log,$$args); then status=0; else status=1; fi; \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	        echo "sim: $$args PASS"; \
	    else \
	        echo "sim: $$args FAIL, see $(SIM_DIR)/$$name.log"; failed=1; \
	    fi; \
	done; \
	test $$failed = 0
	$(call close_stamp,sim)

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/margilan_sxe.synth.v
SYNTH_STAMP := $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SDC) tools/synth.tcl,LANES=$(LANES) $(TOOL_VERSIONS))

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	$(call run_synthesis,$(SYNTH_DIR),$(LANES))
	scripts/vt_share.tcl $(SYNTH_NETLIST)
	$(call close_stamp,synth)

# The netlist follows its stamp, so later stages see a new date only when synthesis has run.
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -f $@

# equivalence of the synthesized netlist to the RTL
EQUIV_STAMP := $(call stamp,equiv,$(EQUIVALENCE_FILES),$(SYNTH_STAMP) $(TOOL_VERSIONS))

equiv: $(EQUIV_STAMP)

$(EQUIV_STAMP): | $(SYNTH_NETLIST)
	$(call run_equivalence,$(SYNTH_NETLIST))
	$(call close_stamp,equiv)

# layout stages
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC := $(FUNC_1500_SDC)
-include flow/flow.mk flow/handoff.mk
-include flow/eco.mk

# The layout is redone when the netlist's stamp, the constraints, the layout scripts or settings change.
LAYOUT_STAMP := $(call stamp,layout,$(FUNC_SDC) $(LAYOUT_SDC) $(LAYOUT_STAGE_SCRIPTS) $(LAYOUT_CONFIG),$(SYNTH_STAMP) $(LAYOUT_WORK) $(LAYOUT_THREADS) $(LAYOUT_RECOVERY) $(TOOL_VERSIONS))

.PHONY: layout

layout: $(LAYOUT_STAMP)

$(LAYOUT_STAMP): $(SYNTH_STAMP)
	$(MAKE) --no-print-directory layout-run
	$(call close_stamp,layout)

# threshold-voltage mix of the latest netlist or layout
VT_SHARE_INPUT ?= $(SYNTH_NETLIST)

vt-share:
	scripts/vt_share.tcl $(VT_SHARE_INPUT)

# sign-off
FINAL_NETLIST := $(BUILD)/flow/results/final.v
FINAL_DEF := $(BUILD)/flow/results/final.def
PLACED_DEF := $(BUILD)/flow/results/placed.def
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff-early signoff signoff-function eco-signoff-function layout-gate own-checks ci

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early
	signoff run signoff/margilan_sxe_1500.toml --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early_1500

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j 6

# Hold the routed layout to the flow's own gates at the period of each grade
OPEN_LIST := tb/pending
GATE_GRADES := :$(FUNC_SDC) _1500:$(FUNC_1500_SDC)

layout-gate: layout
	for grade in $(GATE_GRADES); do \
	  $(LAYOUT_MAKE) OPENROAD_EXE=$(LAYOUT_EXE) GATE_PENDING=$(CURDIR)/$(OPEN_LIST) GATE_SDC=$(CURDIR)/$${grade#*:} \
	    GATE_GRADE=$${grade%%:*} RUN_SCRIPT=$(CURDIR)/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=gate$${grade%%:*} run || exit 1; \
	done

# the project's own checks on the final layout of both revisions
own-checks: layout
	status=0; \
	$(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(abspath $(FINAL_DEF)) || status=1; \
	scripts/vt_share.tcl $(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory clock-latency || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	test $$status = 0

# every stage of both revisions from a clean checkout, a whole sign-off run of each and the own checks
# The sign-off command takes --record or --release, never both. Renew runs/signoff.csv with
# SIGNOFF_FLAGS="-j 4 --record" and commit it, then make the release run with SIGNOFF_FLAGS="-j 4 --release",
# which compares its figures with that record.
SIGNOFF_FLAGS ?= -j 4

ECO_SIGNOFF_CONFIG := signoff/eco/margilan_sxe.toml

eco-signoff-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco-function -j 6

# Sign off the grades that the release names, each by the stem of its limits. The 1.5 GHz grade
# (margilan_sxe_1500) joined once both its configurations passed in record-3, and a grade that is still open is
# left out here, so that it never holds back a passing one. SIGNOFF_JOBS whole runs go side by side. Two at four
# jobs each peaked near 40 GB in record-3, so more than two don't fit the machine.
SIGNOFF_GRADES ?= margilan_sxe margilan_sxe_1500
SIGNOFF_JOBS ?= 1
SIGNOFF_CONFIGS = $(foreach grade,$(SIGNOFF_GRADES),signoff/$(grade).toml signoff/eco/$(grade).toml)

signoff: layout eco-layout eco-synth
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I CONFIG sh -c \
	  'out=$$(echo CONFIG | sed "s|signoff/eco/\(.*\)\.toml|\1_eco|; s|signoff/\(.*\)\.toml|\1|"); \
	   echo "signoff: CONFIG into $(SIGNOFF_OUT)/$$out"; \
	   signoff run CONFIG $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$out > $(SIGNOFF_OUT)/$$out.log 2>&1; \
	   result=$$?; grep "^SIGNOFF" $(SIGNOFF_OUT)/$$out.log || echo "signoff: CONFIG gave no verdict"; exit $$result' \
	  || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(call run_equivalence,$(FINAL_NETLIST)) || status=1; \
	$(MAKE) --no-print-directory eco-layout-equiv || status=1; \
	test $$status = 0

# ECO revision
# The halted-series revision is the frozen RTL, model and bench with the patches of eco/ applied to a copy in
# build/eco/src. That copy's design file points into it, so the ECO's sign-off configuration and the targets
# below judge the revision while the base keeps its own sources. To change a patch, edit the copy and run
# make eco-patches, which rewrites the patches from it.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BASE := $(ECO_DIR)/base
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RUNS := eco/bench_runs.txt
ECO_COPIED := design.json $(sort $(shell find rtl model tb -type f))
ECO_SOURCE_STAMP := $(call stamp,eco-source,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_RUNS) scripts/eco_design.py,$(ECO_SRC))

# The copy's RTL is listed when a recipe runs, after the copy is made.
ECO_RTL_FILES = $(ECO_SRC)/rtl/sxe_pkg.sv $(filter-out %/sxe_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-source eco-patches eco-sim eco-synth eco-count eco-equiv

eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP):
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: FAIL, no patches in eco/"; exit 1; }
	rm -f $(STAMPS)/eco-source-*
	rm -rf $(ECO_SRC) $(ECO_BASE)
	mkdir -p $(ECO_SRC) $(ECO_BASE)
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r rtl model tb design.json $(ECO_BASE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-source: applying $$patch"; \
	    if ! patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch; then \
	        echo "eco-source: FAIL, $$patch does not apply to this checkout"; \
	        exit 1; \
	    fi; \
	done
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_RUNS)
	$(call close_stamp,eco-source)

# rewrite the patches from the edited copy
eco-patches:
	@test -d $(ECO_BASE) -a -d $(ECO_SRC) || { echo "eco-patches: run make eco-source first"; exit 1; }
	scripts/eco_patches.sh $(ECO_BASE) $(ECO_SRC) eco

# ECO bench
# Each run takes one line of eco/bench_runs.txt, or an entry of ECO_SIM_RUNS when that is given.
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_SIM_RUNS ?=
ECO_SIM_STAMP := $(call stamp,eco-sim,,$(ECO_SOURCE_STAMP) $(ECO_SIM_RUNS) $(TOOL_VERSIONS))

eco-sim: $(ECO_SIM_STAMP)

$(ECO_SIM_STAMP): $(ECO_SOURCE_STAMP)
	mkdir -p $(ECO_SIM_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(["-I" + name for name in design["bench"]["inc"]] + sys.argv[2:] + design["files"] + design["bench"]["files"]))' \
	    $(ECO_SRC)/design.json $(sort $(wildcard $(ECO_SRC)/rtl/models/*.v)) > $(ECO_SIM_DIR)/files.f
	@runs="$(ECO_SIM_RUNS)"; \
	if [ -z "$$runs" ]; then \
	    runs=$$(python3 -c 'import json, sys; [print(run.replace(" ", ",")) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO_SRC)/design.json); \
	fi; \
	failed=0; \
	for run in $$runs; do \
	    args=$${run//,/ }; \
	    name=$$(echo "$${args//+/}" | tr ' =' '_-'); \
	    echo "eco-sim: $$args"; \
	    if $(call run_simulation,$(ECO_SIM_DIR)/files.f,sxe_tb,$(ECO_SIM_DIR)/$$name.log,$$args); then status=0; else status=1; fi; \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS' $(ECO_SIM_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(ECO_SIM_DIR)/$$name.log; then \
	        echo "eco-sim: $$args PASS"; \
	    else \
	        echo "eco-sim: $$args FAIL, see $(ECO_SIM_DIR)/$$name.log"; failed=1; \
	    fi; \
	done; \
	test $$failed = 0
	$(call close_stamp,eco-sim)

# ECO synthesis, with the stages that the equivalence check needs
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/margilan_sxe.synth.v
ECO_SYNTH_STAMP := $(call stamp,eco-synth,$(FUNC_SDC) $(SYNTH_SDC) tools/synth.tcl,$(ECO_SOURCE_STAMP) LANES=$(LANES) $(TOOL_VERSIONS))

eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): $(ECO_SOURCE_STAMP)
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(LANES),$(ECO_RTL_FILES))
	$(call close_stamp,eco-synth)

# cells of each module in both revisions, with every module kept apart
# Synthesis draws a changed module's cells anew, and its neighbours' with it, so a change of a few cells
# shows only among some tens that moved. The added registers are exact.
ECO_COUNT_DIR := $(ECO_DIR)/count

eco-count: $(ECO_SOURCE_STAMP)
	$(call run_cell_count,$(ECO_COUNT_DIR)/base,$(LANES))
	$(call run_cell_count,$(ECO_COUNT_DIR)/eco,$(LANES),$(ECO_RTL_FILES))
	python3 scripts/eco_cell_count.py $(ECO_COUNT_DIR)/base/cells_by_module.tsv $(ECO_COUNT_DIR)/eco/cells_by_module.tsv \
	    | tee $(ECO_COUNT_DIR)/compare.txt

# equivalence of the ECO netlist to the patched RTL
ECO_EQUIV_STAMP := $(call stamp,eco-equiv,$(EQUIVALENCE_FILES),$(ECO_SYNTH_STAMP) $(TOOL_VERSIONS))

eco-equiv: $(ECO_EQUIV_STAMP)

$(ECO_EQUIV_STAMP): $(ECO_SYNTH_STAMP)
	$(call run_equivalence,$(ECO_SYNTH_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES),$(ECO_DIR)/checks/eqcheck)
	$(call close_stamp,eco-equiv)

# power window
# Each sign-off configuration takes power over its workload's traffic window (power.from_ns and to_ns).
# The workload runs again in the simulator with scripts/power_window_monitor.sv beside the bench, and the
# window must open at the first accepted message and close one period past the last destination event,
# within 2 ns at either end. POWER_WINDOW_CONFIGS names the configurations to check.
POWER_WINDOW_DIR := $(BUILD)/checks/power_window
POWER_WINDOW_CONFIGS ?= $(SIGNOFF_CONFIGS)

.PHONY: power-window

power-window: eco-source
	@mkdir -p $(POWER_WINDOW_DIR)
	@failed=0; \
	for config in $(POWER_WINDOW_CONFIGS); do \
	    name=$$(echo $$config | tr '/' '_' | sed 's/\.toml$$//'); \
	    { read design; read args; } < <(python3 scripts/power_window.py run $$config) || { failed=1; continue; }; \
	    python3 -c 'import json, sys, glob, os; design = json.load(open(sys.argv[1])); root = os.path.dirname(sys.argv[1]); \
	        models = sorted(glob.glob(os.path.join(root, "rtl/models/*.v"))); \
	        print("\n".join(["-I" + name for name in design["bench"]["inc"]] + models + design["files"] + design["bench"]["files"] \
	            + ["scripts/power_window_monitor.sv"]))' $$design > $(POWER_WINDOW_DIR)/$$name.f; \
	    echo "power-window: $$config, $$args"; \
	    $(call run_simulation_tops,$(POWER_WINDOW_DIR)/$$name.f,sxe_tb power_window_monitor,$(POWER_WINDOW_DIR)/$$name.log,$$args) || true; \
	    python3 scripts/power_window.py check $$config $(POWER_WINDOW_DIR)/$$name.log || failed=1; \
	done; \
	test $$failed = 0 && echo "power-window: PASS" || { echo "power-window: FAIL"; exit 1; }

# memory accesses in the power window
# The memory models charge every clock edge whatever the enables say. The workload runs again with
# scripts/memory_access_monitor.sv beside the bench, which counts each memory's clock edges and accesses in
# the configuration's power window, and scripts/memory_accesses.py turns them into the model's charge with
# and without a gate on each memory clock pin. MEMORY_ACCESS_CONFIGS names the configurations.
MEMORY_ACCESS_DIR := $(BUILD)/checks/memory_accesses
MEMORY_ACCESS_CONFIGS ?= $(SIGNOFF_CONFIGS)

.PHONY: memory-accesses

memory-accesses: eco-source
	@mkdir -p $(MEMORY_ACCESS_DIR)
	@failed=0; \
	for config in $(MEMORY_ACCESS_CONFIGS); do \
	    name=$$(echo $$config | tr '/' '_' | sed 's/\.toml$$//'); \
	    args=$$(python3 scripts/memory_accesses.py run $$config $(MEMORY_ACCESS_DIR)/$$name.f) || { failed=1; continue; }; \
	    echo "memory-accesses: $$config, $$args"; \
	    $(call run_simulation_tops,$(MEMORY_ACCESS_DIR)/$$name.f,sxe_tb memory_access_monitor,$(MEMORY_ACCESS_DIR)/$$name.log,$$args) || true; \
	    grep '^MEMORY-ACCESSES \(window\|kind\)' $(MEMORY_ACCESS_DIR)/$$name.log || true; \
	    python3 scripts/memory_accesses.py estimate $(MEMORY_ACCESS_DIR)/$$name.log --title "$$config" \
	        > $(MEMORY_ACCESS_DIR)/$$name.rst || failed=1; \
	done; \
	test $$failed = 0 && echo "memory-accesses: PASS" || { echo "memory-accesses: FAIL"; exit 1; }

# light-load power
# The whole workload run, table loading and status reads included, is the light-load figure beside each
# configuration's windowed one. A copy of each configuration without power.from_ns and to_ns is timed by the
# power group alone, into $(SIGNOFF_OUT)/NAME_whole, POWER_WHOLE_JOBS of them side by side.
POWER_WHOLE_DIR := $(BUILD)/power_whole
POWER_WHOLE_JOBS ?= 4

.PHONY: power-whole

power-whole: layout eco-layout
	mkdir -p $(POWER_WHOLE_DIR) $(SIGNOFF_OUT)
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(POWER_WHOLE_JOBS) -I CONFIG sh -c \
	  'out=$$(echo CONFIG | sed "s|signoff/eco/\(.*\)\.toml|\1_eco|; s|signoff/\(.*\)\.toml|\1|"); \
	   mkdir -p $(POWER_WHOLE_DIR)/$$out; \
	   grep -v "^\(from_ns\|to_ns\) = " CONFIG > $(POWER_WHOLE_DIR)/$$out/$$(basename CONFIG); \
	   echo "power-whole: CONFIG over the whole run into $(SIGNOFF_OUT)/$${out}_whole"; \
	   signoff run $(POWER_WHOLE_DIR)/$$out/$$(basename CONFIG) --only power -j 1 --out $(SIGNOFF_OUT)/$${out}_whole \
	     > $(SIGNOFF_OUT)/$${out}_whole.log 2>&1; \
	   result=$$?; grep "^figures\|^SIGNOFF" $(SIGNOFF_OUT)/$${out}_whole.log || echo "power-whole: CONFIG gave no verdict"; exit $$result'

# continuous integration
ci:
	@echo "ci: bench, coverage and mutants"
	$(MAKE) --no-print-directory signoff-function
	@echo "ci: ECO revision's bench"
	$(MAKE) --no-print-directory eco-signoff-function
	@echo "ci: layout through detailed routing"
	$(MAKE) --no-print-directory layout-gate
	@echo "ci: early sign-off on the placed layout"
	$(MAKE) --no-print-directory signoff-early
	@echo "ci: ECO stage on the routed base, held to the flow's gates"
	$(MAKE) --no-print-directory eco-layout-gate
	@echo "ci: floorplan, Vt, four-state reset and scan shift checks of both revisions"
	$(MAKE) --no-print-directory own-checks
	@echo "ci: equivalence of the routed netlist"
	$(call run_equivalence,$(FINAL_NETLIST))
	@echo "ci: equivalence of the ECO netlist to the patched RTL"
	$(MAKE) --no-print-directory eco-layout-equiv
	@echo "ci: 8 passed, 0 failed"
