# ============================================================================
# ci.mk   Continuous-integration sequence
# ============================================================================

CI_DIR          := $(BUILD)/ci-record
CI_SIGNOFF      := $(BUILD)/signoff-ci
CI_LAYOUT_BUILD := $(abspath $(BUILD))
CI_TILE_ODB     := $(TILE_DIR)/3_place.odb
CI_TILE_DEF     := $(TILE_DIR)/3_place.def
CI_TILE_SDC     := flow/fpa_tile.sdc
CI_TILE_CONFIG  ?= signoff/fpa_tile.toml
CI_TOP_CONFIG   ?= signoff/ithaca_fpa.toml
CI_ECO_CONFIG   ?= signoff/ithaca_fpa_eco1.toml

CI_GRADE             := 1125mhz
CI_GRADE_TILE_CONFIG ?= signoff/fpa_tile_$(CI_GRADE).toml
CI_GRADE_TOP_CONFIG  ?= signoff/ithaca_fpa_$(CI_GRADE).toml

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

# The top's function run is the longest step, so it runs, followed by the
# directed ring-value bench, beside a stream of all the other steps, one
# after another.
CI_STEPS := ci-function-top ci-ring-values ci-function-tile ci-layout ci-placed ci-equivalence ci-early \
            ci-floorplan

# The top's mutant check waits on a chain of runs and proofs, so it gains
# little from more threads (1,119 s at 7, 1,051 s at 11). The tile's
# stream takes the other 4 of the machine's 15 cores.
CI_THREADS_TOP  ?= 11
CI_THREADS_TILE ?= 4

CI_PASS = BUILD=$(BUILD) LAYOUT_BUILD=$(CI_LAYOUT_BUILD) \
          THREADS=$(CI_THREADS_TILE) LAYOUT_THREADS=$(CI_THREADS_TILE) \
          CI_TILE_CONFIG=$(CI_TILE_CONFIG) CI_TOP_CONFIG=$(CI_TOP_CONFIG) CI_ECO_CONFIG=$(CI_ECO_CONFIG) \
          CI_GRADE_TILE_CONFIG=$(CI_GRADE_TILE_CONFIG) CI_GRADE_TOP_CONFIG=$(CI_GRADE_TOP_CONFIG)

.PHONY: ci $(CI_STEPS)

# Both streams end in one make, so a failed step starts nothing more and
# the step running in the other stream is waited for and recorded.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.time $(CI_DIR)/*.failed
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j2 $(CI_DIR)/ci-ring-values.time $(CI_DIR)/ci-floorplan.time || status=1; \
	for step in $(CI_STEPS); do cat $(CI_DIR)/$$step.time 2>/dev/null; done > $(CI_DIR)/times.txt; \
	printf '%-16s %6d s\n' total $$(( $$(date +%s) - start )) >> $(CI_DIR)/times.txt; \
	cat $(CI_DIR)/times.txt; \
	passed=$$(ls $(CI_DIR) | grep -c '\.time$$'); \
	failed=$$(ls $(CI_DIR) | grep -c '\.failed$$'); \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status

# Each step is a make of its own, which sees this build folder and the
# stream's threads. A step's record is made only when it passes. The step
# runs with -j1, outside the streams' job slots, because ci-layout's
# prerequisites and the flow's own makes rely on a serial make.
$(CI_DIR)/%.time: FORCE
	@begin=$$(date +%s); \
	echo "==== $*"; \
	$(MAKE) --no-print-directory -j1 $* $(CI_PASS) || \
	  { echo "$* failed after $$(( $$(date +%s) - begin )) s"; touch $(CI_DIR)/$*.failed; exit 1; }; \
	printf '%-16s %6d s\n' $* $$(( $$(date +%s) - begin )) > $@

# Order of the top's stream
$(CI_DIR)/ci-ring-values.time: $(CI_DIR)/ci-function-top.time

# Order of the tile's stream
$(CI_DIR)/ci-layout.time:      $(CI_DIR)/ci-function-tile.time
$(CI_DIR)/ci-placed.time:      $(CI_DIR)/ci-layout.time
$(CI_DIR)/ci-equivalence.time: $(CI_DIR)/ci-placed.time
$(CI_DIR)/ci-early.time:       $(CI_DIR)/ci-equivalence.time
$(CI_DIR)/ci-floorplan.time:   $(CI_DIR)/ci-early.time

# ----------------------------------------------------------------------------
# Sign-off verdicts
# ----------------------------------------------------------------------------

# $(call ci_signoff,CONFIG,OUT,OPTIONS,THREADS) passes only on a last
# line of SIGNOFF PARTIAL, the best verdict of a partial run.
ci_signoff = mkdir -p $(CI_SIGNOFF); \
  signoff run $(1) $(3) -j $(4) --out $(2) > $(2).log 2>&1; status=$$?; \
  tail -25 $(2).log; \
  verdict=$$(tail -1 $(2).log); \
  case "$$status $$verdict" in \
    "0 SIGNOFF PARTIAL "*) ;; \
    *) echo "$(1): exit $$status, verdict not SIGNOFF PARTIAL"; exit 1 ;; \
  esac

CI_FUNCTION = lock,design,bench,coverage,mutants

ci-function-tile:
	@$(call ci_signoff,$(CI_TILE_CONFIG),$(CI_SIGNOFF)/fpa_tile,--only $(CI_FUNCTION),$(CI_THREADS_TILE))

ci-function-top:
	@$(call ci_signoff,$(CI_TOP_CONFIG),$(CI_SIGNOFF)/ithaca_fpa,--only $(CI_FUNCTION),$(CI_THREADS_TOP))

# The directed ring-value bench on the RTL
ci-ring-values:
	@$(MAKE) --no-print-directory check-ring-values CHECK_DIR=$(BUILD)/checks-ci

# ----------------------------------------------------------------------------
# Early runs
# ----------------------------------------------------------------------------

# The pin ECO's level has the top's netlist and constraints, and its own
# configuration, so it gets an early run of its own. The speed grade's
# levels are synthesized at its period into this build folder, and are
# judged on their netlists, since CI places only the release's tile.
CI_GRADE_TILE_NETLIST := $(BUILD)/fpa_tile_$(CI_GRADE)/synth.v
CI_GRADE_TOP_NETLIST  := $(BUILD)/ithaca_fpa_$(CI_GRADE)/synth.v

# The five runs go side by side at one thread each on the stream's four
# threads, since each run is idle for part of its time.
CI_EARLY_RUNS    := ci-early-tile ci-early-top ci-early-eco ci-early-grade-tile ci-early-grade-top
CI_EARLY_JOBS    ?= 5
CI_THREADS_EARLY ?= 1

.PHONY: $(CI_EARLY_RUNS)

ci-early: synth-top
	@$(MAKE) --no-print-directory synth-tile synth-top GRADE=$(CI_GRADE)
	@$(MAKE) --no-print-directory -j$(CI_EARLY_JOBS) $(CI_EARLY_RUNS)

ci-early-tile:
	@$(call ci_signoff,$(CI_TILE_CONFIG),$(CI_SIGNOFF)/fpa_tile.early,--early $(CI_TILE_DEF),$(CI_THREADS_EARLY))

ci-early-top:
	@$(call ci_signoff,$(CI_TOP_CONFIG),$(CI_SIGNOFF)/ithaca_fpa.early,--early $(TOP_DIR)/synth.v,$(CI_THREADS_EARLY))

ci-early-eco:
	@$(call ci_signoff,$(CI_ECO_CONFIG),$(CI_SIGNOFF)/ithaca_fpa_eco1.early,--early $(TOP_DIR)/synth.v,$(CI_THREADS_EARLY))

ci-early-grade-tile:
	@$(call ci_signoff,$(CI_GRADE_TILE_CONFIG),$(CI_SIGNOFF)/fpa_tile_$(CI_GRADE).early,--early $(CI_GRADE_TILE_NETLIST),$(CI_THREADS_EARLY))

ci-early-grade-top:
	@$(call ci_signoff,$(CI_GRADE_TOP_CONFIG),$(CI_SIGNOFF)/ithaca_fpa_$(CI_GRADE).early,--early $(CI_GRADE_TOP_NETLIST),$(CI_THREADS_EARLY))

# ----------------------------------------------------------------------------
# Tile through global placement
# ----------------------------------------------------------------------------

ci-layout: synth-tile floorplan-tile place-tile

# The slow views of every threshold voltage that the layout may use
CI_CELL_LIBS := $(foreach flavour,LVT RVT SLVT, \
                  asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
                  asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib \
                  asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib \
                  asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib \
                  asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib)
CI_LIB_COPIES := $(addprefix $(BUILD)/lib/,$(CI_CELL_LIBS) $(MACRO_LIBS))

# Constraints, placement, macros and supplies, in both modes
ci-placed: $(CI_LIB_COPIES)
	@for mode in func shift; do \
	  LAYOUT_LIBS="$(CI_LIB_COPIES)" LAYOUT_ODB=$(CI_TILE_ODB) LAYOUT_SDC=$(CI_TILE_SDC) SIGNOFF_MODE=$$mode \
	    $(LAYOUT_TOOL) -exit flow/check_placed.tcl > $(TILE_DIR)/check_placed.$$mode.log 2>&1 || \
	    { grep -v '^read ' $(TILE_DIR)/check_placed.$$mode.log | tail -40; exit 1; }; \
	  tail -1 $(TILE_DIR)/check_placed.$$mode.log; \
	done

ci-floorplan:
	python3 tests/check_floorplan.py $(CI_TILE_DEF)

# ----------------------------------------------------------------------------
# Equivalence of the placed tile
# ----------------------------------------------------------------------------

# The netlist comes from the placed database, after the scan swap and the
# stitching. Scan outputs come off both sides and scan_en is held low, so
# the scan flops compare as the plain registers of the RTL.
CI_EQ_DIR := $(TILE_DIR)/eq-placed

ci-equivalence: $(CI_LIB_COPIES)
	@set -e; \
	eq=$$(realpath -m $(CI_EQ_DIR)); rm -rf $$eq; mkdir -p $$eq/in/lib; \
	cp $(CI_LIB_COPIES) $$eq/in/lib/; \
	cp -r $(TILE_DIR)/stages $$eq/in/stages; \
	LAYOUT_ODB=$(CI_TILE_ODB) LAYOUT_NETLIST=$$eq/placed.v \
	  $(LAYOUT_TOOL) -exit flow/write_netlist.tcl > $$eq/write_netlist.log 2>&1 || { cat $$eq/write_netlist.log; exit 1; }; \
	python3 tools/strip_ports.py $$eq/placed.v fpa_tile $$eq/in/net.v scan_out; \
	gatesyn ref --top fpa_tile --lib "$(CI_LIB_COPIES)" --remove-port scan_out \
	  --findings $$eq/in/ref.findings -o $$eq/in/ref.v $(TILE_RTL) > $$eq/ref.log 2>&1 || { cat $$eq/ref.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fpa_tile'"; \
	  echo "verilog_design2_top: 'fpa_tile'"; \
	  echo "liberty_files: [$(subst $(SPACE),$(COMMA)$(SPACE),$(foreach lib,$(notdir $(CI_LIB_COPIES)),'in/lib/$(lib)'))]"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$eq/job.yaml; \
	cd $$eq; status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	exit $$status
