# ============================================================================
# layout.mk   Floorplan to GDS and abstract with laypnr
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

LAYOUT_TOOL     ?= /usr/local/bin/laypnr
BUILD           ?= build
LAYOUT_BUILD    ?= $(abspath $(BUILD))
LAYOUT_THREADS  ?= 8
LAYOUT_CPUS     ?=
TILES           ?= 12
TILE_OUTLINE    ?=
TILE_LEVEL      ?= fpa_tile
TOP_LEVEL       ?= ithaca_fpa
TILE_NETLIST    ?= $(LAYOUT_BUILD)/$(TILE_LEVEL)/synth.v
TILE_SDC        ?= $(CURDIR)/flow/fpa_tile.sdc
TOP_NETLIST     ?= $(LAYOUT_BUILD)/$(TOP_LEVEL)/synth.v
TOP_SDC         ?= $(CURDIR)/flow/ithaca_fpa.sdc
PLATFORM_LEFS    = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Clock trees of BUFx12 alone. laypnr's tree builder spends skew on paths
# unless -max_skew bounds it.
CTS_CELLS       = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
layout_own_fpa_tile   = CTS_ARGS="$(CTS_CELLS) -max_skew 25"
layout_own_ithaca_fpa = CTS_ARGS="$(CTS_CELLS) -max_skew 40" \
                        PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/layout_top_global_route.tcl \
                        POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/layout_top_detail_route.tcl
layout_own_fpa_tile_1125mhz   = $(layout_own_fpa_tile)
layout_own_ithaca_fpa_1125mhz = $(layout_own_ithaca_fpa)

# A level's folder, work area and settings go by the level's name (a speed
# grade's levels carry the grade), its results by the design's.
layout_design   = $(if $(filter fpa_tile%,$(1)),fpa_tile,ithaca_fpa)
layout_work     = $(LAYOUT_BUILD)/$(1)/orfs
layout_results  = $(call layout_work,$(1))/results/asap7/$(call layout_design,$(1))/base

# The synthesized netlist stands in for the flow's own synthesis: its two
# products are copied in and marked old, so make never rebuilds them.
layout_flow     = $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                  WORK_HOME=$(call layout_work,$(1)) \
                  BUILD_DIR=$(LAYOUT_BUILD) \
                  OPENROAD_EXE=$(LAYOUT_TOOL) \
                  NUM_CORES=$(LAYOUT_THREADS) \
                  SYNTH_NETLIST_FILES=$(2) SDC_FILE=$(3) $(layout_own_$(1)) \
                  -o $(call layout_results,$(1))/1_2_yosys.v \
                  -o $(call layout_results,$(1))/1_2_yosys.sdc

layout_import   = mkdir -p $(call layout_results,$(1)) && \
                  cp $(2) $(call layout_results,$(1))/1_2_yosys.v && \
                  cp $(3) $(call layout_results,$(1))/1_2_yosys.sdc

# Each stage's database is kept beside a DEF of it for the open tools.
layout_save     = cp $(call layout_results,$(1))/$(2).odb $(LAYOUT_BUILD)/$(1)/$(2).odb && \
                  LAYOUT_ODB=$(LAYOUT_BUILD)/$(1)/$(2).odb LAYOUT_DEF=$(LAYOUT_BUILD)/$(1)/$(2).def \
                  $(LAYOUT_TOOL) -exit $(CURDIR)/flow/write_def.tcl > $(LAYOUT_BUILD)/$(1)/$(2).def.log

# Sign-off reads the final layout at fixed paths. Timing is read again from
# the final extraction, one session for each corner.
layout_final    = cp $(LAYOUT_BUILD)/$(1)/6_final.def $(LAYOUT_BUILD)/$(1)/final.def && \
                  cp $(call layout_results,$(1))/6_final.gds $(LAYOUT_BUILD)/$(1)/final.gds && \
                  mkdir -p $(LAYOUT_BUILD)/$(1)/reports && \
                  for corner in slow fast; do \
                    libs=`$(call layout_flow,$(1),$(2),$(3)) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[^:]*: *//'`; \
                    LAYOUT_ODB=$(LAYOUT_BUILD)/$(1)/6_final.odb LAYOUT_SDC=$(3) \
                    LAYOUT_SPEF=$(call layout_results,$(1))/6_final.spef LAYOUT_LIBS="$$libs" LAYOUT_CORNER=$$corner \
                    $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(CURDIR)/flow/final_timing.tcl \
                      > $(LAYOUT_BUILD)/$(1)/reports/final_$$corner.txt || exit 1; \
                  done

.PHONY: floorplan-tile place-tile cts-tile route-tile eco-tile final-tile abstract-tile \
        floorplan-top place-top cts-top route-top eco-top final-top layout-pictures

# The ECO stage runs on the routed database at every build, after fill
# cells and before the finishing stage, in three passes with one corner
# each, and reports even with nothing to repair. Its logs are 5_4_eco_*.log
# beside the flow's own.
layout_eco      = for pass in slow fast check; do \
                    corner=$$pass; [ $$pass = check ] && corner=slow; \
                    $(call layout_flow,$(1),$(2),$(3)) run RUN_SCRIPT=$(CURDIR)/tools/layout_eco.tcl \
                      ECO_PASS=$$pass ECO_SDC=$(3) CORNERS=$$corner RUN_LOG_NAME_STEM=5_4_eco_$$pass > /dev/null && \
                    grep -h 'FLW-007[0134]' $(call layout_work,$(1))/logs/asap7/$(call layout_design,$(1))/base/5_4_eco_$$pass.log && \
                    grep -q 'FLW-0075' $(call layout_work,$(1))/logs/asap7/$(call layout_design,$(1))/base/5_4_eco_$$pass.log || exit 1; \
                  done

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

floorplan-tile:
	python3 flow/floorplan.py fpa_tile --tiles $(TILES) --netlist $(TILE_NETLIST) \
	  --lef $(PLATFORM_LEFS) $(if $(TILE_OUTLINE),--tile-size $(TILE_OUTLINE)) --out $(LAYOUT_BUILD)/$(TILE_LEVEL)/floorplan
	$(call layout_import,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC))
	$(call layout_flow,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC)) floorplan
	$(call layout_save,$(TILE_LEVEL),2_floorplan)

place-tile:
	$(call layout_flow,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC)) place
	$(call layout_save,$(TILE_LEVEL),3_place)

cts-tile:
	$(call layout_flow,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC)) clean_cts cts
	$(call layout_save,$(TILE_LEVEL),4_cts)

route-tile:
	$(call layout_flow,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC)) clean_route route
	$(call layout_save,$(TILE_LEVEL),5_1_grt)
	$(call layout_save,$(TILE_LEVEL),5_route)

eco-tile:
	$(call layout_eco,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC))
	$(call layout_save,$(TILE_LEVEL),5_route)

final-tile:
	$(call layout_flow,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC)) clean_finish finish
	$(call layout_save,$(TILE_LEVEL),6_final)
	$(call layout_final,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC))

# The views come from the routed tile, one session for each corner: with
# several loaded, the fast view would take the slow clock-to-output. The
# SDC loses its driving cells, which the timing model would otherwise count
# into every arc.
abstract-tile:
	cp $(call layout_results,$(TILE_LEVEL))/6_final.odb $(call layout_results,$(TILE_LEVEL))/6_9_abstract.odb
	cp $(call layout_results,$(TILE_LEVEL))/6_final.spef $(call layout_results,$(TILE_LEVEL))/6_9_abstract.spef
	grep -v set_driving_cell $(call layout_results,$(TILE_LEVEL))/6_final.sdc \
	  > $(call layout_results,$(TILE_LEVEL))/6_9_abstract.sdc
	for corner in slow fast typical; do \
	  $(call layout_flow,$(TILE_LEVEL),$(TILE_NETLIST),$(TILE_SDC)) do-generate_abstract \
	    ABSTRACT_SOURCE=6_9_abstract CORNERS=$$corner || exit 1; \
	done
	cp $(call layout_results,$(TILE_LEVEL))/fpa_tile.lef $(call layout_results,$(TILE_LEVEL))/fpa_tile_slow.lib \
	  $(call layout_results,$(TILE_LEVEL))/fpa_tile_fast.lib $(call layout_results,$(TILE_LEVEL))/fpa_tile_typical.lib \
	  $(LAYOUT_BUILD)/$(TILE_LEVEL)/

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

floorplan-top:
	python3 flow/floorplan.py ithaca_fpa --tiles $(TILES) \
	  --tile-lef $(LAYOUT_BUILD)/$(TILE_LEVEL)/fpa_tile.lef --out $(LAYOUT_BUILD)/$(TOP_LEVEL)/floorplan
	$(call layout_import,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_SDC))
	$(call layout_flow,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_SDC)) floorplan
	$(call layout_save,$(TOP_LEVEL),2_floorplan)

place-top:
	$(call layout_flow,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_SDC)) place
	$(call layout_save,$(TOP_LEVEL),3_place)

cts-top:
	$(call layout_flow,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_SDC)) clean_cts cts
	$(call layout_save,$(TOP_LEVEL),4_cts)

route-top:
	$(call layout_flow,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_SDC)) clean_route route
	$(call layout_save,$(TOP_LEVEL),5_1_grt)
	$(call layout_save,$(TOP_LEVEL),5_route)

eco-top:
	$(call layout_eco,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_SDC))
	$(call layout_save,$(TOP_LEVEL),5_route)

final-top:
	$(call layout_flow,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_SDC)) clean_finish finish
	$(call layout_save,$(TOP_LEVEL),6_final)
	$(call layout_final,$(TOP_LEVEL),$(TOP_NETLIST),$(TOP_SDC))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

layout-pictures:
	mkdir -p $(LAYOUT_BUILD)/pictures
	for stage in placed:3_place routed:final; do \
	  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_BUILD)/$(TILE_LEVEL)/$${stage#*:}.def \
	    LAYOUT_PNG=$(LAYOUT_BUILD)/pictures/$(TILE_LEVEL)_$${stage%:*}.png \
	    openroad -exit flow/picture.tcl || exit 1; \
	  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_BUILD)/$(TOP_LEVEL)/$${stage#*:}.def \
	    LAYOUT_PNG=$(LAYOUT_BUILD)/pictures/$(TOP_LEVEL)_$${stage%:*}.png LAYOUT_LEFS="$(LAYOUT_BUILD)/$(TILE_LEVEL)/fpa_tile.lef" \
	    openroad -exit flow/picture.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Failing endpoints by path class
# ----------------------------------------------------------------------------

# Times a level's final database at this grade's period, with the sign-off's
# extraction of that level, in both modes at the slow and fast corners, and
# groups the endpoints within TIMING_MARGIN_PS of failing by path class.
# TIMING_LEVEL names the layout folder, TIMING_SIGNOFF the sign-off run.
TIMING_LEVEL     ?= $(TOP_LEVEL)
TIMING_SIGNOFF   ?= $(TIMING_LEVEL)
TIMING_MARGIN_PS ?= 0
TIMING_OUT        = $(LAYOUT_BUILD)/timing/$(TIMING_LEVEL)_$(CLK_PERIOD_PS)ps
timing_kind       = $(if $(filter fpa_tile%,$(TIMING_LEVEL)),tile,top)
timing_config     = $(patsubst %_pins,%,$(patsubst %_eco1,%,$(TIMING_LEVEL)))

.PHONY: timing-classes

timing-classes:
	mkdir -p $(TIMING_OUT)
	for corner in slow fast; do \
	  libs=`$(call layout_flow,$(timing_config),$(TILE_NETLIST),$(TILE_SDC)) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[^:]*: *//'`; \
	  spef=$(LAYOUT_BUILD)/signoff/$(TIMING_SIGNOFF)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  for mode in func shift; do \
	    SIGNOFF_MODE=$$mode SLACK_MARGIN_PS=$(TIMING_MARGIN_PS) LAYOUT_LIBS="$$libs" \
	    LAYOUT_ODB=$(LAYOUT_BUILD)/$(TIMING_LEVEL)/6_final.odb LAYOUT_SPEF=$$spef \
	    LAYOUT_SDC=$(CURDIR)/flow/$(call layout_design,$(TIMING_LEVEL)).sdc \
	    PATHS_OUT=$(TIMING_OUT)/$${mode}_$$corner.tsv \
	    $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(LAYOUT_TOOL) -threads 2 -exit $(CURDIR)/flow/failing_paths.tcl \
	      > $(TIMING_OUT)/$${mode}_$$corner.log 2>&1 || { tail -5 $(TIMING_OUT)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 flow/timing_classes.py --level $(timing_kind) --worst 3 \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(mode):$(corner):$(TIMING_OUT)/$(mode)_$(corner).tsv)) \
	  | tee $(TIMING_OUT)/classes.txt
