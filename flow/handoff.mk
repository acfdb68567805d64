# Hand-off views

# revisions
# HANDOFF_SOURCE is the path of a routed layout's files without their extension. Each revision gets a folder of its
# own under HANDOFF_ROOT. The ECO's copies in build/eco/flow/results leave out its database, so its views are taken
# from the flow variant's own results.
HANDOFF_ROOT ?= $(CURDIR)/build/handoff
HANDOFF_BASE_SOURCE ?= $(LAYOUT_RESULTS)/6_final
HANDOFF_ECO_SOURCE ?= $(CURDIR)/build/eco/flow/results/asap7/margilan_sxe/eco/6_final
HANDOFF_SOURCE ?= $(HANDOFF_BASE_SOURCE)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/base
HANDOFF_LAYOUT ?= layout

HANDOFF_SDC ?= $(CURDIR)/constraints/margilan_sxe_views.sdc
HANDOFF_RTL ?= $(CURDIR)/rtl/margilan_sxe.sv
HANDOFF_CORNERS ?= SS FF TT
HANDOFF_PORT ?= dst_valid[0]
HANDOFF_THREADS ?= 2
HANDOFF_BLOCK = $(HANDOFF_DIR)/margilan_sxe

# team's pin order
HANDOFF_PIN_SCRIPT := $(CURDIR)/scripts/pin_order.py
HANDOFF_PIN_ORDER ?= $(CURDIR)/doc/pin_order.rst

# Each corner's libraries, expanded inside the layout settings
HANDOFF_LIBS_SS = $$(SLOW_LIB_FILES)
HANDOFF_LIBS_FF = $$(FAST_LIB_FILES)
HANDOFF_LIBS_TT = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

# The views' sessions keep their logs in the revision's folder, away from the layout's own.
HANDOFF_RUN = $(LAYOUT_MAKE) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(HANDOFF_DIR)/work \
  RUN_SCRIPT=$(LAYOUT_SCRIPTS)/handoff_views.tcl \
  HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_INPUTS = $(addprefix $(HANDOFF_SOURCE).,odb def gds v spef sdc)
HANDOFF_GRADES ?= 1400 1500
HANDOFF_GRADE_SDC_1400 = $(CURDIR)/constraints/margilan_sxe_func.sdc
HANDOFF_GRADE_SDC_1500 = $(CURDIR)/constraints/margilan_sxe_func_1500.sdc
HANDOFF_VIEWS = $(addprefix $(HANDOFF_BLOCK),.gds .lef .v .spef .sdc _spares.txt $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach grade,$(HANDOFF_GRADES),_func_$(grade).sdc) _shift.sdc)

.PHONY: handoff handoff-base handoff-eco handoff-views handoff-pin-order

handoff: handoff-base handoff-eco

handoff-base:
	@echo "handoff: base revision from $(HANDOFF_BASE_SOURCE)"
	$(MAKE) --no-print-directory handoff-views HANDOFF_SOURCE=$(HANDOFF_BASE_SOURCE) HANDOFF_DIR=$(HANDOFF_ROOT)/base

handoff-eco: eco-layout
	@echo "handoff: ECO revision from $(HANDOFF_ECO_SOURCE)"
	$(MAKE) --no-print-directory handoff-views HANDOFF_SOURCE=$(HANDOFF_ECO_SOURCE) HANDOFF_DIR=$(HANDOFF_ROOT)/eco \
	  HANDOFF_LAYOUT=eco-layout

# Check one revision's views and hold its pins to the team's order
# The pin order check must also reject a copy of the abstract with one pin moved by a micron, so that a check that
# reads nothing cannot pass.
HANDOFF_FAULT_PIN ?= dst_data[0]
HANDOFF_MOVED_LEF = $(HANDOFF_DIR)/work/margilan_sxe_moved.lef

handoff-views: $(HANDOFF_VIEWS)
	status=0; \
	$(HANDOFF_RUN) HANDOFF_VIEW=check RUN_LOG_NAME_STEM=handoff_check \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_PORT="$(HANDOFF_PORT)" \
	  OPENROAD_EXE=$(shell command -v sta) run || status=1; \
	$(HANDOFF_PIN_SCRIPT) $(HANDOFF_BLOCK).lef --out $(HANDOFF_BLOCK)_pin_order.rst \
	  --check $(HANDOFF_PIN_ORDER) || status=1; \
	echo "handoff: moving $(HANDOFF_FAULT_PIN) by 1 um in a copy of the abstract"; \
	mkdir -p $(HANDOFF_DIR)/work; \
	awk -v pin='$(HANDOFF_FAULT_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$3 = sprintf("%.4f", $$3 + 1); $$5 = sprintf("%.4f", $$5 + 1) } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print }' $(HANDOFF_BLOCK).lef > $(HANDOFF_MOVED_LEF); \
	if $(HANDOFF_PIN_SCRIPT) $(HANDOFF_MOVED_LEF) --check $(HANDOFF_PIN_ORDER); then \
	  echo "handoff: the pin order check passed a moved pin"; status=1; \
	else \
	  echo "handoff: the pin order check rejected the moved pin, as it must"; \
	fi; \
	if [ $$status = 0 ]; then echo "handoff: $(HANDOFF_DIR) PASS"; else echo "handoff: $(HANDOFF_DIR) FAIL"; exit 1; fi

# Regenerate the committed pin order from the base revision's abstract
handoff-pin-order: $(HANDOFF_ROOT)/base/margilan_sxe.lef
	$(HANDOFF_PIN_SCRIPT) $< --out $(HANDOFF_PIN_ORDER)

# Stop when a routed result is missing
# The hand-off never starts a layout by itself, because one may already be rebuilding the same folder, and a failed
# layout run would delete the results that it names as targets.
$(HANDOFF_INPUTS):
	@echo "handoff: $@ is missing, run make $(HANDOFF_LAYOUT) first"
	@exit 1

# Copy the layout's own GDS, parasitics and constraints
$(HANDOFF_BLOCK).%: $(HANDOFF_SOURCE).%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Copy the listing of the spares that the revision leaves unused
$(HANDOFF_BLOCK)_spares.txt: $(dir $(HANDOFF_SOURCE))spares.txt
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Write the abstract and the netlist in RTL port order
$(HANDOFF_BLOCK).lef $(HANDOFF_BLOCK).v &: $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).v $(HANDOFF_RTL) $(LAYOUT_SCRIPTS)/handoff_views.tcl
	$(HANDOFF_RUN) HANDOFF_VIEW=abstract RUN_LOG_NAME_STEM=handoff_abstract HANDOFF_RTL=$(HANDOFF_RTL) run
	test -s $(HANDOFF_BLOCK).lef -a -s $(HANDOFF_BLOCK).v

# Write the functional constraints of each grade and the shift constraints, timed at SS on the routed block
$(HANDOFF_BLOCK)_func_%.sdc: $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).spef $(CURDIR)/constraints/margilan_sxe_func.sdc \
  $(CURDIR)/constraints/margilan_sxe_func_1500.sdc $(LAYOUT_SCRIPTS)/handoff_views.tcl
	$(HANDOFF_RUN) HANDOFF_VIEW=SS RUN_LOG_NAME_STEM=handoff_func_$* HANDOFF_SDC=$(HANDOFF_GRADE_SDC_$*) \
	  HANDOFF_GRADE_OUT=$@ 'HANDOFF_LIBS=$(HANDOFF_LIBS_SS)' run
	test -s $@

$(HANDOFF_BLOCK)_shift.sdc: $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).spef $(CURDIR)/constraints/margilan_sxe_shift.sdc \
  $(LAYOUT_SCRIPTS)/handoff_views.tcl
	$(HANDOFF_RUN) HANDOFF_VIEW=SS RUN_LOG_NAME_STEM=handoff_shift HANDOFF_SDC=$(CURDIR)/constraints/margilan_sxe_shift.sdc \
	  HANDOFF_GRADE_OUT=$@ 'HANDOFF_LIBS=$(HANDOFF_LIBS_SS)' run
	test -s $@

# Write each corner's timing view in a session of its own, because with several corners loaded every view takes
# the slow corner's clock-to-output
$(HANDOFF_BLOCK)_%.lib: $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).spef $(HANDOFF_SDC) $(LAYOUT_SCRIPTS)/handoff_views.tcl
	$(HANDOFF_RUN) HANDOFF_VIEW=$* RUN_LOG_NAME_STEM=handoff_$* HANDOFF_SDC=$(HANDOFF_SDC) \
	  'HANDOFF_LIBS=$(HANDOFF_LIBS_$*)' run
	test -s $@
