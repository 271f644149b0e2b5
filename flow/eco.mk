# Release 1.3 is an ECO on release 1.2's routed layouts (specification,
# Engineering changes). Release 1.2 is rebuilt from its own commit in the
# build folder, and checked against its hand-off manifest, before any ECO
# stage reads it.

BASE_RELEASE = 1.2
BASE_COMMIT = 53eb01435b98ffc143cf32864f2ec6984854614c
BASE_DIR = $(BUILD)/base-$(BASE_RELEASE)
BASE_SRC = $(BASE_DIR)/src
BASE_BUILD = $(BASE_DIR)/build
# checksums of the files of 1.2's hand-off manifest that the base must equal
BASE_SUMS = runs/release-$(BASE_RELEASE).sha256
# the ID that release 1.3's RTL gives (interface, Registers)
ECO_ID = 0x46500130

$(BASE_SRC)/Makefile:
	@rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) $(BASE_BUILD)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	ln -sfn "$$(realpath $(BASE_BUILD))" $(BASE_SRC)/build

# The base's own make decides what is current, from its own stamps.
$(BASE_DIR)/built: $(BASE_SRC)/Makefile
	@echo "base: release $(BASE_RELEASE) at $(BASE_COMMIT)"
	$(MAKE) -C $(BASE_SRC) tile-finish tile-views top-finish top-views > $(BASE_DIR)/make.log 2>&1 \
	  || { tail -30 $(BASE_DIR)/make.log; echo "base: the build of release $(BASE_RELEASE) failed, see $(BASE_DIR)/make.log"; exit 1; }
	@touch $@

$(BASE_DIR)/checked: $(BASE_DIR)/built $(BASE_SUMS)
	@cd $(BASE_BUILD) && sha256sum --strict -c $(CURDIR)/$(BASE_SUMS) > $(CURDIR)/$(BASE_DIR)/check.log 2>&1 \
	  || { cat $(CURDIR)/$(BASE_DIR)/check.log; echo "base: not release $(BASE_RELEASE)"; exit 1; }
	@cat $(BASE_DIR)/check.log
	@echo "base: every file equals release $(BASE_RELEASE)'s hand-off manifest" | tee -a $(BASE_DIR)/check.log
	@touch $@

.PHONY: base
base: $(BASE_DIR)/checked

# The base check must fail on a file that differs: a copy of the sums with
# one changed digit.
.PHONY: base-bad
base-bad: $(BASE_DIR)/built
	@mkdir -p $(BASE_DIR)/bad
	@sed '1s/^./0/;1s/^0\(.\)/f\1/' $(BASE_SUMS) > $(BASE_DIR)/bad/sums
	@if cmp -s $(BASE_SUMS) $(BASE_DIR)/bad/sums; then echo "base-bad: the bad sums equal the good ones"; exit 1; fi
	@if (cd $(BASE_BUILD) && sha256sum --strict -c $(CURDIR)/$(BASE_DIR)/bad/sums) > $(BASE_DIR)/bad/check.log 2>&1; then \
	  cat $(BASE_DIR)/bad/check.log; echo "base-bad: the check passed a wrong sum"; exit 1; fi
	@grep FAILED $(BASE_DIR)/bad/check.log; echo "base-bad: the check failed, as it must"

# $(call eco_stage,LEVEL,SCRIPT,MORE_INPUTS,MORE_ENV): the stage 5_eco of a
# level, on the base's final database. The top's bump points come from the
# base's floorplan, which the ECO keeps.
define eco_stage
$$($(1)_DIR)/5_eco.stamp: $$(BASE_DIR)/checked $(3) $$$$($(1)_INPUTS) FORCE
	$$(call stamp,$$@,$$(BASE_BUILD)/$$($(1)_DESIGN)/6_final.odb $(2) $(3) $$(FLOW_COMMON) $$($(1)_SDC) $$(patsubst $$(CURDIR)/%,%,$$(wildcard $$(PNR_HOOKS)/*.tcl)) $$($(1)_INPUTS),$$($(1)_STAMPED_ENV) $(4))
$$($(1)_DIR)/5_eco.odb: $$($(1)_DIR)/5_eco.stamp
	@for file in $$(wildcard $$(BASE_BUILD)/$$($(1)_DESIGN)/power_sources*); do cp $$$$file $$($(1)_DIR)/; done
	$$(call run_logged,$$($(1)_DIR)/logs/5_eco.log,\
	  env $$($(1)_ENV) $(4) INPUT=$$(BASE_BUILD)/$$($(1)_DESIGN)/6_final.odb STAGE=5_eco $$(PNR_RUN) $(2))
	@grep -h "^eco:\|^spares:" $$($(1)_DIR)/logs/5_eco.log
endef

# Metal-only trials on release 1.3, which the release does not take: the top
# with its metal revision set to 1 through the ID's tie cells, and the tile
# with a spare buffer on a net of its worst path (specification, Spare cells).
TRIAL_DIR = $(BUILD)/trial
TRIAL_BIT = 0
TRIAL_DEFINES = FP_METAL_REVISION=1

# $(call trial_level,LEVEL,SCRIPT,MORE_ENV)
define trial_level
$(1)_TRIAL_DIR = $$(TRIAL_DIR)/$$($(1)_DESIGN)
$$($(1)_TRIAL_DIR)/5_trial.odb: $$($(1)_DIR)/6_final.odb $(2) flow/eco/record.tcl flow/common/spares.tcl
	@mkdir -p $$($(1)_TRIAL_DIR)
	@for file in $$(wildcard $$($(1)_DIR)/power_sources*); do cp $$$$file $$($(1)_TRIAL_DIR)/; done
	$$(call run_logged,$$($(1)_TRIAL_DIR)/logs/5_trial.log,\
	  env $$($(1)_ENV) LEVEL_DIR=$$($(1)_TRIAL_DIR) $(3) INPUT=$$($(1)_DIR)/6_final.odb \
	  SPEF=$$($(1)_DIR)/6_final.spef STAGE=5_trial $$(PNR_RUN) $(2))
	@grep -h "^trial:" $$($(1)_TRIAL_DIR)/logs/5_trial.log
$$($(1)_TRIAL_DIR)/6_final.odb: $$($(1)_TRIAL_DIR)/5_trial.odb flow/$(1)/finish.tcl
	$$(call run_logged,$$($(1)_TRIAL_DIR)/logs/6_final.log,\
	  env $$($(1)_ENV) LEVEL_DIR=$$($(1)_TRIAL_DIR) INPUT=$$($(1)_TRIAL_DIR)/5_trial.odb STAGE=6_final \
	  $$(PNR_RUN) flow/$(1)/finish.tcl)
$$($(1)_TRIAL_DIR)/6_final.gds: $$($(1)_TRIAL_DIR)/6_final.odb flow/common/merge_gds.py $$$$($(1)_GDS)
	$$(call run_logged,$$($(1)_TRIAL_DIR)/logs/6_gds.log,\
	  $$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd design=$$($(1)_DESIGN) \
	  -rd def_file=$$(abspath $$($(1)_TRIAL_DIR)/6_final.def) -rd out=$$(abspath $$@) \
	  -rd lefs='$$(abspath $$($(1)_LEFS))' -rd gds='$$(call cell_gds,$$($(1)_VTS)) $$(abspath $$($(1)_GDS))' \
	  -rd empty='$$($(1)_EMPTY_CELLS)' -rd layers=$$(PLATFORM_DIR)/KLayout/asap7.lyt)
	@grep "^gds:" $$($(1)_TRIAL_DIR)/logs/6_gds.log
.PHONY: $(1)-trial
$(1)-trial: $$($(1)_TRIAL_DIR)/6_final.gds
endef


# Rules that read both levels' settings, made once top.mk has set them
define eco_rules
# The [frozen] settings of sign-off for both levels, from the base's final
# layouts and the ECO's: commit the two files after an ECO that changes them.
.PHONY: frozen-configs
frozen-configs: $$(tile_DIR)/6_final.odb $$(top_DIR)/6_final.odb
	python3 flow/eco/frozen_except.py tile $$(BASE_BUILD)/fp_tile/6_final.def $$(tile_DIR)/6_final.def \
	  signoff/fp_tile.release.toml --start-path build/base-$$(BASE_RELEASE)/build/fp_tile/6_final.def \
	  --files synth=build/fp_tile/1_synth.v def=build/fp_tile/6_final.def gds=build/fp_tile/6_final.gds
	python3 flow/eco/frozen_except.py top $$(BASE_BUILD)/fp_top/6_final.def $$(top_DIR)/6_final.def \
	  signoff/fp_top.release.toml --start-path build/base-$$(BASE_RELEASE)/build/fp_top/6_final.def \
	  --design designs/fp_top.json \
	  --files synth=build/fp_top/1_synth.v def=build/fp_top/6_final.def gds=build/fp_top/6_final.gds

# The top's functional patch: the new synthesis flattened with the names of
# its layout, then the registers whose next state changed, against the
# base's final netlist, with the cones of any but the read-data and response
# flops copied. Those are left to the stage, which joins the ID's terms to
# their 1.2 next state (flow/eco/patch.tcl): copied, the read data's cones
# took 822 cells, whose routing overflowed the spine, and the response
# flops' 16 cells left setup at +8 ps (run record of release 1.3).
ECO_SKIP = 'u_ahb_slave/(ahb_hrdata|ready|ahb_hresp)'
$$(top_DIR)/eco/new.v: $$(top_DIR)/1_synth.v flow/eco/flat_netlist.tcl
	@mkdir -p $$(dir $$@)
	$$(call run_logged,$$(top_DIR)/logs/5_eco_flat.log,\
	  env $$(top_ENV) INPUT=$$< OUTPUT=$$@ $$(PNR_RUN) flow/eco/flat_netlist.tcl)
$$(top_DIR)/eco/patch.tcl: $$(top_DIR)/eco/new.v $$(BASE_DIR)/checked flow/eco/cone_patch.py
	$$(call run_logged,$$(top_DIR)/logs/5_eco_patch.log,\
	  python3 flow/eco/cone_patch.py --db $$(BASE_BUILD)/fp_top/6_final.v --new $$< \
	  --lib $$(top_LIBS_SS) --skip $$(ECO_SKIP) --out $$@ --report $$(top_DIR)/eco/patch.rpt)
	@grep -h "^cone_patch:" $$(top_DIR)/logs/5_eco_patch.log

# the top's RTL at the trial's metal revision, synthesized alone
$$(TRIAL_DIR)/fp_top/1_synth.v: $$(top_RTL) $$(top_SDC) tools/synth.tcl $$(top_INPUTS)
	@rm -rf $$(TRIAL_DIR)/fp_top/synth && mkdir -p $$(TRIAL_DIR)/fp_top/synth
	$$(call run_logged,$$(TRIAL_DIR)/fp_top/logs/1_synth.log,\
	  env DESIGN=fp_top SYNTH_DIR=$$(TRIAL_DIR)/fp_top/synth THREADS=$$(THREADS) \
	  PLATFORM_DIR=$$(PLATFORM_DIR) RTL_FILES='$$(top_RTL)' RTL_DEFINES='$$(TRIAL_DEFINES)' SDC_FILE=$$(top_SDC) \
	  FP_SDC_PURPOSE=flow LIB_FILES='$$(top_LIBS_SS)' LEF_FILES='$$(top_LEFS)' \
	  DONT_USE='$$(DONT_USE)' KEEP_MODULES='$$(top_KEEP_MODULES)' KEEP_PORT_MODULES='$$(top_KEEP_PORT_MODULES)' \
	  SYNTH_EFFORT=$$(top_SYNTH_EFFORT) CLOCK_GATE_BITS=$$(top_CLOCK_GATE_BITS) $$(SYNTH_RUN))
	@cp $$(TRIAL_DIR)/fp_top/synth/synth.v $$@

# the design description of the trial's metal revision: the top's, with the
# define and the ID case of that revision (committed; made by this rule)
designs/fp_top.rev1.json: designs/fp_top.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["defines"] = {"FP_METAL_REVISION": "1"}; \
	  d["bench"]["plusargs"] = [a.replace("+case=id_register", "+case=id_register_rev1") for a in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2); open(sys.argv[2], "a").write("\n")' $$< $$@

# the trials' sign-off variants: the trial's layout against release 1.3's
.PHONY: trial-configs
trial-configs: designs/fp_top.rev1.json $$(TRIAL_DIR)/fp_tile/6_final.gds $$(TRIAL_DIR)/fp_top/6_final.gds $$(TRIAL_DIR)/fp_top/1_synth.v
	python3 flow/eco/frozen_except.py tile $$(tile_DIR)/6_final.def $$(TRIAL_DIR)/fp_tile/6_final.def \
	  signoff/fp_tile.trial.toml --metal-only --what "the metal-only trial on release 1.3" \
	  --start-path build/fp_tile/6_final.def --keep base_layers pins pin_order outline ports logic \
	  --files synth=build/fp_tile/1_synth.v def=build/trial/fp_tile/6_final.def gds=build/trial/fp_tile/6_final.gds
	python3 flow/eco/frozen_except.py top $$(top_DIR)/6_final.def $$(TRIAL_DIR)/fp_top/6_final.def \
	  signoff/fp_top.trial.toml --metal-only --what "the metal-only trial on release 1.3" \
	  --start-path build/fp_top/6_final.def --keep base_layers pins pin_order outline ports \
	  --design designs/fp_top.rev1.json \
	  --files synth=build/trial/fp_top/1_synth.v def=build/trial/fp_top/6_final.def gds=build/trial/fp_top/6_final.gds

# the trials judged by sign-off, each in its own folder
TRIAL_CHECKS_tile = frozen,routing,lvs,drc,equiv,rtl,slack
TRIAL_CHECKS_top = frozen,routing,lvs,drc,equiv,rtl,slack,bench
.PHONY: trial-signoff
trial-signoff:
	$$(SIGNOFF) run signoff/fp_tile.toml -D variant=trial --only $$(TRIAL_CHECKS_tile) --out $$(TRIAL_DIR)/signoff/fp_tile
	$$(SIGNOFF) run signoff/fp_top.toml -D variant=trial --only $$(TRIAL_CHECKS_top) --out $$(TRIAL_DIR)/signoff/fp_top
endef
