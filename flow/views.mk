# Hand-off views of both levels, from the final databases, with a manifest.
# make handoff, after make signoff; nothing here is committed. The layouts and
# views that sign-off judged are not prerequisites, so that handoff never
# builds them again (make would remake even an order-only prerequisite whose
# inputs are newer); the recipes copy or read them as they are and fail when
# one is missing, and the manifest holds each against the SHA-256 that the
# sign-off runs recorded for their inputs.

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LEVELS = tile top
# func is the 1.125 GHz grade's functional mode, as in release 1.3, and
# func_g1250 the 1.25 GHz grade's: the same constraints at each grade's period
HANDOFF_MODES = func func_g1250 shift
handoff_period = $(if $(filter func_g1250,$(1)),800,888)

# $(call handoff_files,DESIGN): the files handed off for one level
handoff_files = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1)_ss.lib $(1)/$(1)_tt.lib $(1)/$(1)_ff.lib \
  $(1)/$(1).v $(1)/$(1)_physical.v $(1)/$(1)_ss.spef $(1)/$(1)_ff.spef \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc)

define handoff_level
$(HANDOFF_DIR)/$$($(1)_DESIGN)/copied: FORCE
	@mkdir -p $$(dir $$@)
	cp $$($(1)_DIR)/6_final.gds $$(dir $$@)$$($(1)_DESIGN).gds
	cp $$(addprefix $$($(1)_DIR)/views/$$($(1)_DESIGN),.lef _ss.lib _tt.lib _ff.lib) $$(dir $$@)
	@touch $$@

$(HANDOFF_DIR)/$$($(1)_DESIGN)/%.written: flow/common/handoff.tcl FORCE \
    flow/constraints/$$($(1)_DESIGN).func.sdc flow/constraints/$$($(1)_DESIGN).shift.sdc
	@test -f $$($(1)_DIR)/6_final.odb || { echo "handoff: no $$($(1)_DIR)/6_final.odb, run make signoff first"; exit 1; }
	$$(call run_logged,$$($(1)_DIR)/logs/9_handoff_$$*.log,\
	  env $$($(1)_ENV) FP_CORE_PERIOD=$$(call handoff_period,$$*) STAGE=9_handoff_$$* MODE=$$* \
	  MODE_SDC=flow/constraints/$$($(1)_DESIGN).$$(firstword $$(subst _, ,$$*)).sdc \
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
	  $(foreach design,fp_tile fp_top,$(foreach run,$(design) $(design)_g1250,\
	    --same $(BUILD)/signoff/$(run)/report.json,$(design)/$(design).gds,build/$(design)/6_final.gds)) \
	  $(foreach run,fp_top fp_top_g1250,$(foreach view,.lef _ss.lib _tt.lib _ff.lib,\
	    --same $(BUILD)/signoff/$(run)/report.json,fp_tile/fp_tile$(view),$(TOP_TILE_VIEWS)/fp_tile$(view)))
