# Equivalence check

EQCHECK ?= eqcheck
EQCHECK_SYNTHESIS ?= gatesyn

# inputs
BUILD ?= build
EQCHECK_NETLIST ?= $(BUILD)/synth/margilan_sxe.synth.v
EQCHECK_HINTS ?= $(BUILD)/synth/stages
EQCHECK_LANES ?= $(or $(LANES),8)
EQCHECK_SOURCES ?=
EQCHECK_DIR ?= $(BUILD)/checks/eqcheck
EQCHECK_NAME ?= $(basename $(notdir $(EQCHECK_NETLIST)))
EQCHECK_THREADS ?= 2
EQCHECK_BUDGET_S ?= 3600

# Flops that carry spare names need a map, one line 'instance register' each, such as
# 'spare_g13_sdfhx1_1 g_lane[3].u_lane.halted$_DFF_P_'. Without one the search for register relations runs out
# of budget. The map is checked against the spares of the base layout, whose netlist and spare listing must be
# given with it, before anything is proved, since a wrong map ends only as an undecided proof.
EQCHECK_REGISTER_MAP ?=
EQCHECK_SPARE_BASE ?=
EQCHECK_SPARE_LISTING ?=

EQCHECK_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBRARIES := $(foreach flavor,LVT SLVT RVT,$(sort $(wildcard $(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*))) \
    $(foreach macro,fakeram7_2048x39 fakeram7_256x32 fakeregfile_64x64,$(EQCHECK_LIBRARY_DIR)/$(macro).lib)

.PHONY: eqcheck

# The checker refuses a path through a link and inputs in its own folder, so it runs in the resolved work folder
# with its inputs one level below. The netlist's copy loses scan_out, as the reference does, and scan_en is held
# at 0, so the chains are out of the comparison.
eqcheck:
	@test -f "$(EQCHECK_NETLIST)" || { echo "eqcheck: no netlist at $(EQCHECK_NETLIST)"; exit 1; }
	@test -d "$(EQCHECK_HINTS)" || { echo "eqcheck: no synthesis stages at $(EQCHECK_HINTS)"; exit 1; }
	@test -z "$(EQCHECK_REGISTER_MAP)" || test -f "$(EQCHECK_REGISTER_MAP)" \
	    || { echo "eqcheck: no register map at $(EQCHECK_REGISTER_MAP)"; exit 1; }
	@test -z "$(EQCHECK_REGISTER_MAP)" || { test -f "$(EQCHECK_SPARE_BASE)" && test -f "$(EQCHECK_SPARE_LISTING)"; } \
	    || { echo "eqcheck: FAIL, a register map needs the base layout's netlist (EQCHECK_SPARE_BASE) and spare listing (EQCHECK_SPARE_LISTING)"; exit 1; }
	@if [ -n "$(EQCHECK_REGISTER_MAP)" ]; then \
	    echo "eqcheck: checking $(EQCHECK_REGISTER_MAP) against the spares of $(EQCHECK_SPARE_BASE)"; \
	    python3 scripts/spare_cells.py $(EQCHECK_NETLIST) --map $(EQCHECK_REGISTER_MAP) \
	        --base $(EQCHECK_SPARE_BASE) --listing $(EQCHECK_SPARE_LISTING) \
	        || { echo "eqcheck: FAIL, the register map does not fit the spares, nothing proved"; exit 1; }; \
	fi
	@mkdir -p $(EQCHECK_DIR)
	@work=$$(readlink -f $(EQCHECK_DIR))/$(EQCHECK_NAME); \
	rm -rf $$work; \
	mkdir -p $$work/inputs; \
	echo "eqcheck: $(EQCHECK_NETLIST) against the RTL in $$work"; \
	\
	echo "eqcheck: writing the reference"; \
	if ! $(EQCHECK_SYNTHESIS) tools/eqcheck_reference.tcl $$work/inputs $(EQCHECK_LANES) $(EQCHECK_SOURCES) > $$work/reference.log 2>&1; then \
	    tail -n 20 $$work/reference.log; \
	    echo "eqcheck: FAIL, no reference"; \
	    exit 1; \
	fi; \
	\
	echo "eqcheck: copying the netlist without scan_out"; \
	sed -z -E -e 's/(module margilan_sxe\s*\([^;]*)\bscan_out\s*,\s*/\1/' \
	    -e 's/(module margilan_sxe\s*\([^;]*),\s*scan_out\s*\)/\1)/' \
	    -e 's/output\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
	    $(EQCHECK_NETLIST) > $$work/inputs/netlist.v; \
	if sed -n '/^module margilan_sxe/,/;/p' $$work/inputs/netlist.v | grep -qw scan_out \
	    || grep -qE 'output\s+\[15:0\]\s+scan_out' $$work/inputs/netlist.v; then \
	    echo "eqcheck: FAIL, scan_out is still a port of the netlist's copy"; \
	    exit 1; \
	fi; \
	\
	applied=""; \
	if [ -n "$(EQCHECK_REGISTER_MAP)" ]; then \
	    echo "eqcheck: renaming the copy's flops after $(EQCHECK_REGISTER_MAP)"; \
	    cp $(EQCHECK_REGISTER_MAP) $$work/register_map.txt; \
	    if ! tclsh tools/eqcheck_register_map.tcl $(EQCHECK_REGISTER_MAP) $$work/inputs/netlist.v $$work/inputs/reference.v; then \
	        echo "eqcheck: FAIL, the register map does not fit the netlist and the reference"; \
	        exit 1; \
	    fi; \
	    applied=", register map $(EQCHECK_REGISTER_MAP) applied"; \
	fi; \
	cp -r $(EQCHECK_HINTS) $$work/inputs/stages; \
	\
	libraries=$$(printf "'%s'," $(EQCHECK_LIBRARIES)); \
	sed -e "s|@LIBRARIES@|$${libraries%,}|" -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
	    tools/eqcheck_job.yaml > $$work/job.yaml; \
	\
	echo "eqcheck: proving, at most $(EQCHECK_BUDGET_S) s"; \
	start=$$(date +%s); \
	status=0; \
	(cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -h 'Verdict' $$work/run.log | sed 's/.*\] //' || true; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, log in $$work/run.log"; \
	if [ $$status -ne 0 ]; then \
	    echo "eqcheck: FAIL$$applied"; \
	    exit 1; \
	fi; \
	echo "eqcheck: PASS$$applied"
