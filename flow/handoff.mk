# Hand-off views

HANDOFF_SOURCE ?= $(LAYOUT_RESULTS)
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_SDC ?= $(CURDIR)/constraints/margilan_sxe_views.sdc
HANDOFF_RTL ?= $(CURDIR)/rtl/margilan_sxe.sv
HANDOFF_CORNERS ?= SS FF TT
HANDOFF_PORT ?= dst_valid[0]
HANDOFF_THREADS ?= 2
HANDOFF_BLOCK = $(HANDOFF_DIR)/margilan_sxe

# Each corner's libraries, expanded inside the layout settings
HANDOFF_LIBS_SS = $$(SLOW_LIB_FILES)
HANDOFF_LIBS_FF = $$(FAST_LIB_FILES)
HANDOFF_LIBS_TT = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

HANDOFF_RUN = $(LAYOUT_MAKE) NUM_CORES=$(HANDOFF_THREADS) \
  RUN_SCRIPT=$(LAYOUT_SCRIPTS)/handoff_views.tcl \
  HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_INPUTS = $(addprefix $(HANDOFF_SOURCE)/6_final.,odb def gds v spef sdc)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_BLOCK),.gds .lef .v .spef .sdc $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_RUN) HANDOFF_VIEW=check RUN_LOG_NAME_STEM=handoff_check \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_PORT="$(HANDOFF_PORT)" \
	  OPENROAD_EXE=$(shell command -v sta) run

# Route the block when its results are missing
$(HANDOFF_INPUTS) &:
	$(MAKE) --no-print-directory layout

# Copy the layout's own GDS, parasitics and constraints
$(HANDOFF_BLOCK).%: $(HANDOFF_SOURCE)/6_final.%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Write the abstract and the netlist in RTL port order
$(HANDOFF_BLOCK).lef $(HANDOFF_BLOCK).v &: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.v $(HANDOFF_RTL) $(LAYOUT_SCRIPTS)/handoff_views.tcl
	$(HANDOFF_RUN) HANDOFF_VIEW=abstract RUN_LOG_NAME_STEM=handoff_abstract HANDOFF_RTL=$(HANDOFF_RTL) run
	test -s $(HANDOFF_BLOCK).lef -a -s $(HANDOFF_BLOCK).v

# Write each corner's timing view in a session of its own, because with several corners loaded every view takes
# the slow corner's clock-to-output
$(HANDOFF_BLOCK)_%.lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF_SDC) $(LAYOUT_SCRIPTS)/handoff_views.tcl
	$(HANDOFF_RUN) HANDOFF_VIEW=$* RUN_LOG_NAME_STEM=handoff_$* HANDOFF_SDC=$(HANDOFF_SDC) \
	  'HANDOFF_LIBS=$(HANDOFF_LIBS_$*)' run
	test -s $@
