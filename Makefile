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
# Top-level targets
# ----------------------------------------------------------------------------

.PHONY: all help layout signoff

all: rtl-lint sim synth-tile synth-top eq-tile eq-top layout

# Each level in order, tile first, since the top reads the tile's views
layout: synth-tile synth-top
	$(MAKE) --no-print-directory $(LAYOUT_TARGETS)

# Every level of every grade from the RTL to GDS, then the sign-off of each
# level and the project's own checks. Release 1.1 and each speed grade run
# side by side, each on its own CPUs, since they share no file. The bump
# feed points follow the top's straps, which the pin stage keeps. A tile's
# sign-off runs before its top's, since the top's levels check reads its
# verdict on the same GDS, and the ECO level's follows the top's. By default
# each run records its figures in runs/signoff.csv; SIGNOFF_FLAGS=--release
# applies the release bars instead, which compare the figures with that
# record. A grade's top also gets a second DRC draw.
SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_FLAGS   ?= --record
SIGNOFF_THREADS ?= 7
SIGNOFF_SEED    ?= 2
SIGNOFF_GRADES  := release $(GRADES)
SIGNOFF_CPUS_release ?= 0-7
SIGNOFF_CPUS_1125mhz ?= 7-14

signoff_levels_        = fpa_tile ithaca_fpa ithaca_fpa_eco1
signoff_levels_1125mhz = fpa_tile_1125mhz ithaca_fpa_1125mhz
signoff_cpus           = $(SIGNOFF_CPUS_$(or $(GRADE),release))

.PHONY: signoff signoff-grade $(addprefix signoff-grade-,$(SIGNOFF_GRADES))

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory -j2 -k $(addprefix signoff-grade-,$(SIGNOFF_GRADES)) || failed=1; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory -k checks GRADE=$${grade#release} || failed=1; \
	done; \
	exit $$failed

# Each grade's own steps run one after the other
$(addprefix signoff-grade-,$(SIGNOFF_GRADES)): signoff-grade-%:
	$(MAKE) --no-print-directory -j1 signoff-grade GRADE=$(patsubst release,,$*) LAYOUT_CPUS=$(SIGNOFF_CPUS_$*)

signoff-grade: layout
	python3 flow/bumps.py $(BUILD)/$(ECO_LEVEL)/final.def --out $(BUILD)/$(ECO_LEVEL)/power.toml
	cmp -s $(BUILD)/$(ECO_LEVEL)/power.toml signoff/ithaca_fpa.power.toml || \
	  { echo "signoff/ithaca_fpa.power.toml differs from the straps of $(ECO_LEVEL)"; exit 1; }
	$(if $(GRADE),,python3 flow/bumps.py $(BUILD)/ithaca_fpa/final.def --out $(BUILD)/ithaca_fpa/power.toml && \
	  cmp -s $(BUILD)/ithaca_fpa/power.toml signoff/ithaca_fpa.power.toml || \
	  { echo "signoff/ithaca_fpa.power.toml differs from the straps of ithaca_fpa"; exit 1; })
	@failed=0; \
	for level in $(signoff_levels_$(GRADE)); do \
	  taskset -c $(signoff_cpus) signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	$(if $(GRADE),taskset -c $(signoff_cpus) signoff run signoff/$(TOP_LEVEL).toml --only drc --seed $(SIGNOFF_SEED) \
	  -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL).seed$(SIGNOFF_SEED) || failed=1;) \
	exit $$failed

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
	  floorplan-tile "floorplan of fpa_tile" \
	  place-tile     "placement of fpa_tile" \
	  floorplan-top  "floorplan of ithaca_fpa" \
	  place-top      "placement of ithaca_fpa" \
	  layout         "both levels from synthesis to GDS, tile first, then the top's pin stage (GRADE=1125mhz for the grade)" \
	  eco-pins-top   "the top's metal-only pin ECO on its final database, into $(BUILD)/ithaca_fpa_eco1" \
	  signoff        "layout of every grade, the sign-off of every level and the project checks" \
	  checks         "the project's own checks: scan, reset, Vt, relays, skew, flat timing, floorplan and notch (GRADE=1125mhz for the grade)" \
	  handoff        "hand-off views of both levels into $(BUILD)/handoff (GRADE=1125mhz: handoff_1125mhz), their read-back checks, and those on damaged views" \
	  handoff-check  "read-back checks of the hand-off views" \
	  handoff-check-damaged "the read-back checks on damaged copies of views, each of which must fail" \
	  ci             "the CI sequence" \
	  timing-classes "failing endpoints of a final layout by path class at a grade's period" \
	  help           "this list"
