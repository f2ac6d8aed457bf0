# ============================================================================
# eco.mk   Metal-only pin ECO of the routed top with laypnr
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The ECO reads the top's final database of release 1.0, as make layout
# rebuilds it, and writes a level of its own beside it. Its GDS comes from
# the flow's own merge step, in a flow variant of the top.
# A speed grade's top runs the same pin stage on its own final database,
# into the folder named by ECO_LEVEL.
ECO_LEVEL       ?= ithaca_fpa_eco1
ECO_VARIANT     ?= eco1
ECO_TOP         ?= $(or $(TOP_LEVEL),ithaca_fpa)
ECO_FROM         = $(LAYOUT_BUILD)/$(ECO_TOP)
ECO_DIR          = $(LAYOUT_BUILD)/$(ECO_LEVEL)
eco_results      = $(call layout_work,$(ECO_TOP))/results/asap7/ithaca_fpa/$(ECO_VARIANT)
eco_logs         = $(call layout_work,$(ECO_TOP))/logs/asap7/ithaca_fpa/$(ECO_VARIANT)
eco_run          = $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS))

.PHONY: eco-pins-top

# ----------------------------------------------------------------------------
# Stream pins to the notch's edges
# ----------------------------------------------------------------------------

# The stage runs and reports at every build, also when no pin is short of
# the edge. Its report is reports/eco_pins.log, with the checker's
# violations before and after in reports/drc_*.rpt and the timing of each
# corner from the ECO's own extraction in reports/final_*.txt.
eco-pins-top:
	rm -rf $(ECO_DIR) $(eco_results) $(eco_logs)
	mkdir -p $(ECO_DIR)/reports $(eco_results) $(eco_logs)
	ECO_IN_ODB=$(ECO_FROM)/6_final.odb ECO_OUT_ODB=$(eco_results)/6_final.odb \
	  ECO_OUT_DEF=$(eco_results)/6_final.def ECO_REPORTS=$(ECO_DIR)/reports \
	  $(eco_run) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(CURDIR)/eco/pins.tcl \
	  > $(ECO_DIR)/reports/eco_pins.log 2>&1 || { tail -20 $(ECO_DIR)/reports/eco_pins.log; exit 1; }
	grep -h "^ECO pins\|FLW-008" $(ECO_DIR)/reports/eco_pins.log
	cp $(call layout_results,$(ECO_TOP))/6_final.sdc $(eco_results)/6_final.sdc
	$(call layout_flow,$(ECO_TOP),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=$(ECO_VARIANT) do-gds \
	  > $(ECO_DIR)/reports/gds.log 2>&1 || { tail -20 $(ECO_DIR)/reports/gds.log; exit 1; }
	cp $(eco_results)/6_final.odb $(ECO_DIR)/6_final.odb
	cp $(eco_results)/6_final.def $(ECO_DIR)/final.def
	cp $(eco_results)/6_final.gds $(ECO_DIR)/final.gds
	cp -r $(ECO_FROM)/floorplan $(ECO_DIR)/floorplan
	LAYOUT_ODB=$(ECO_DIR)/6_final.odb LAYOUT_SPEF=$(ECO_DIR)/final.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(eco_run) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(CURDIR)/eco/extract.tcl \
	  > $(ECO_DIR)/reports/extract.log 2>&1 || { tail -20 $(ECO_DIR)/reports/extract.log; exit 1; }
	for corner in slow fast; do \
	  libs=`$(call layout_flow,$(ECO_TOP),$(TOP_NETLIST),$(TOP_SDC)) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[^:]*: *//'`; \
	  LAYOUT_ODB=$(ECO_DIR)/6_final.odb LAYOUT_SDC=$(TOP_SDC) LAYOUT_SPEF=$(ECO_DIR)/final.spef \
	  LAYOUT_LIBS="$$libs" LAYOUT_CORNER=$$corner \
	  $(eco_run) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(CURDIR)/flow/final_timing.tcl \
	    > $(ECO_DIR)/reports/final_$$corner.txt || exit 1; \
	  for report in $(ECO_FROM)/reports/final_$$corner.txt $(ECO_DIR)/reports/final_$$corner.txt; do \
	    echo "$$corner: `grep -m2 '^worst slack' $$report | tr '\n' ' '` ($$report)"; \
	  done; \
	done
