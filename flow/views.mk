# Hand-off views of both levels, from the final databases, with a manifest.
# make handoff; nothing here is committed.

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LEVELS = tile top
HANDOFF_MODES = func shift

# $(call handoff_files,DESIGN): the files handed off for one level
handoff_files = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1)_ss.lib $(1)/$(1)_tt.lib $(1)/$(1)_ff.lib \
  $(1)/$(1).v $(1)/$(1)_physical.v $(1)/$(1)_ss.spef $(1)/$(1)_ff.spef \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc)

define handoff_level
$(HANDOFF_DIR)/$$($(1)_DESIGN)/copied: $$($(1)_DIR)/6_final.gds \
    $$(addprefix $$($(1)_DIR)/views/$$($(1)_DESIGN),.lef _ss.lib _tt.lib _ff.lib)
	@mkdir -p $$(dir $$@)
	cp $$($(1)_DIR)/6_final.gds $$(dir $$@)$$($(1)_DESIGN).gds
	cp $$(addprefix $$($(1)_DIR)/views/$$($(1)_DESIGN),.lef _ss.lib _tt.lib _ff.lib) $$(dir $$@)
	@touch $$@

$(HANDOFF_DIR)/$$($(1)_DESIGN)/%.written: $$($(1)_DIR)/6_final.odb flow/common/handoff.tcl \
    flow/constraints/$$($(1)_DESIGN).%.sdc
	$$(call run_logged,$$($(1)_DIR)/logs/9_handoff_$$*.log,\
	  env $$($(1)_ENV) STAGE=9_handoff_$$* MODE=$$* MODE_SDC=flow/constraints/$$($(1)_DESIGN).$$*.sdc \
	  INPUT=$$($(1)_DIR)/6_final.odb OUTPUT_DIR=$(HANDOFF_DIR)/$$($(1)_DESIGN) $$(PNR_RUN) flow/common/handoff.tcl)
	@touch $$@

handoff-$(1): $(HANDOFF_DIR)/$$($(1)_DESIGN)/copied \
  $$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$$($(1)_DESIGN)/$$(mode).written)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	python3 flow/common/manifest.py $(HANDOFF_DIR) \
	  --expect $(call handoff_files,fp_tile) $(call handoff_files,fp_top) \
	  $(foreach run,$(wildcard $(BUILD)/signoff/*/report.json $(BUILD)/release/*/report.json),\
	    --run $(notdir $(patsubst %/,%,$(dir $(run))))$(if $(findstring /release/,$(run)),-release)=$(run)) \
	  --tile-read-by $(BUILD)/signoff/fp_top/report.json \
	  --tile-views $(foreach view,.lef _ss.lib _tt.lib _ff.lib,fp_tile/fp_tile$(view)=$(TOP_TILE_VIEWS)/fp_tile$(view))
