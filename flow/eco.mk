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
# level, on the base's final database
define eco_stage
$$($(1)_DIR)/5_eco.stamp: $$(BASE_DIR)/checked $(3) $$$$($(1)_INPUTS) FORCE
	$$(call stamp,$$@,$$(BASE_BUILD)/$$($(1)_DESIGN)/6_final.odb $(2) $(3) $$(FLOW_COMMON) $$($(1)_SDC) $$(patsubst $$(CURDIR)/%,%,$$(wildcard $$(PNR_HOOKS)/*.tcl)) $$($(1)_INPUTS),$$($(1)_STAMPED_ENV) $(4))
$$($(1)_DIR)/5_eco.odb: $$($(1)_DIR)/5_eco.stamp
	$$(call run_logged,$$($(1)_DIR)/logs/5_eco.log,\
	  env $$($(1)_ENV) $(4) INPUT=$$(BASE_BUILD)/$$($(1)_DESIGN)/6_final.odb STAGE=5_eco $$(PNR_RUN) $(2))
	@grep -h "^eco:\|^spares:" $$($(1)_DIR)/logs/5_eco.log
endef

# The [frozen] settings of sign-off for both levels, from the base's final
# layouts and the ECO's: commit the two files after an ECO that changes them.
.PHONY: frozen-configs
frozen-configs: $(tile_DIR)/6_final.odb $(top_DIR)/6_final.odb
	python3 flow/eco/frozen_except.py tile $(BASE_BUILD)/fp_tile/6_final.def $(tile_DIR)/6_final.def \
	  signoff/fp_tile.release.toml --start-path build/base-$(BASE_RELEASE)/build/fp_tile/6_final.def \
	  --files synth=build/fp_tile/1_synth.v def=build/fp_tile/6_final.def gds=build/fp_tile/6_final.gds
	python3 flow/eco/frozen_except.py top $(BASE_BUILD)/fp_top/6_final.def $(top_DIR)/6_final.def \
	  signoff/fp_top.release.toml --start-path build/base-$(BASE_RELEASE)/build/fp_top/6_final.def \
	  --design designs/fp_top.json \
	  --files synth=build/fp_top/1_synth.v def=build/fp_top/6_final.def gds=build/fp_top/6_final.gds
