# Tile level: fp_tile, hardened once and placed eight times by the top

tile_DESIGN = fp_tile
tile_RTL = rtl/fp_pkg.sv rtl/lib/fp_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
tile_SDC = flow/constraints/fp_tile.func.sdc
tile_KEEP_MODULES = fp_accumulator_port

# threshold voltages: synthesis maps to LVT and RVT, layout's repair may
# also take SLVT, on the cones that need it (specification, Speed grades)
tile_VTS = LVT RVT SLVT
tile_SYNTH_DONT_USE = *_ASAP7_75t_SL

# Enables of four bits or more become clock gates (run record Tile power
# recovery (1.2)).
tile_CLOCK_GATE_BITS = 4

tile_SETTINGS = CORE_SITES CORE_ROWS CORE_MARGIN STRAP_PITCH PIN_LAYER PIN_GROUPS REGION_SLACK \
  FAR_HALF PADDED WIRE_ESTIMATES PLACE_DENSITY SCAN_AVOID_END \
  CTS_BUFFERS CTS_ROOT CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER CTS_GATES_AT_FLOPS HOLD_MARGIN SETUP_MARGIN RECOVER_MARGIN RECOVER_TREE_PASSES RECOVER_RESTORE_ROUNDS MIN_LAYER MAX_LAYER ACCUMULATOR \
  SPARE_CLUSTERS SPARE_SEEDS SPARE_DOUBLE

# floorplan
tile_CORE_SITES = 1332
tile_CORE_ROWS = 441
tile_CORE_MARGIN = 1.08
tile_STRAP_PITCH = 2.7 5.4
tile_PIN_LAYER = M5
tile_PIN_GROUPS = run_*:0.03:0.40 cfg_*:0.40:0.47 clk_core:0.49:0.51 rst_core_n+scan_*+stat_*:0.52:0.57 drain_*:0.58:0.97
tile_FAR_HALF = u_mapper* u_view*
tile_REGION_SLACK = 0.10
tile_PADDED = u_file*

# Wire estimates on the platform's values: with the extraction rules the
# tile's tree was estimated 12% short of extraction, and its setup slack
# after extraction fell from 21.6 to 3.9 ps (run infra-estimates).
tile_WIRE_ESTIMATES = platform

# placement
tile_PLACE_DENSITY = 0.62
tile_SCAN_AVOID_END = *first_stage*

# spare cells (specification, Spare cells): 21 clusters of 15, the first
# at the mapper's sequencing, the merges' handshakes and the file's write and
# drain control
tile_SPARE_CLUSTERS = 21
tile_SPARE_DOUBLE = flop nand nor inv
tile_SPARE_SEEDS = \
  u_mapper/valid*,u_mapper/held?_SDFF*,u_mapper/bank*,u_mapper/stage?_last*,u_mapper/stage?_bank*,u_mapper/stage2_miss* \
  u_axial/issue_valid*,u_axial/issued*,u_axial/u_queue/valid*,u_axial/list_count* \
  u_transaxial/*valid*,u_transaxial/*_last* \
  u_file/merge_valid*,u_file/merge_last*,u_file/saturated* \
  u_file/drain_*

# clock tree
tile_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
tile_CTS_ROOT = BUFx12_ASAP7_75t_L
tile_CTS_MAX_SKEW = 30
tile_CTS_MAX_SLEW = 50
tile_CTS_CLUSTER = 24 20
# Clock gates go to the median of their flops before the tree is built: the
# tree then gets nearer, better balanced sinks (19 fewer buffers, 0.13 mW
# less clock power after routing, run power-1.6-tree).
tile_CTS_GATES_AT_FLOPS = 1
# The scan path between two flops behind clock gates is the tile's shortest;
# at a margin of 10 ps sign-off read +9.0 ps on it, at 13 ps +10.7 ps.
tile_HOLD_MARGIN = 13
tile_SETUP_MARGIN = 5

# power recovery after the tree and after routing: setup slack above this
# margin (ps, at SS) goes back to slower threshold voltages, away from the port
# paths (specification, Power in release 1.6); smaller drives after the tree
# gained nothing (run power-1.6-t2), so the tree stage swaps Vt alone
tile_RECOVER_MARGIN = 15
tile_RECOVER_TREE_PASSES = vt
tile_RECOVER_RESTORE_ROUNDS = 5000
tile_ROUTE_FROM = 4_1_recover.odb
tile_FINAL_FROM = 5_1_recover.odb

# equivalence of the placed netlist with the RTL
tile_EQUIV_CLOCKS = clk_core
tile_EQUIV_RESET = rst_core_n: 0
tile_EQUIV_BUDGET = 600

# pictures, one colour for each unit
tile_IMAGE_GROUPS = u_mapper/* u_view/* u_queue/* g_lane* u_file/* u_axial/* u_transaxial/*
# The routed tile is dense, so its picture for the README is kept small.
tile_IMAGE_PIXELS = 400

# routing
tile_MIN_LAYER = M2
tile_MAX_LAYER = M6

# the unit whose ports' slack the finish reports
tile_ACCUMULATOR = u_file


$(eval $(call level_flow,tile))
$(eval $(call pnr_stage,tile,4_1_recover,4_cts.odb,flow/tile/recover.tcl))
$(eval $(call pnr_stage,tile,5_1_recover,5_route.odb,flow/tile/recover.tcl))

# The recovery stage must fail when it leaves a path under its floor: with
# no path given back, the routed stage's swaps leave setup under 15 ps.
.PHONY: tile-recover-bad
tile-recover-bad:
	@if $(MAKE) --no-print-directory tile-run SCRIPT=flow/tile/recover.tcl STAGE=5_route \
	    tile_RECOVER_RESTORE_ROUNDS=0 > $(tile_DIR)/logs/recover_bad.log 2>&1; then \
	  echo "tile-recover-bad: the stage passed with no path given back"; exit 1; \
	elif grep -q 'recover: max slack .* stays under its floor' $(tile_DIR)/logs/recover_bad.log; then \
	  grep -m 1 -o 'recover: max slack.*' $(tile_DIR)/logs/recover_bad.log; echo "tile-recover-bad: failed, as it must"; \
	else tail -3 $(tile_DIR)/logs/recover_bad.log; echo "tile-recover-bad: failed on something else"; exit 1; fi

# cells and cell area of the synthesized tile by unit, and of its three
# largest units by function (runs/tile-area.rst)
AREA_UNITS = fp_boundary_mapper fp_accumulator_file fp_axial_merge
.PHONY: area-table
area-table: $(tile_DIR)/1_synth.v
	python3 flow/report/area_table.py $< --top fp_tile --lef $(call cell_lefs,LVT RVT SLVT) \
	  $(addprefix --unit ,$(AREA_UNITS))
