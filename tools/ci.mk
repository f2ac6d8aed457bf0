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

CI_STEPS := ci-function ci-layout ci-placed ci-equivalence ci-early ci-floorplan

.PHONY: ci $(CI_STEPS)

# Each step is a make of its own, so that the layout rules see this build
# folder, and CI stops at the first step that fails.
ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	@start=$$(date +%s); passed=0; \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step BUILD=$(BUILD) LAYOUT_BUILD=$(CI_LAYOUT_BUILD) \
	    CI_TILE_CONFIG=$(CI_TILE_CONFIG) CI_TOP_CONFIG=$(CI_TOP_CONFIG) CI_ECO_CONFIG=$(CI_ECO_CONFIG) || \
	    { echo "$$step failed after $$(( $$(date +%s) - begin )) s"; echo "ci: $$passed passed, 1 failed"; exit 1; }; \
	  printf '%-16s %6d s\n' $$step $$(( $$(date +%s) - begin )) >> $(CI_DIR)/times.txt; \
	  passed=$$((passed + 1)); \
	done; \
	printf '%-16s %6d s\n' total $$(( $$(date +%s) - start )) >> $(CI_DIR)/times.txt; \
	cat $(CI_DIR)/times.txt; \
	echo "ci: $$passed passed, 0 failed"

# ----------------------------------------------------------------------------
# Sign-off verdicts
# ----------------------------------------------------------------------------

# $(call ci_signoff,CONFIG,OUT,OPTIONS[,THREADS]) passes only on a last
# line of SIGNOFF PARTIAL, the best verdict of a partial run.
ci_signoff = mkdir -p $(CI_SIGNOFF); \
  signoff run $(1) $(3) -j $(or $(4),$(CI_THREADS)) --out $(2) > $(2).log 2>&1; status=$$?; \
  tail -25 $(2).log; \
  verdict=$$(tail -1 $(2).log); \
  case "$$status $$verdict" in \
    "0 SIGNOFF PARTIAL "*) ;; \
    *) echo "$(1): exit $$status, verdict not SIGNOFF PARTIAL"; exit 1 ;; \
  esac

CI_FUNCTION = lock,design,bench,coverage,mutants

# The two levels' mutant runs take most of the CI time, so they run side
# by side. The top's takes about five times the tile's at equal threads,
# so it gets most of the machine.
CI_THREADS      ?= 7
CI_THREADS_TILE ?= 4
CI_THREADS_TOP  ?= 11

.PHONY: ci-function-tile ci-function-top

ci-function:
	@$(MAKE) --no-print-directory -j2 ci-function-tile ci-function-top

ci-function-tile:
	@$(call ci_signoff,$(CI_TILE_CONFIG),$(CI_SIGNOFF)/fpa_tile,--only $(CI_FUNCTION),$(CI_THREADS_TILE))

ci-function-top:
	@$(call ci_signoff,$(CI_TOP_CONFIG),$(CI_SIGNOFF)/ithaca_fpa,--only $(CI_FUNCTION),$(CI_THREADS_TOP))

# The pin ECO's level has the top's netlist and constraints, and its own
# configuration, so it gets an early run of its own. The three run side by
# side, five threads each.
CI_THREADS_EARLY ?= 5

.PHONY: ci-early-tile ci-early-top ci-early-eco

ci-early: synth-top
	@$(MAKE) --no-print-directory -j3 ci-early-tile ci-early-top ci-early-eco

ci-early-tile:
	@$(call ci_signoff,$(CI_TILE_CONFIG),$(CI_SIGNOFF)/fpa_tile.early,--early $(CI_TILE_DEF),$(CI_THREADS_EARLY))

ci-early-top:
	@$(call ci_signoff,$(CI_TOP_CONFIG),$(CI_SIGNOFF)/ithaca_fpa.early,--early $(TOP_DIR)/synth.v,$(CI_THREADS_EARLY))

ci-early-eco:
	@$(call ci_signoff,$(CI_ECO_CONFIG),$(CI_SIGNOFF)/ithaca_fpa_eco1.early,--early $(TOP_DIR)/synth.v,$(CI_THREADS_EARLY))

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
