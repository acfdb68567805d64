# Simulator checks

SIMULATOR ?= poppy
BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# sources
CHECK_RTL ?= rtl/sxe_pkg.sv $(filter-out rtl/sxe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_RTL_MODELS ?= $(sort $(wildcard rtl/models/*.v))
CHECK_MEMORY_MODELS ?= $(sort $(wildcard rtl/models/fake*.v))

# Rename the kit's cell models for each threshold flavor. The kit ships them for RVT only, and the netlists also
# use the LVT and SLVT cells, whose function is the same.
CHECK_CELL_MODELS := $(foreach flavor,L SL R,$(CHECKS_DIR)/cells/cells_$(flavor).v)

$(CHECKS_DIR)/cells/cells_%.v:
	mkdir -p $(@D)
	cat $(sort $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_CELL_MODELS)/empty.v \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# run one bench
# $(1) file list, $(2) bench top, $(3) log, $(4) options, $(5) closing line of a pass
check_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) $(4) > $(3) 2>&1 && grep -qx '$(5)' $(3)

.PHONY: reset-x scan-shift

# four-state reset check
# The RTL always runs, and a netlist too when RESET_X_NETLIST names one. Each runs from the unknown start and
# from a random two-state start for each of RESET_X_SEEDS.
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_NETLIST ?=
RESET_X_SEEDS ?= 1 2 3

reset-x: $(CHECK_CELL_MODELS)
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(CHECK_RTL) $(CHECK_RTL_MODELS) tb/reset_x_tb.sv > $(RESET_X_DIR)/rtl.f
	@if [ -n "$(RESET_X_NETLIST)" ]; then \
	    test -f "$(RESET_X_NETLIST)" || { echo "reset-x: no netlist at $(RESET_X_NETLIST)"; exit 1; }; \
	    printf '%s\n' -nospecify $(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS) $(RESET_X_NETLIST) tb/reset_x_tb.sv \
	        > $(RESET_X_DIR)/netlist.f; \
	fi
	@failed=0; \
	for design in rtl $(if $(RESET_X_NETLIST),netlist); do \
	    for start in x $(RESET_X_SEEDS); do \
	        options="--seed 1"; \
	        if [ $$start != x ]; then \
	            options="--seed $$start --two-state=random:$$start --two-state-module margilan_sxe"; \
	        fi; \
	        log=$(RESET_X_DIR)/$$design-start-$$start.log; \
	        echo "reset-x: $$design from start $$start"; \
	        if $(call check_simulation,$(RESET_X_DIR)/$$design.f,reset_x_tb,$$log,$$options,RESET-X PASS); then \
	            echo "reset-x: $$design from start $$start PASS"; \
	        else \
	            grep -m 5 -iE 'error|fail' $$log || true; \
	            echo "reset-x: $$design from start $$start FAIL, see $$log"; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	test $$failed = 0 && echo "reset-x: PASS" || { echo "reset-x: FAIL"; exit 1; }

# scan shift through every chain
# SCAN_NETLIST is the stitched netlist. The chain list comes from the netlist itself, and the bench shifts a
# random pattern through every chain and counts each chain's length against it.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(BUILD)/flow/results/asap7/margilan_sxe/base/6_final.v

scan-shift: $(CHECK_CELL_MODELS)
	@test -f "$(SCAN_NETLIST)" || { echo "scan-shift: no stitched netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --listing $(SCAN_DIR)/chains.txt --summary $(SCAN_DIR)/chains.summary
	@printf '%s\n' -nospecify $(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	    > $(SCAN_DIR)/netlist.f
	@echo "scan-shift: simulating $(SCAN_NETLIST)"
	@if $(call check_simulation,$(SCAN_DIR)/netlist.f,scan_shift_tb,$(SCAN_DIR)/shift.log,--seed 1 +chains=$(SCAN_DIR)/chains.summary,SCAN-SHIFT PASS); then \
	    grep '^scan-shift: chain' $(SCAN_DIR)/shift.log; \
	    echo "scan-shift: PASS"; \
	else \
	    grep -iE 'error|fail' $(SCAN_DIR)/shift.log | head -n 20; \
	    echo "scan-shift: FAIL, see $(SCAN_DIR)/shift.log"; \
	    exit 1; \
	fi
