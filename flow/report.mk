# Reports on sign-off runs and layouts: the tile's cells by slack, the power
# by kind of cell at either level, and pictures of the clock trees

# Standard cells of a tile sign-off run by their worst setup slack at SS
# and hold slack at FF, one corner a session, at the core period of the
# run's grade (800 ps for fp_tile_g1250), with the thresholds in ps.
SLACK_RUN ?= $(SIGNOFF_OUT)/fp_tile_g1250
SLACK_PERIOD ?= 800
SLACK_SETUP_PS ?= 10 20 30
SLACK_HOLD_PS ?= 10
SLACK_DIR = $(CHECKS_DIR)/slack-cells/$(notdir $(SLACK_RUN))
SLACK_SECTIONS = 'Port paths by threshold voltage' 'Port paths by drive size' \
  'Register to register only by threshold voltage' 'Register to register only by drive size' \
  'Clock network by threshold voltage' 'Clock network by drive size' 'All cells by threshold voltage'

# $(call slack_cells,RUN,DIR): both sessions, the table, and its sections
define slack_cells
mkdir -p $(2); rm -f $(2)/SS.tsv $(2)/FF.tsv $(2)/slack_cells.txt; \
for corner in SS FF; do \
  env STEP=$$corner RUN_DIR=$(1) OUT_DIR=$(2) FP_CORE_PERIOD=$(SLACK_PERIOD) SDC_FILE=flow/constraints/fp_tile.func.sdc \
    LIB_FILES="$$([ $$corner = SS ] && echo '$(call corner_libs,$(CHECKS_VTS),SS)' || echo '$(call corner_libs,$(CHECKS_VTS),FF)')" \
    $(CHECKS_TIMEOUT) $(CHECKS_PNR_RUN) flow/report/slack_cells.tcl > $(2)/$$corner.log 2>&1 \
    || { grep -h '^slack_cells:' $(2)/$$corner.log || tail -3 $(2)/$$corner.log; echo "slack-cells: the $$corner session failed, see $(2)/$$corner.log"; exit 1; }; \
  grep -h "^$$corner: " $(2)/$$corner.log || { echo "slack-cells: no result in $(2)/$$corner.log"; exit 1; }; \
done; \
env STEP=table RUN_DIR=$(1) OUT_DIR=$(2) SETUP_THRESHOLDS='$(SLACK_SETUP_PS)' HOLD_THRESHOLD=$(SLACK_HOLD_PS) \
  $(CHECKS_PNR_RUN) flow/report/slack_cells.tcl > $(2)/table.log 2>&1 \
  || { grep -h '^slack_cells:' $(2)/table.log || tail -3 $(2)/table.log; echo "slack-cells: the table failed, see $(2)/table.log"; exit 1; }; \
$(call slack_sections,$(2)/slack_cells.txt)
endef

# $(call slack_sections,TABLE)
define slack_sections
for section in $(SLACK_SECTIONS); do \
  grep -qx "$$section" $(1) || { echo "slack-cells: no section '$$section' in $(1)"; exit 1; }; \
done
endef

.PHONY: tile-slack-cells tile-slack-cells-bad
tile-slack-cells tile-slack-cells-bad: CHECKS_THREADS = 4

tile-slack-cells:
	@$(call slack_cells,$(SLACK_RUN),$(SLACK_DIR))
	@cat $(SLACK_DIR)/slack_cells.txt

# $(call slack_bad,CASE,MESSAGE)
define slack_bad
if ( $(call slack_cells,$(SLACK_BAD)/$(1),$(SLACK_BAD)/$(1)/out) ) > $(SLACK_BAD)/$(1).log 2>&1; then \
  echo "tile-slack-cells-bad: $(1) passed"; exit 1; \
elif grep -q '$(2)' $(SLACK_BAD)/$(1).log; then \
  echo "tile-slack-cells-bad: $(1) failed, as it must: $$(grep -m 1 '$(2)' $(SLACK_BAD)/$(1).log)"; \
else tail -3 $(SLACK_BAD)/$(1).log; echo "tile-slack-cells-bad: $(1) failed on something else than '$(2)'"; exit 1; fi
endef

# Bad inputs: the SS parasitics cut in the middle of a line and after a
# whole net, the run without its netlist, the run without its FF
# parasitics, and the good table without its drive size section of the
# port paths.
SLACK_BAD = $(SLACK_DIR)/bad
tile-slack-cells-bad:
	@rm -rf $(SLACK_BAD)
	@for case in cut cut_net no_netlist no_ff; do \
	  mkdir -p $(SLACK_BAD)/$$case/layout $(SLACK_BAD)/$$case/parasitics; \
	  ln -s $(abspath $(SLACK_RUN))/layout/final.v $(SLACK_BAD)/$$case/layout/final.v; \
	  for corner in SS FF; do ln -s $(abspath $(SLACK_RUN))/parasitics/$$corner.spef $(SLACK_BAD)/$$case/parasitics/$$corner.spef; done; \
	done
	@rm $(SLACK_BAD)/cut/parasitics/SS.spef $(SLACK_BAD)/cut_net/parasitics/SS.spef $(SLACK_BAD)/no_netlist/layout/final.v \
	  $(SLACK_BAD)/no_ff/parasitics/FF.spef
	@head -c $$(( $$(stat -c %s $(SLACK_RUN)/parasitics/SS.spef) / 2 )) $(SLACK_RUN)/parasitics/SS.spef > $(SLACK_BAD)/cut/parasitics/SS.spef
	@tac $(SLACK_BAD)/cut/parasitics/SS.spef | sed -n '/^\*END$$/,$$p' | tac > $(SLACK_BAD)/cut_net/parasitics/SS.spef
	@$(call slack_bad,cut,SS: read_spef)
	@$(call slack_bad,cut_net,loaded drivers without parasitics)
	@$(call slack_bad,no_netlist,SS: missing .*final.v)
	@$(call slack_bad,no_ff,FF: missing .*FF.spef)
	@grep -vx 'Port paths by drive size' $(SLACK_DIR)/slack_cells.txt > $(SLACK_BAD)/no_section.txt
	@if ( $(call slack_sections,$(SLACK_BAD)/no_section.txt) ) > $(SLACK_BAD)/no_section.log 2>&1; then \
	  echo "tile-slack-cells-bad: no_section passed"; exit 1; \
	else echo "tile-slack-cells-bad: no_section failed, as it must: $$(cat $(SLACK_BAD)/no_section.log)"; fi

# Power of a sign-off run by kind of cell, and the flops clocked without new
# data, at either level: power-table's tables, with the flops' clock-pin
# power from power_clock.tcl at the top as well. The top's session loads the
# macros' Liberty that the run's power step read.
POWER_MACRO_LIBS = $(wildcard $(POWER_RUN)/power/macro*.lib)

.PHONY: power-table-kinds
power-table-kinds: THREADS = 4
power-table-kinds:
	@mkdir -p $(POWER_DIR)
	@env LIB_FILES='$(POWER_LIBS) $(POWER_MACRO_LIBS)' RUN_DIR=$(POWER_RUN) OUT_DIR=$(POWER_DIR) \
	  $(OPENROAD_RUN) flow/report/power_clock.tcl > $(POWER_DIR)/clock.log 2>&1 || { tail -3 $(POWER_DIR)/clock.log; exit 1; }
	@grep '^all pins\|^clock nets\|^pins held' $(POWER_DIR)/clock.log
	@$(POWER_TABLE) $(POWER_RUN) --liberty $(POWER_MACRO_LIBS) --clock-only $(POWER_DIR) --kinds \
	  $(if $(POWER_BASE),--base $(POWER_BASE) --labels $(POWER_LABELS)) | tee $(POWER_DIR)/tables.txt

# Pictures of each level's clock tree as built, from the level's routed DEF
# or CLOCK_IMAGE_INPUT: make tile-clock-image RUN=name writes
# runs/tile-clock-name.png, and top-clock-image runs/top-clock-name.png.
CLOCK_IMAGE_INPUT ?=
tile_CLOCK_IMAGE = IMAGE_PIXELS=600 MARKER_SIZE=6 LEGEND_SIZE=7
top_CLOCK_IMAGE = IMAGE_PIXELS=900 MARKER_SIZE=5 LEGEND_SIZE=8

# $(call clock_image,LEVEL)
define clock_image
test -n "$(RUN)" || { echo "give RUN=name"; exit 1; }; \
mkdir -p $($(1)_DIR)/logs; \
env QT_QPA_PLATFORM=offscreen LEF_FILES='$($(1)_LEFS)' INPUT=$(or $(CLOCK_IMAGE_INPUT),$($(1)_DIR)/6_final.def) \
  OUTPUT=runs/$(1)-clock-$(RUN).png $($(1)_CLOCK_IMAGE) $(OPENROAD_RUN) flow/report/clock_image.tcl \
  > $($(1)_DIR)/logs/clock_image.log 2>&1 || { grep '^clock_image:\|ERROR' $($(1)_DIR)/logs/clock_image.log || tail -3 $($(1)_DIR)/logs/clock_image.log; exit 1; }; \
grep '^clock nets' $($(1)_DIR)/logs/clock_image.log; \
ls -l runs/$(1)-clock-$(RUN).png
endef

.PHONY: tile-clock-image top-clock-image
tile-clock-image top-clock-image: THREADS = 4
tile-clock-image:
	@$(call clock_image,tile)
top-clock-image:
	@$(call clock_image,top)
