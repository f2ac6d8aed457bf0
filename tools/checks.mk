# ============================================================================
# checks.mk   The project's own checks of netlists and layouts
# ============================================================================

CHECK_CPUS    ?= 12-14
CHECK_THREADS ?= 3
CHECK_PIN     := taskset -c $(CHECK_CPUS)
CHECK_LAYOUT  := /usr/local/bin/laypnr
CHECK_SIM     := poppy sim

# The layouts that the checks read are those of the grade in GRADE. The
# top is the level after the pin stage by default, the record-tag ECO's
# level with ECO2=1, or release 1.0's with CHECK_TOP=ithaca_fpa. Every top
# folder holds the module ithaca_fpa.
CHECK_TILE    := $(or $(TILE_LEVEL),fpa_tile)
CHECK_TOP     ?= $(if $(ECO2),$(ECO2_LEVEL),$(or $(ECO_LEVEL),ithaca_fpa_eco1))

# An ECO level is checked in a folder of its own, and its reset benches
# run in the patched copy, whose RTL, benches and vectors they read by
# relative names
CHECK_ECO2    := $(filter %_eco2,$(CHECK_TOP))
CHECK_DIR     := $(BUILD)/checks$(GRADE_SUFFIX)$(if $(CHECK_ECO2),_eco2)
CHECK_LOGS    := $(abspath $(CHECK_DIR))
CHECK_BENCH   := $(if $(CHECK_ECO2),$(ECO2_SRC),.)

ifneq ($(CHECK_ECO2),)
ifneq ($(CHECK_TOP),$(ECO2_LEVEL))
$(error CHECK_TOP=$(CHECK_TOP) is not the ECO level of GRADE=$(GRADE), $(ECO2_LEVEL))
endif
endif

# The module in a layout folder, whatever its grade or stage
check_design   = $(if $(filter fpa_tile%,$(1)),fpa_tile,ithaca_fpa)

# The routed database where there is one, else the last stage that exists
check_odb      = $(firstword $(wildcard $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/4_cts.odb) $(BUILD)/$(1)/3_place.odb)
check_def      = $(firstword $(wildcard $(BUILD)/$(1)/final.def $(BUILD)/$(1)/4_cts.def) $(BUILD)/$(1)/3_place.def)
check_spef     = $(firstword $(wildcard $(BUILD)/$(1)/final.spef \
                   $(BUILD)/$(1)/orfs/results/asap7/$(call check_design,$(1))/base/6_final.spef))

.PHONY: checks check-scan check-scan-tile check-scan-top check-reset-x check-reset-random check-ring-values \
        check-vt check-relays check-skew check-flat-timing check-netlists

checks: check-scan check-reset-x check-reset-random check-ring-values check-ring-formal check-vt check-relays \
        check-skew check-flat-timing check-floorplan check-floorplan-damaged

# ----------------------------------------------------------------------------
# Libraries and cell models
# ----------------------------------------------------------------------------

CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs     = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_*VT_$(1)_nldm_*.lib.gz)) \
                 $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_*VT_$(1)_nldm_220123.lib) \
                 $(CHECK_LIB_DIR)/fakeram7_256x256.lib $(CHECK_LIB_DIR)/fakeram_256x64.lib
CHECK_SLOW_LIBS := $(call check_libs,SS)
CHECK_FAST_LIBS := $(call check_libs,FF)

# Run-time copies of the kit's cell models under each Vt's names. Only the
# RVT names ship, and the primitives are kept in one copy.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(addprefix $(CHECK_DIR)/cells/asap7_,R.v L.v SL.v)

$(CHECK_DIR)/cells/asap7_R.v:
	mkdir -p $(@D)
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v > $@

$(CHECK_DIR)/cells/asap7_%.v: $(CHECK_DIR)/cells/asap7_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# ----------------------------------------------------------------------------
# Netlists and estimated parasitics from the databases
# ----------------------------------------------------------------------------

# $(call write_netlist,LEVEL): netlist of the level's latest database, and
# placement estimates of its parasitics where it has no extraction yet
write_netlist = mkdir -p $(CHECK_DIR)/$(1) && \
  cd $(CHECK_DIR)/$(1) && \
  LAYOUT_ODB=$(abspath $(call check_odb,$(1))) LAYOUT_NETLIST=$(abspath $(CHECK_DIR))/$(1)/netlist.v \
  $(if $(call check_spef,$(1)),,LAYOUT_SPEF=$(abspath $(CHECK_DIR))/$(1)/estimate.spef \
    LAYOUT_LIBS="$(CHECK_SLOW_LIBS) $(if $(filter ithaca_fpa%,$(1)),$(abspath $(BUILD))/$(CHECK_TILE)/fpa_tile_slow.lib)" \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7) \
  $(CHECK_PIN) $(CHECK_LAYOUT) -threads 1 -exit $(CURDIR)/flow/write_netlist.tcl > netlist.log 2>&1 || \
  { tail -20 netlist.log; exit 1; }; \
  echo "$(1): netlist of $(call check_odb,$(1))"

check-netlists:
	$(call write_netlist,$(CHECK_TILE))
	$(call write_netlist,$(CHECK_TOP))

check_parasitics = $(or $(call check_spef,$(1)),$(CHECK_DIR)/$(1)/estimate.spef)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The tile's chains pass through the tiles' ports at the top, where the
# tiles are empty shells, so they are judged at tile level only.
# $(call scan_shift,LEVEL,MODELS), where LEVEL is a layout folder
scan_shift = python3 tests/check_scan_shift.py prepare $(CHECK_DIR)/$(1)/netlist.v --level $(call check_design,$(1)) \
    --tile-netlist $(CHECK_DIR)/$(CHECK_TILE)/netlist.v --out $(CHECK_DIR)/$(1)/scan > $(CHECK_DIR)/$(1)/scan.log && \
  cat $(CHECK_DIR)/$(1)/scan.log && \
  eval $$(tail -1 $(CHECK_DIR)/$(1)/scan.log) && \
  { $(CHECK_PIN) $(CHECK_SIM) --top scan_shift_tb -nospecify --threads $(CHECK_THREADS) \
      -G CHAINS=$$CHAINS -G CYCLES=$$CYCLES $(CELL_MODELS) $(2) \
      $$(ls $(CHECK_DIR)/$(1)/scan/fpa_tile_shell.v 2>/dev/null) $(CHECK_DIR)/$(1)/netlist.v \
      $(CHECK_DIR)/$(1)/scan/scan_target.sv tb/scan_shift_tb.sv > $(CHECK_DIR)/$(1)/scan/sim.log 2>&1 || true; } && \
  python3 tests/check_scan_shift.py judge $(CHECK_DIR)/$(1)/scan/expected.json $(CHECK_DIR)/$(1)/scan/sim.log

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CELL_MODELS)
	$(call write_netlist,$(CHECK_TILE))
	$(call scan_shift,$(CHECK_TILE),)

check-scan-top: $(CELL_MODELS)
	$(call write_netlist,$(CHECK_TILE))
	$(call write_netlist,$(CHECK_TOP))
	$(call scan_shift,$(CHECK_TOP),tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

RESET_X_TESTS := idle write pass

check-reset-x: $(if $(CHECK_ECO2),eco-source)
	@mkdir -p $(CHECK_DIR)/reset_x
	@status=0; for test in $(RESET_X_TESTS); do \
	  ( cd $(CHECK_BENCH) && $(CHECK_PIN) $(CHECK_SIM) --top reset_x_tb --seed $(SIM_SEED) --threads $(CHECK_THREADS) +test=$$test \
	    $(TOP_RTL) $(wildcard tb/models/*.sv) tb/reset_x_tb.sv ) > $(CHECK_LOGS)/reset_x/$$test.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "RESET X PASS" $(CHECK_DIR)/reset_x/$$test.log; then \
	    echo "reset_x $$test: PASS"; \
	  else \
	    grep -h "FAULT\|RESET X" $(CHECK_DIR)/reset_x/$$test.log | head -5; echo "reset_x $$test: FAIL"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Resets from a random start state
# ----------------------------------------------------------------------------

# Every flop and memory word of the block starts from a value drawn from the
# seed. Each case runs the first pass of the short case after its reset. The
# block's own assertions are dropped, because a drawn state can break their
# invariants before the reset acts, and without end where rst_n is not used.
RESET_RANDOM_CASES := both clk ring
RESET_RANDOM_SEEDS := 1 2

check-reset-random: $(if $(CHECK_ECO2),eco-source)
	@mkdir -p $(CHECK_DIR)/reset_random
	@status=0; for reset in $(RESET_RANDOM_CASES); do for seed in $(RESET_RANDOM_SEEDS); do \
	  log=$(CHECK_LOGS)/reset_random/$$reset-$$seed.log; \
	  ( cd $(CHECK_BENCH) && $(CHECK_PIN) $(CHECK_SIM) --top reset_x_tb --seed $$seed --threads $(CHECK_THREADS) \
	    --two-state=random:$$seed --two-state-module ithaca_fpa --two-state-no-assert +test=pass +reset=$$reset +random_start \
	    $(TOP_RTL) $(wildcard tb/models/*.sv) tb/reset_x_tb.sv ) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "RESET X PASS pass reset=$$reset" $$log; then \
	    echo "reset_random $$reset seed $$seed: PASS"; \
	  else \
	    grep -h "FAULT\|RESET X\|ERROR" $$log | head -5; echo "reset_random $$reset seed $$seed: FAIL"; status=1; \
	  fi; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "RESET RANDOM PASS"; else echo "RESET RANDOM FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Ring values of waiting start commands and of updates during rst_n
# ----------------------------------------------------------------------------

RING_VALUES_CASES := queued_start reset_updates reset_spacing

# Case sync_order, synchronizers that resolve apart: RESET-LATE[-D[-drawn]].
# Each reset with no clk-side synchronizer late, the request's late and the
# pointer's late; and the first crossing after power-up at each start
# offset D with either one late, from the four-state start and, with the
# pointer's late, from a drawn start state.
RING_SYNC_RUNS := $(foreach reset,alone both,$(foreach late,none request latest,$(reset)-$(late))) \
                  $(foreach late,request latest,$(foreach d,1 2 3 4 5 6 7 8,power-$(late)-$(d))) \
                  $(foreach d,1 2 3 4 5 6 7 8,power-latest-$(d)-drawn)

# Case reset_window, an update across the end of the handshake after rst_n:
# LATE-HALF. No synchronizer late, each of the four late (the clk side's
# request and latest, the ring side's acknowledges of shadows a and b) and
# all four late, with clk at 941 ps and at the interface's bound of 3.9 ns
# (HALF is the clk half period in ns).
RING_WINDOW_RUNS := $(foreach half,0.4705 1.95,$(foreach late,none request latest acknowledge_a acknowledge_b all,$(late)-$(half)))

check-ring-values: $(if $(CHECK_ECO2),eco-source)
	@mkdir -p $(CHECK_DIR)/ring_values
	@status=0; for test in $(RING_VALUES_CASES); do \
	  log=$(CHECK_LOGS)/ring_values/$$test.log; \
	  ( cd $(CHECK_BENCH) && $(CHECK_PIN) $(CHECK_SIM) --top ring_values_tb --seed $(SIM_SEED) --threads $(CHECK_THREADS) \
	    +test=$$test $(TOP_RTL) $(wildcard tb/models/*.sv) $(CURDIR)/tests/bench/ring_values_tb.sv ) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "RING VALUES PASS $$test" $$log; then \
	    echo "ring_values $$test: PASS"; \
	  else \
	    grep -h "FAULT\|RING VALUES\|ERROR" $$log | head -5; echo "ring_values $$test: FAIL"; status=1; \
	  fi; \
	done; \
	for run in $(RING_SYNC_RUNS); do \
	  set -- $$(echo $$run | tr '-' ' '); \
	  args="+reset=$$1 +late=$$2"; \
	  if [ -n "$$3" ]; then args="$$args +offset=$$3"; fi; \
	  if [ "$$4" = drawn ]; then args="--two-state=random:$(SIM_SEED) --two-state-module ithaca_fpa --two-state-no-assert $$args"; fi; \
	  log=$(CHECK_LOGS)/ring_values/sync_order-$$run.log; \
	  ( cd $(CHECK_BENCH) && $(CHECK_PIN) $(CHECK_SIM) --top ring_values_tb --seed $(SIM_SEED) --threads $(CHECK_THREADS) \
	    +test=sync_order $$args $(TOP_RTL) $(wildcard tb/models/*.sv) $(CURDIR)/tests/bench/ring_values_tb.sv ) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "RING VALUES PASS sync_order" $$log; then \
	    echo "ring_values sync_order $$run: PASS"; \
	  else \
	    grep -h "FAULT\|RING VALUES\|ERROR" $$log | head -5; echo "ring_values sync_order $$run: FAIL"; status=1; \
	  fi; \
	done; \
	for run in $(RING_WINDOW_RUNS); do \
	  set -- $$(echo $$run | tr '-' ' '); \
	  log=$(CHECK_LOGS)/ring_values/reset_window-$$run.log; \
	  ( cd $(CHECK_BENCH) && $(CHECK_PIN) $(CHECK_SIM) --top ring_values_tb --seed $(SIM_SEED) --threads $(CHECK_THREADS) \
	    +test=reset_window +late=$$1 +clk_half=$$2 $(TOP_RTL) $(wildcard tb/models/*.sv) \
	    $(CURDIR)/tests/bench/ring_values_tb.sv ) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "RING VALUES PASS reset_window" $$log; then \
	    echo "ring_values reset_window $$run: PASS"; \
	  else \
	    grep -h "FAULT\|RING VALUES\|ERROR" $$log | head -5; echo "ring_values reset_window $$run: FAIL"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# SLVT share and relay hops
# ----------------------------------------------------------------------------

check-vt:
	python3 tests/check_vt.py $(call check_def,$(CHECK_TILE))
	python3 tests/check_vt.py $(call check_def,$(CHECK_TOP))

check-relays:
	python3 tests/check_relays.py $(call check_def,$(CHECK_TOP)) --tile-lef $(BUILD)/$(CHECK_TILE)/fpa_tile.lef

# ----------------------------------------------------------------------------
# Skew and flat timing through the hierarchy
# ----------------------------------------------------------------------------

# $(call flat_run,SCRIPT,CORNER,LIBS,LOG)
flat_run = FLAT_CORNER=$(2) FLAT_LIBS="$(3)" \
  FLAT_TILE_NETLIST=$(CHECK_DIR)/$(CHECK_TILE)/netlist.v FLAT_TOP_NETLIST=$(CHECK_DIR)/$(CHECK_TOP)/netlist.v \
  FLAT_TILE_SPEF=$(call check_parasitics,$(CHECK_TILE)) FLAT_TOP_SPEF=$(call check_parasitics,$(CHECK_TOP)) \
  FLAT_SDC=$(or $(FLAT_SDC),$(CURDIR)/flow/ithaca_fpa.sdc) \
  $(CHECK_PIN) $(CHECK_LAYOUT) -threads $(CHECK_THREADS) -exit $(CURDIR)/flow/$(1) > $(4) 2>&1

# $(call flat_period,PREFIX,LOG) fails unless the run timed clk at the
# grade's period, which the SDC takes from the environment
flat_period = grep -q "^$(1) $$corner  *clk period $(CLK_PERIOD_PS)\.0 ps" $(2) || \
  { echo "$(1) FAIL: the $$corner run did not time clk at $(CLK_PERIOD_PS) ps"; false; }

check-skew: check-netlists
	@status=0; for corner in slow fast; do \
	  libs="$(CHECK_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(CHECK_FAST_LIBS)"; \
	  $(call flat_run,check_skew.tcl,$$corner,$$libs,$(CHECK_DIR)/skew_$$corner.log); \
	  grep -h "^SKEW" $(CHECK_DIR)/skew_$$corner.log || tail -5 $(CHECK_DIR)/skew_$$corner.log; \
	  grep -q "^SKEW PASS" $(CHECK_DIR)/skew_$$corner.log || status=1; \
	  $(call flat_period,SKEW,$(CHECK_DIR)/skew_$$corner.log) || status=1; \
	done; exit $$status

check-flat-timing: check-netlists
	@status=0; for corner in slow fast; do \
	  libs="$(CHECK_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(CHECK_FAST_LIBS)"; \
	  $(call flat_run,flat_timing.tcl,$$corner,$$libs,$(CHECK_DIR)/flat_$$corner.log); \
	  grep -h "^HOP\|^FLAT" $(CHECK_DIR)/flat_$$corner.log || tail -5 $(CHECK_DIR)/flat_$$corner.log; \
	  grep -q "^FLAT TIMING PASS" $(CHECK_DIR)/flat_$$corner.log || status=1; \
	  $(call flat_period,FLAT,$(CHECK_DIR)/flat_$$corner.log) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Floorplan and notch
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-damaged

check-floorplan:
	python3 tests/check_floorplan.py $(BUILD)/$(CHECK_TILE)/final.def --stage final
	python3 tests/check_floorplan.py $(BUILD)/$(CHECK_TOP)/final.def --stage final --lef $(BUILD)/$(CHECK_TILE)/fpa_tile.lef

# Each copy moves one object one grid step across the notch's edge. The
# check must pass the source and fail each copy with exactly its one fault.
check-floorplan-damaged:
	python3 tests/damage_notch.py $(BUILD)/$(CHECK_TOP)/final.def $(CHECK_DIR)/damaged
	@status=0; dir=$(CHECK_DIR)/damaged; \
	python3 tests/check_floorplan.py $(BUILD)/$(CHECK_TOP)/final.def --stage final \
	  --lef $(BUILD)/$(CHECK_TILE)/fpa_tile.lef > $$dir/undamaged.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "undamaged: $$(tail -1 $$dir/undamaged.log)"; \
	else tail -5 $$dir/undamaged.log; echo "undamaged: FAIL, so the damaged copies prove nothing"; status=1; fi; \
	for case in "res_pin:pin res_data[0] has a shape on M7 in the notch" \
	            "wr_pin:pin wr_data[0] has a shape on M6 in the notch" \
	            "res_wire:net res_data[0] has a wire on M7 in the notch"; do \
	  copy=$${case%%:*}; fault="FAIL $${case#*:}"; \
	  python3 tests/check_floorplan.py $$dir/$$copy.def --stage final \
	    --lef $(BUILD)/$(CHECK_TILE)/fpa_tile.lef > $$dir/$$copy.log 2>&1; result=$$?; \
	  if [ $$result -eq 1 ] && [ $$(grep -c '^FAIL' $$dir/$$copy.log) -eq 1 ] && grep -qF "$$fault" $$dir/$$copy.log; then \
	    echo "$$copy: caught, $$(grep -F "$$fault" $$dir/$$copy.log)"; \
	  else \
	    grep '^FAIL' $$dir/$$copy.log | head -5; echo "$$copy: NOT caught as expected (exit $$result)"; status=1; \
	  fi; \
	done; exit $$status
