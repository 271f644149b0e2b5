# Top level: fp_top, with the eight tiles and ten SRAMs as macros

top_DESIGN = fp_top
top_THREADS = 4
top_RTL = rtl/fp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
top_SDC = flow/constraints/fp_top.func.sdc
# each ID bit a tie cell of its own (specification, Identification)
top_KEEP_PORT_MODULES = fp_id_tie
# each column's drain join stays beside its tiles (specification, Floorplan)
top_KEEP_MODULES = fp_drain_join

# threshold voltages: synthesis maps to LVT and RVT, layout's repair may
# also take SLVT, on the cones that need it (specification, Speed grades)
top_VTS = LVT RVT SLVT
top_SYNTH_DONT_USE = *_ASAP7_75t_SL

# hardened tile and kit SRAMs
TOP_TILE_VIEWS ?= $(BUILD)/fp_tile/views
TOP_MACRO_LEFS = $(TOP_TILE_VIEWS)/fp_tile.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
TOP_SRAM_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
top_INPUTS = $(TOP_MACRO_LEFS) $(TOP_TILE_VIEWS)/fp_tile_ss.lib $(TOP_TILE_VIEWS)/fp_tile_ff.lib $(TOP_SRAM_LIBS)

# The kit has no layout for its SRAMs; the tile's comes from its own flow.
top_GDS = $(BUILD)/fp_tile/6_final.gds
top_EMPTY_CELLS = fakeram*

top_SETTINGS = TILE_CHANNEL SPINE_HEIGHT SRAM_CHANNEL ROOT_WIDTH INGRESS_WIDTH MACRO_HALO \
  EAST_UNITS PLACE_DENSITY CTS_BUFFERS CTS_ROOT HOLD_MARGIN SETUP_MARGIN \
  ROUTING_ADJUSTMENT MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER SPARE_CLUSTERS SPARE_SEEDS SPARE_DOUBLE \
  CTS_TRUNK_STAGES CTS_TRUNK_BUFFER INGRESS_FLOPS WINDOW_FLOPS WINDOW_SETUP WINDOW_HOLD WINDOW_HOLD_REMOVE

# floorplan
top_TILE_CHANNEL = 12
top_SPINE_HEIGHT = 58
top_SRAM_CHANNEL = 17
top_ROOT_WIDTH = 17
# The ingress zone at the west end holds the voxel input and the slab
# writer; the rest of the spine's length goes to the egress zone at the east
# end, where the view table sits (specification, Floorplan).
top_INGRESS_WIDTH = 28
top_MACRO_HALO = 1

# placement
top_PLACE_DENSITY = 0.55
# units held east of the result SRAMs for global placement
top_EAST_UNITS = u_config_registers/* u_config_distributor/* u_config_bridge/* u_ahb_slave/* \
  u_sum_egress/* u_result_buffers/*

# spare cells (specification, Spare cells): 16 clusters of 11 in the spine,
# one cell of each kind, the first at the units that a fix is most likely to
# touch; 10 clusters of 15 left flops 50 um from the nearest (review E-R7)
top_SPARE_CLUSTERS = 16
top_SPARE_DOUBLE =
top_SPARE_SEEDS = u_ahb_slave/* u_config_registers/* u_sequencer/* u_config_bridge/* \
  u_voxel_ingress/* u_sum_egress/* u_broadcast/*

# clock tree
top_CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
top_CTS_ROOT = BUFx12_ASAP7_75t_R
# A trunk of one buffer ahead of the top's registers (CTS_TRUNK_STAGES = 1)
# took 0.21 mW off the tree but left setup at +1.2 ps and hold at 9.3 ps
# after routing, against +7.6 and 12.7 ps without it (run power-1.6-toptree),
# so the registers hang on the tree builder's own tree.
top_CTS_TRUNK_STAGES = 0
top_CTS_TRUNK_BUFFER = BUFx4_ASAP7_75t_R
# the voxel input's pin flops, clocked one level nearer the root
top_INGRESS_FLOPS = u_voxel_ingress/pin_*
top_HOLD_MARGIN = 10
top_SETUP_MARGIN = 15

# The voxel input's pin flops on the routed layout: a hold buffer out where
# setup is short and hold stays positive, then each path balanced by the
# threshold voltage of its hold buffers towards these floors (ps, the flow's)
top_WINDOW_FLOPS = u_voxel_ingress/pin_*
top_WINDOW_SETUP = 12
top_WINDOW_HOLD = 12
top_WINDOW_HOLD_REMOVE = 0
top_FINAL_FROM = 5_1_window.odb

# routing: signals on M2 to M7, power above
top_ROUTING_ADJUSTMENT = 0.1
top_MIN_LAYER = M2
top_MIN_CLOCK_LAYER = M4
top_MAX_LAYER = M7

# pictures: the units in colour
top_IMAGE_PIXELS = 800
top_IMAGE_GROUPS = u_voxel_ingress/* u_slab_writer/* u_slab_buffers/* u_broadcast/* \
  u_result_collector/* u_result_buffers/* u_sum_egress/* u_ahb_slave/* u_config_registers/* \
  u_config_distributor/*

# floorplan and scan check, and its self-test: each bad copy must fail its own item
top_CHECK_SCRIPT = flow/top/check.tcl
top_MUTATE_SCRIPT = flow/top/mutate.tcl
top_CHECK_FAULTS = pin_side::pins chain_break::scan under_tile::keep-outs far_ingress::ingress \
  none:MAX_LAYER=M8:settings none:POWER_CONFIG=tests/cases/checks/fp_top_sources_1_4.toml:power

$(eval $(call level_flow,top))
$(eval $(call pnr_stage,top,5_1_window,5_route.odb,flow/top/window.tcl))

top_LEFS += $(TOP_MACRO_LEFS)
top_LIBS_SS += $(TOP_TILE_VIEWS)/fp_tile_ss.lib $(TOP_SRAM_LIBS)
top_LIBS_FF += $(TOP_TILE_VIEWS)/fp_tile_ff.lib $(TOP_SRAM_LIBS)

# bump points of the floorplan into the sign-off configuration
.PHONY: top-power-sources
top-power-sources: $(BUILD)/fp_top/2_floorplan.odb
	python3 flow/top/power_sources.py $(BUILD)/fp_top/power_sources.txt signoff/fp_top.layout.toml


# the spine of a routed top, for a run record: make top-spine-image RUN=name
# draws the routed DEF of the level's folder into runs/top-spine-RUN.png
.PHONY: top-spine-image
top-spine-image:
	@test -n "$(RUN)" || { echo "give RUN=name"; exit 1; }
	env $(top_ENV) QT_QPA_PLATFORM=offscreen INPUT=$(top_DIR)/6_final.def OUTPUT=runs/top-spine-$(RUN).png \
	  IMAGE_GROUPS='$(top_IMAGE_GROUPS)' IMAGE_AREA=spine IMAGE_PIXELS=900 $(OPENROAD_RUN) flow/common/image.tcl > $(top_DIR)/logs/spine_image.log 2>&1
