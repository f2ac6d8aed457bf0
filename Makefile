# ============================================================================
# Makefile   Build and check targets of Ithaca-FPA
# ============================================================================

BUILD   := build
THREADS := 4

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# GRADE is empty for release 1.1 (941 ps) and 1125mhz for the 1.125 GHz
# grade (888 ps). Each grade builds levels of its own, named after it, and
# its constraints are the release's SDC files at its own period.
GRADE         ?=
GRADES        := 1125mhz
PERIOD_PS_    := 941
PERIOD_PS_1125mhz := 888
CLK_PERIOD_PS := $(PERIOD_PS_$(GRADE))
GRADE_SUFFIX  := $(if $(GRADE),_$(GRADE))
TILE_LEVEL    := fpa_tile$(GRADE_SUFFIX)
TOP_LEVEL     := ithaca_fpa$(GRADE_SUFFIX)
export CLK_PERIOD_PS

# A grade keeps release 1.1's tile outline, which synthesis at another
# period would otherwise move
TILE_OUTLINE  := $(if $(GRADE),85.56 112.344)

# A grade's top gets its pins onto the notch's edges by the release's pin
# stage, into a folder of its own
ECO_LEVEL     := $(if $(GRADE),$(TOP_LEVEL)_pins,ithaca_fpa_eco1)
ECO_VARIANT   := $(if $(GRADE),pins,eco1)

# The record-tag ECO of each grade's top is a level of its own, made from
# the level after the pin stage. It is run by hand and is no part of make
# signoff or CI (README, open items).
ECO2_LEVEL    := $(TOP_LEVEL)_eco2

ifeq ($(CLK_PERIOD_PS),)
$(error GRADE=$(GRADE) is not one of: $(GRADES))
endif

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

TILE_RTL := $(sort $(wildcard rtl/fpa_tile.sv rtl/tile_*.sv rtl/pair_*.sv \
              rtl/fix_to_pair.sv rtl/pair_to_fixed.sv rtl/rsqrt_*.sv rtl/cell_*.sv))
TOP_RTL  := $(sort $(wildcard rtl/*.sv))
TB_RTL   := tb/ithaca_fpa_tb.sv $(sort $(wildcard tb/models/*.sv))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stage,TARGET,INPUTS,COMMAND,EXTRA) runs COMMAND unless TARGET exists
# and TARGET.stamp holds the digest of the inputs' names and contents and of
# EXTRA. Stages compare contents, not dates, because a restored build folder
# carries new dates.
define stage
set -e; \
digest=$$( { sha256sum $(sort $(2)); echo '$(4)'; } | sha256sum | cut -c1-64 ); \
if [ -e $(1) ] && [ -f $(1).stamp ] && [ "$$(cat $(1).stamp)" = "$$digest" ]; then \
  echo "$(1) is up to date"; \
else \
  rm -f $(1).stamp; \
  $(3); \
  echo $$digest > $(1).stamp; \
fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Record-tag ECO sources
# ----------------------------------------------------------------------------

# The ECO levels read the released RTL, model, benches and vectors with the
# ECO's patches applied, in a copy under the build folder. The patches go
# in the order RTL, model, bench.
ECO2_SRC     := $(BUILD)/eco2
ECO2_PATCHES := $(wildcard eco/tags_rtl.patch eco/tags_model.patch eco/tags_tb.patch)
ECO2_INPUTS   = $(shell find rtl model tb tests/cases -type f -not -path '*__pycache__*') $(ECO2_PATCHES)

.PHONY: eco-source

eco-source: $(ECO2_SRC)/patched

$(ECO2_SRC)/patched: FORCE
	@$(call stage,$@,$(ECO2_INPUTS),rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests && \
	  cp -r rtl model tb $(ECO2_SRC)/ && cp -r tests/cases $(ECO2_SRC)/tests/ && \
	  rm -rf $(ECO2_SRC)/model/__pycache__ && \
	  for patch in $(ECO2_PATCHES); do echo "applying $$patch"; patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done && \
	  touch $@)

# ----------------------------------------------------------------------------
# Tool steps
# ----------------------------------------------------------------------------

include tools/tools.mk

# Floorplan, power grid and placement steps
-include tools/layout.mk

# The project's own checks and the CI sequence
-include tools/checks.mk
-include tools/ci.mk

# Hand-off views and their read-back checks
-include tools/handoff.mk

# Metal-only ECO of the routed top
-include tools/eco.mk

LAYOUT_TARGETS := floorplan-tile place-tile cts-tile route-tile eco-tile final-tile abstract-tile \
                  floorplan-top place-top cts-top route-top eco-top final-top eco-pins-top

ifeq ($(wildcard tools/layout.mk),)
.PHONY: $(LAYOUT_TARGETS)
$(LAYOUT_TARGETS):
	@echo "$@: the layout steps are not in this checkout" >&2; exit 1
else
floorplan-tile: synth-tile
floorplan-top:  synth-top
endif

# ----------------------------------------------------------------------------
# Ring handshake property check
# ----------------------------------------------------------------------------

# The proof and the reached states of the ring handshake, one solver at a
# time. sby ends with a non-zero status unless every task passes.
RING_FORMAL_OUT := $(BUILD)/ring_formal

.PHONY: check-ring-formal

check-ring-formal:
	@rm -rf $(RING_FORMAL_OUT) && mkdir -p $(RING_FORMAL_OUT)
	cd tests/formal && taskset -c $(CHECK_CPUS) sby -j 1 --prefix $(CURDIR)/$(RING_FORMAL_OUT)/ring_handshake -f ring_handshake.sby

# ----------------------------------------------------------------------------
# Top-level targets
# ----------------------------------------------------------------------------

.PHONY: all help layout signoff

all: rtl-lint sim synth-tile synth-top eq-tile eq-top layout

# Each level in order, tile first, since the top reads the tile's views
layout: synth-tile synth-top
	$(MAKE) --no-print-directory $(LAYOUT_TARGETS)

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Every level of every grade from the RTL to GDS, the sign-off of each level
# and the project's own checks. The layouts of release 1.1 and of each
# speed grade run side by side, each on its own CPUs and at the thread
# counts of a build of one grade alone, so that both repeat exactly. Each
# layout ends with the pin stage. The bump feed points follow the top's
# straps, which the pin stage keeps. By default each run records its
# figures in runs/signoff.csv; SIGNOFF_FLAGS=--release applies the release
# bars instead, which compare the figures with that record.
SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_LOGS    := $(BUILD)/signoff-logs
SIGNOFF_FLAGS   ?= --record
SIGNOFF_SEED    ?= 2
SIGNOFF_GRADES  := release $(GRADES)
SIGNOFF_CPUS_release ?= 0-7
SIGNOFF_CPUS_1125mhz ?= 7-14

signoff_tile_release    := fpa_tile
signoff_tops_release    := ithaca_fpa_eco1 ithaca_fpa
signoff_tile_1125mhz    := fpa_tile_1125mhz
signoff_tops_1125mhz    := ithaca_fpa_1125mhz
SIGNOFF_TILES           := $(foreach grade,$(SIGNOFF_GRADES),$(signoff_tile_$(grade)))
SIGNOFF_DRAWS           := ithaca_fpa_eco1 ithaca_fpa_1125mhz
# A second draw takes 130 minutes at 3 threads (run 14), so the second
# lane holds one of them; the grade's runs after make signoff, on all the
# CPUs (make signoff-draw-ithaca_fpa_1125mhz with SIGNOFF_SIDE_CPUS and
# SIGNOFF_SIDE_THREADS set).
SIGNOFF_LANE_DRAWS      := ithaca_fpa_eco1

# Two lanes. A top-level sign-off in use held 22 to 32 GB of the machine's
# 47 through its run at 14 threads and 35 GB at 4 (run 13), and two side by
# side reached the whole memory and were ended by the out-of-memory killer,
# at 7 and at 4 threads each. There is no swap. Alone at 14 threads one
# took 53 minutes, and at 12 each took 48 to 62 minutes in run 15 (15 for
# release 1.1's tile). So the three top-level sign-offs run one after
# another in the first lane, each on most of the CPUs, in the order below,
# after release 1.1's tile. The second lane takes the grade's tile, the
# project's checks and release 1.1's top's second DRC draw, which hold far
# less, on the other CPUs. Each lane is
# one loop that runs its jobs in turn, so neither lane can take the
# other's turn: with make's own job slots both slots once went to the
# second lane's jobs while the first lane's CPUs stood idle (run 14).
SIGNOFF_TOP_CPUS     ?= 0-11
SIGNOFF_TOP_THREADS  ?= 12
SIGNOFF_SIDE_CPUS    ?= 12-14
SIGNOFF_SIDE_THREADS ?= 3
SIGNOFF_TOP_ORDER    := ithaca_fpa_eco1 ithaca_fpa_1125mhz ithaca_fpa

SIGNOFF_TOP_LANE  := $(addprefix signoff-level-,fpa_tile $(SIGNOFF_TOP_ORDER))
SIGNOFF_SIDE_LANE := $(addprefix signoff-level-,fpa_tile_1125mhz) \
                     $(foreach grade,$(SIGNOFF_GRADES),signoff-checks-$(grade)) \
                     $(addprefix signoff-draw-,$(SIGNOFF_LANE_DRAWS))
SIGNOFF_JOBS_ALL  := $(SIGNOFF_TOP_LANE) $(SIGNOFF_SIDE_LANE)

# The done mark that each job leaves when it ends. A job without one did
# not run to its end, and the run fails: a lane that was stopped once let
# make signoff end with status 0 (run 14).
SIGNOFF_MARKS := fpa_tile $(SIGNOFF_TOP_ORDER) fpa_tile_1125mhz \
                 $(foreach grade,$(SIGNOFF_GRADES),checks-$(grade)) \
                 $(addsuffix .seed$(SIGNOFF_SEED),$(SIGNOFF_LANE_DRAWS))

# The grade of each job, whose layout it needs, and the tile whose verdict
# a top-level sign-off reads
signoff_grade = $(if $(findstring 1125mhz,$(1)),1125mhz,release)
signoff_tile  = $(if $(findstring ithaca_fpa,$(1)),$(signoff_tile_$(call signoff_grade,$(1))))

.PHONY: signoff signoff-layouts signoff-lanes signoff-lane-top signoff-lane-side signoff-layout \
        $(addprefix signoff-layout-,$(SIGNOFF_GRADES)) $(SIGNOFF_JOBS_ALL) \
        $(addprefix signoff-draw-,$(SIGNOFF_DRAWS))

# A sign-off that fails leaves a mark and lets the jobs after it run, so
# that one run shows every level's verdict. A failed layout marks its
# grade, whose jobs are then marked failed without running.
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-layouts || failed=1; \
	$(MAKE) --no-print-directory -j2 signoff-lanes || { echo "signoff: a lane stopped"; failed=1; }; \
	for mark in $$(ls $(SIGNOFF_LOGS) | sed -n 's/\.failed$$//p'); do echo "signoff: $$mark failed"; failed=1; done; \
	for job in $(SIGNOFF_MARKS); do \
	  [ -f $(SIGNOFF_LOGS)/$$job.done ] || { echo "signoff: $$job did not run to its end"; failed=1; }; \
	done; \
	exit $$failed

signoff-layouts: $(addprefix signoff-layout-,$(SIGNOFF_GRADES))
signoff-lanes: signoff-lane-top signoff-lane-side

# Layout of one grade, on its own CPUs. Both grades' layouts run at once
# before any sign-off.
$(addprefix signoff-layout-,$(SIGNOFF_GRADES)): signoff-layout-%:
	@rm -f $(SIGNOFF_LOGS)/layout-$*.failed; \
	$(MAKE) --no-print-directory -j1 signoff-layout GRADE=$(patsubst release,,$*) LAYOUT_CPUS=$(SIGNOFF_CPUS_$*) \
	  || { touch $(SIGNOFF_LOGS)/layout-$*.failed; exit 1; }

signoff-layout: layout
	@for level in $(ECO_LEVEL) $(if $(GRADE),,ithaca_fpa); do \
	  python3 flow/bumps.py $(BUILD)/$$level/final.def --out $(BUILD)/$$level/power.toml || exit 1; \
	  cmp -s $(BUILD)/$$level/power.toml signoff/ithaca_fpa.power.toml || \
	    { echo "signoff/ithaca_fpa.power.toml differs from the straps of $$level"; exit 1; }; \
	done

# Each lane runs its jobs in turn. A top-level sign-off waits for its
# tile's sign-off to end, since its levels check reads that verdict on
# the same GDS; release 1.1's tile heads the first lane, and the grade's
# tile the second.
signoff-lane-top signoff-lane-side: signoff-lane-%:
	@for job in $(SIGNOFF_$(if $(findstring top,$*),TOP,SIDE)_LANE); do \
	  $(MAKE) --no-print-directory -j1 $$job; \
	done

# $(call signoff_ready,NAME,JOB) marks the job failed and returns 1 if its
# grade's layout failed, and waits for its tile's sign-off to end
signoff_ready = grade=$(call signoff_grade,$(1)); tile=$(call signoff_tile,$(1)); \
  rm -f $(SIGNOFF_LOGS)/$(2).failed $(SIGNOFF_LOGS)/$(2).done; \
  if [ -f $(SIGNOFF_LOGS)/layout-$$grade.failed ]; then \
    echo "$(2): not run, the layout of $$grade failed" | tee $(SIGNOFF_LOGS)/$(2).log; \
    touch $(SIGNOFF_LOGS)/$(2).failed $(SIGNOFF_LOGS)/$(2).done; exit 0; fi; \
  if [ -n "$$tile" ]; then while [ ! -f $(SIGNOFF_LOGS)/$$tile.done ]; do sleep 20; done; fi

# $(call signoff_job,NAME,OPTIONS,CPUS,THREADS) runs one sign-off into its
# own folder and log, and marks it when it fails and when it ends
signoff_job = $(call signoff_ready,$(1),$(1)); \
  taskset -c $(3) signoff run signoff/$(2) -j $(4) --out $(SIGNOFF_OUT)/$(1) \
    > $(SIGNOFF_LOGS)/$(1).log 2>&1 || touch $(SIGNOFF_LOGS)/$(1).failed; \
  touch $(SIGNOFF_LOGS)/$(1).done; \
  echo "$$(tail -1 $(SIGNOFF_LOGS)/$(1).log | cut -c1-200)"

$(addprefix signoff-level-,fpa_tile $(SIGNOFF_TOP_ORDER)): signoff-level-%:
	@$(call signoff_job,$*,$*.toml $(SIGNOFF_FLAGS),$(SIGNOFF_TOP_CPUS),$(SIGNOFF_TOP_THREADS))

signoff-level-fpa_tile_1125mhz: signoff-level-%:
	@$(call signoff_job,$*,$*.toml $(SIGNOFF_FLAGS),$(SIGNOFF_SIDE_CPUS),$(SIGNOFF_SIDE_THREADS))

# Each ECO level's DRC also runs on a second draw of windows
$(addprefix signoff-draw-,$(SIGNOFF_DRAWS)): signoff-draw-%:
	@$(call signoff_job,$*.seed$(SIGNOFF_SEED),$*.toml --only drc --seed $(SIGNOFF_SEED),$(SIGNOFF_SIDE_CPUS),$(SIGNOFF_SIDE_THREADS))

# The project's checks of each grade's top after the pin stage, each into a
# folder of its own
$(foreach grade,$(SIGNOFF_GRADES),signoff-checks-$(grade)): signoff-checks-%:
	@grade=$(firstword $(subst -, ,$*)); name=checks-$*; \
	$(call signoff_ready,$*,$$name); \
	$(MAKE) --no-print-directory -k -j1 checks GRADE=$${grade#release} \
	  CHECK_CPUS=$(SIGNOFF_SIDE_CPUS) > $(SIGNOFF_LOGS)/$$name.log 2>&1 || touch $(SIGNOFF_LOGS)/$$name.failed; \
	touch $(SIGNOFF_LOGS)/$$name.done; \
	echo "$$name: $$([ -f $(SIGNOFF_LOGS)/$$name.failed ] && echo FAIL || echo PASS) ($(SIGNOFF_LOGS)/$$name.log)"

help:
	@printf '%-16s %s\n' \
	  all            "lint, simulation, synthesis, equivalence and layout, in order" \
	  rtl-lint       "lint of the RTL of both levels" \
	  sim            "testbench runs in the simulator and in Verilator" \
	  sim-four-state "testbench runs in the four-state simulator" \
	  sim-verilator  "testbench runs in Verilator" \
	  synth-tile     "synthesis of fpa_tile into $(BUILD)/fpa_tile" \
	  synth-top      "synthesis of ithaca_fpa, fpa_tile as a black box, into $(BUILD)/ithaca_fpa" \
	  eq-tile        "equivalence of the fpa_tile netlist against its RTL" \
	  eq-top         "equivalence of the ithaca_fpa netlist against its RTL" \
	  eco-source     "the RTL, model, benches and vectors with the record-tag patches, in $(ECO2_SRC)" \
	  synth-eco2     "synthesis of the patched ithaca_fpa into $(BUILD)/$(ECO2_LEVEL) (GRADE=1125mhz for the grade)" \
	  eq-eco2        "equivalence of the ECO level's netlist against the patched RTL" \
	  sim-eco2       "the patched bench on the patched RTL in the simulator and in Verilator" \
	  floorplan-tile "floorplan of fpa_tile" \
	  place-tile     "placement of fpa_tile" \
	  floorplan-top  "floorplan of ithaca_fpa" \
	  place-top      "placement of ithaca_fpa" \
	  layout         "both levels from synthesis to GDS, tile first, then the top's pin stage (GRADE=1125mhz for the grade)" \
	  eco-pins-top   "the top's metal-only pin ECO on its final database, into $(BUILD)/ithaca_fpa_eco1" \
	  eco-tags-top   "the record-tag ECO on the routed top after the pin stage, into $(BUILD)/$(ECO2_LEVEL), run by hand" \
	  signoff        "layout of every grade, the sign-off of the five levels, release 1.1's top's second DRC draw and the project checks" \
	  check-ring-formal "proof and reached states of the ring handshake into $(BUILD)/ring_formal" \
	  checks         "the project's own checks: scan, reset, Vt, relays, skew, flat timing, floorplan and notch (GRADE=1125mhz for the grade, ECO2=1 for its ECO level)" \
	  handoff        "hand-off views of both levels into $(BUILD)/handoff (GRADE=1125mhz: handoff_1125mhz, ECO2=1: handoff..._eco2), their read-back checks, and those on damaged views" \
	  handoff-check  "read-back checks of the hand-off views" \
	  handoff-check-damaged "the read-back checks on damaged copies of views, each of which must fail" \
	  ci             "the CI sequence" \
	  timing-classes "failing endpoints of a final layout by path class at a grade's period" \
	  help           "this list"
