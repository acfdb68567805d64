# Tool set

# tools
SYNTHESIS := gatesyn
LAYOUT_EXE := $(shell command -v laypnr)
SIMULATOR := poppy
EQUIVALENCE := eqcheck
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version; $(LAYOUT_EXE) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version)

# checks by simulation and equivalence
-include tools/sim_checks.mk tools/eqcheck.mk

# synthesis
# $(1) output folder, $(2) lane count, $(3) sources, rtl/ when empty. SYNTH_SDC names the constraints.
define run_synthesis
mkdir -p $(1)
SYNTH_SDC=$(SYNTH_SDC) $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) 2>&1 | tee $(1)/synthesis.log
endef

# cells by module, each module kept apart
# $(1) output folder, $(2) lane count, $(3) sources, rtl/ when empty
define run_cell_count
mkdir -p $(1)
$(SYNTHESIS) tools/cell_count.tcl $(1) $(2) $(3) > $(1)/cell_count.log 2>&1 || { tail -n 20 $(1)/cell_count.log; exit 1; }
endef

# lint
# $(1) top, $(2) models of library cells and macros, $(3) sources. The cells stay black boxes, so that the clock
# gate's latch does not trip the rule against latches.
define run_lint
$(SYNTHESIS) lint --top $(1) --rules chip --no-latches --no-async --rising-only --no-three-state \
    $(foreach model,$(2),--blackbox $(basename $(notdir $(model))) --ours $(model)) $(3)
endef

# simulation
# $(1) file list, $(2) bench top, $(3) log, $(4) plusargs. The simulator takes every core unless told otherwise.
SIM_THREADS ?= 4
define run_simulation
$(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) 2>&1 | tee $(3)
endef

# the same with several tops: $(2) lists them, the bench first and then monitors beside it
define run_simulation_tops
$(SIMULATOR) sim -f $(1) $(foreach top,$(2),--top $(top)) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1
endef

# equivalence of a netlist to the RTL
# $(1) netlist, and for another RTL than rtl/, $(2) synthesis stages, $(3) RTL sources, $(4) work folder,
# $(5) register map for flops that carry spare names
EQUIVALENCE_FILES := tools/eqcheck.mk tools/eqcheck_job.yaml tools/eqcheck_reference.tcl tools/eqcheck_register_map.tcl
define run_equivalence
$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(1) $(if $(2),EQCHECK_HINTS=$(2) EQCHECK_SOURCES="$(strip $(3))" EQCHECK_DIR=$(4)) $(if $(5),EQCHECK_REGISTER_MAP=$(5))
endef
