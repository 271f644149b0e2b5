# Continuous integration and the whole sign-off, for both levels

SIGNOFF = signoff
CI_DIR = $(BUILD)/ci
CI_JOBS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early signoff signoff-tile signoff-top

ci: ci-function tile-ci ci-early test-id test-id-bad test-status test-status-bad grade-designs-check equiv-drain top-diff

ci-function:
	$(SIGNOFF) run signoff/fp_top.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/fp_top.function
	$(SIGNOFF) run signoff/fp_tile.toml --only lock,design --out $(CI_DIR)/fp_tile.function
	$(SIGNOFF) run signoff/fp_top_g1250.toml --only lock,design --out $(CI_DIR)/fp_top_g1250.function
	$(SIGNOFF) run signoff/fp_tile_g1250.toml --only lock,design --out $(CI_DIR)/fp_tile_g1250.function

# CI builds no tile views, so its synthesis of the top keeps the tile as a
# black box with the RTL's ports.
CI_TOP_DIR = $(CI_DIR)/fp_top
$(CI_TOP_DIR)/1_synth.v: $(top_RTL) rtl/tile/fp_tile.sv $(top_SDC) tools/synth.tcl
	@rm -rf $(CI_TOP_DIR)/synth && mkdir -p $(CI_TOP_DIR)/synth
	$(call run_logged,$(CI_TOP_DIR)/1_synth.log,\
	  env DESIGN=fp_top SYNTH_DIR=$(CI_TOP_DIR)/synth THREADS=$(THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES='$(top_RTL) rtl/tile/fp_tile.sv' BLACKBOXES=fp_tile \
	  SDC_FILE=$(top_SDC) FP_SDC_PURPOSE=flow \
	  LIB_FILES='$(call corner_libs,$(VTS),SS) $(TOP_SRAM_LIBS)' \
	  LEF_FILES='$(TECH_LEF) $(call cell_lefs,$(VTS)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef' \
	  DONT_USE='$(DONT_USE)' KEEP_MODULES='' KEEP_PORT_MODULES='$(top_KEEP_PORT_MODULES)' SYNTH_EFFORT=medium CLOCK_GATE_BITS=$(top_CLOCK_GATE_BITS) $(SYNTH_RUN))
	@cp $(CI_TOP_DIR)/synth/synth.v $@

# The tile is judged on its placed layout, the top on its synthesized netlist.
ci-early: tile-ci-place $(CI_TOP_DIR)/1_synth.v
	$(foreach name,fp_tile_g1250 fp_tile,\
	  $(SIGNOFF) run signoff/$(name).toml --early $(BUILD)/fp_tile/3_place.def --out $(CI_DIR)/$(name).early &&) true
	$(foreach name,fp_top_g1250 fp_top,\
	  $(SIGNOFF) run signoff/$(name).toml --early $(CI_TOP_DIR)/1_synth.v -D tile_views=$(CI_DIR)/no-views --out $(CI_DIR)/$(name).early &&) true

# Every level from the sources to GDS, the sign-off runs one at a time (each
# level's two speed grades on the same layout, 1.25 GHz first, the tile's
# ahead of the top's, whose levels check reads them), then the project's own
# checks, which read the runs' netlists and parasitics and so start only
# after the runs, also under make -j. SIGNOFF_ARGS passes options to every
# whole run, such as --record after a change that moves a recorded figure.
SIGNOFF_ARGS ?=

signoff: signoff-tile signoff-top
	$(MAKE) checks

signoff-tile: tile-finish tile-views tile-synth
	$(SIGNOFF) run signoff/fp_tile_g1250.toml $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/fp_tile.toml $(SIGNOFF_ARGS)

# The top's own abstract and timing models are not read by its sign-off, but
# chip integration takes them (make handoff), so the build makes them too.
signoff-top: signoff-tile top-finish top-views top-synth
	$(SIGNOFF) run signoff/fp_top_g1250.toml $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/fp_top.toml $(SIGNOFF_ARGS)
