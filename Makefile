# Fujieda-FP build flow. Stages, targets and variables are described in
# flow/README.rst; the tools' own command lines are in tools/tools.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE
FORCE:

BUILD ?= build
comma := ,

# The core clock's period in ps: the speed grade that the layouts are built
# for (specification, Speed grades). The constraints read it from the
# environment; sign-off's configurations give it to each mode.
export FP_CORE_PERIOD ?= 800
include tools/tools.mk
include tools/checks.mk
include tools/id_test.mk
include tools/status_test.mk

# open tools for pictures, checks and the GDS merge
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
KLAYOUT = klayout

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VTS ?= LVT RVT
vt_tag = $(patsubst %VT,%,$(1))
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
cell_gds = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
corner_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

# Cells kept out of synthesis and repair: the platform's congested small
# cells, scan flops (swapped in later), the flop without a scan twin, falling
# edge, set/reset flops and latches. Clock gates stay off SLVT: they switch
# every cycle, and on SLVT the tile's gates took 30% more power at 800 ps
# (run speed-1.4-t1), while their enables have slack.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*_ASAP7_75t_SL

# procedures that the layout stages source
FLOW_COMMON = flow/common/stage.tcl flow/common/pdn.tcl flow/common/clock_roots.tcl \
  flow/scan/swap.tcl flow/scan/stitch.tcl flow/common/spares.tcl

# $(call stamp,FILE,INPUTS,VALUES) rewrites FILE only when the content of the
# inputs or the values change, so that a stage reruns on content, not dates.
# Inputs are named relative to the checkout, so that another checkout of the
# same commit finds the stamps of a build folder current.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(subst ','\'',$(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# $(call run_logged,LOG,COMMAND)
define run_logged
	@mkdir -p $(dir $(1))
	@echo "run: $(notdir $(1))"
	@( $(2) ) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
endef

# $(call pnr_stage,LEVEL,STAGE,INPUT,SCRIPT): one place-and-route session
# that reads INPUT (a netlist or the previous stage's database) and writes
# STAGE.odb and STAGE.def. The level's outside inputs (LEVEL_INPUTS) are
# expanded a second time, so that a level can add to them after level_flow.
define pnr_stage
$$($(1)_DIR)/$(2).stamp: $$($(1)_DIR)/$(3) $$$$($(1)_INPUTS) FORCE
	$$(call stamp,$$@,$$($(1)_DIR)/$(3) $(4) $$(FLOW_COMMON) $$($(1)_SDC) $$(patsubst $$(CURDIR)/%,%,$$(wildcard $$(PNR_HOOKS)/*.tcl)) $$($(1)_INPUTS),$$($(1)_STAMPED_ENV))
$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	$$(call run_logged,$$($(1)_DIR)/logs/$(2).log,\
	  env $$($(1)_ENV) INPUT=$$($(1)_DIR)/$(3) STAGE=$(2) $$(PNR_RUN) $(4))
endef

# $(call level_flow,LEVEL) defines the stages and targets of one level from
# the variables LEVEL_DESIGN, LEVEL_RTL, LEVEL_SDC, LEVEL_SETTINGS and the
# settings themselves (LEVEL_NAME for each NAME listed).
define level_flow
$(1)_DIR = $$(BUILD)/$$($(1)_DESIGN)
$(1)_VTS ?= $$(VTS)
$(1)_KEEP_MODULES ?=
$(1)_KEEP_PORT_MODULES ?=
$(1)_SYNTH_EFFORT ?= medium
$(1)_CLOCK_GATE_BITS ?= 0
# cells that synthesis leaves to layout, such as a threshold voltage that only
# repair may use
$(1)_SYNTH_DONT_USE ?=
$(1)_LIBS_SS = $$(call corner_libs,$$($(1)_VTS),SS)
$(1)_LIBS_FF = $$(call corner_libs,$$($(1)_VTS),FF)
$(1)_LIBS_TT = $$(call corner_libs,$$($(1)_VTS),TT)
$(1)_LEFS = $$(TECH_LEF) $$(call cell_lefs,$$($(1)_VTS))
$(1)_GDS ?=
$(1)_EMPTY_CELLS ?=
$(1)_INPUTS ?=
$(1)_CHECK_SCRIPT ?= flow/check/check.tcl
$(1)_MUTATE_SCRIPT ?= flow/check/mutate.tcl
$(1)_THREADS ?= $(THREADS)
# the databases that routing and the finish stage take: the tree's and the
# routing's, or a level's own stage between them
$(1)_ROUTE_FROM ?= 4_cts.odb
$(1)_FINAL_FROM ?= 5_route.odb
$(1)_IMAGE_PIXELS ?= 800

# The stamps hold the settings but not the threads or the hooks' folder,
# whose files are hashed by content.
$(1)_STAMPED_ENV = DESIGN=$$($(1)_DESIGN) LEVEL=$(1) LEVEL_DIR=$$($(1)_DIR) \
  PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILE=$$($(1)_SDC) FP_SDC_PURPOSE=flow \
  LEF_FILES='$$($(1)_LEFS)' LIBS_SS='$$($(1)_LIBS_SS)' LIBS_FF='$$($(1)_LIBS_FF)' \
  DONT_USE='$$(DONT_USE)' FP_CORE_PERIOD=$$(FP_CORE_PERIOD) \
  $$(foreach v,$$($(1)_SETTINGS),$$(v)='$$($(1)_$$(v))')
$(1)_ENV = THREADS=$$(THREADS) PNR_HOOKS=$$(PNR_HOOKS) $$($(1)_STAMPED_ENV)

# Threads of the level's runs: its folder and its own targets. A level sets
# LEVEL_THREADS, or pins THREADS on its folder's pattern itself.
$$($(1)_DIR)/%: THREADS = $$($(1)_THREADS)
$(1)-ci-place $(1)-equiv $(1)-check $(1)-ci $(1)-ci-selftest $(1)-check-selftest $(1)-run: THREADS = $$($(1)_THREADS)

# synthesis
$$($(1)_DIR)/1_synth.stamp: $$$$($(1)_INPUTS) FORCE
	$$(call stamp,$$@,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$($(1)_INPUTS),$$($(1)_VTS) $$(DONT_USE) $$($(1)_SYNTH_DONT_USE) $$(FP_CORE_PERIOD) $$($(1)_KEEP_MODULES) $$($(1)_KEEP_PORT_MODULES) $$($(1)_SYNTH_EFFORT) $$($(1)_CLOCK_GATE_BITS))
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	@rm -rf $$($(1)_DIR)/synth && mkdir -p $$($(1)_DIR)/synth
	$$(call run_logged,$$($(1)_DIR)/logs/1_synth.log,\
	  env DESIGN=$$($(1)_DESIGN) SYNTH_DIR=$$($(1)_DIR)/synth THREADS=$$(THREADS) \
	  PLATFORM_DIR=$$(PLATFORM_DIR) RTL_FILES='$$($(1)_RTL)' SDC_FILE=$$($(1)_SDC) \
	  FP_SDC_PURPOSE=flow LIB_FILES='$$($(1)_LIBS_SS)' LEF_FILES='$$($(1)_LEFS)' \
	  DONT_USE='$$(DONT_USE) $$($(1)_SYNTH_DONT_USE)' KEEP_MODULES='$$($(1)_KEEP_MODULES)' KEEP_PORT_MODULES='$$($(1)_KEEP_PORT_MODULES)' \
	  SYNTH_EFFORT=$$($(1)_SYNTH_EFFORT) CLOCK_GATE_BITS=$$($(1)_CLOCK_GATE_BITS) $$(SYNTH_RUN))
	@cp $$($(1)_DIR)/synth/synth.v $$@
	@grep -h "^Cells\|^Area\|^WNS\|^Registers" $$($(1)_DIR)/synth/results.txt || true

# layout
$$(eval $$(call pnr_stage,$(1),2_floorplan,1_synth.v,flow/$(1)/floorplan.tcl))
$$(eval $$(call pnr_stage,$(1),3_place,2_floorplan.odb,flow/$(1)/place.tcl))
$$(eval $$(call pnr_stage,$(1),4_cts,3_place.odb,flow/$(1)/cts.tcl))
$$(eval $$(call pnr_stage,$(1),5_route,$$($(1)_ROUTE_FROM),flow/$(1)/route.tcl))
$$(eval $$(call pnr_stage,$(1),6_final,$$($(1)_FINAL_FROM),flow/$(1)/finish.tcl))

# GDS: the kit's cells, then the level's own (LEVEL_GDS), merged into the
# final DEF by KLayout; cells named in LEVEL_EMPTY_CELLS may stay empty
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/common/merge_gds.py $$$$($(1)_GDS)
	$$(call run_logged,$$($(1)_DIR)/logs/6_gds.log,\
	  $$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd design=$$($(1)_DESIGN) \
	  -rd def_file=$$(abspath $$($(1)_DIR)/6_final.def) -rd out=$$(abspath $$@) \
	  -rd lefs='$$(abspath $$($(1)_LEFS))' -rd gds='$$(call cell_gds,$$($(1)_VTS)) $$(abspath $$($(1)_GDS))' \
	  -rd empty='$$($(1)_EMPTY_CELLS)' -rd layers=$$(PLATFORM_DIR)/KLayout/asap7.lyt)
	@grep "^gds:" $$($(1)_DIR)/logs/6_gds.log

# views: the abstract, and one timing model a corner, each in its own session
$$($(1)_DIR)/views/$$($(1)_DESIGN).lef: $$($(1)_DIR)/6_final.odb flow/common/abstract.tcl
	$$(call run_logged,$$($(1)_DIR)/logs/7_lef.log,\
	  env $$($(1)_ENV) STAGE=7_lef INPUT=$$($(1)_DIR)/6_final.odb OUTPUT=$$@ $$(PNR_RUN) flow/common/abstract.tcl)
$$($(1)_DIR)/views/$$($(1)_DESIGN)_%.lib: $$($(1)_DIR)/6_final.odb flow/common/timing_model.tcl
	$$(call run_logged,$$($(1)_DIR)/logs/7_lib_$$*.log,\
	  env $$($(1)_ENV) LIBS_TT='$$($(1)_LIBS_TT)' FP_SDC_PURPOSE=views STAGE=7_lib_$$* CORNER=$$* INPUT=$$($(1)_DIR)/6_final.odb OUTPUT=$$@ $$(PNR_RUN) flow/common/timing_model.tcl)

# slack into the clock gates' enables at the placed stage
$(1)-gate-enables: $$($(1)_DIR)/3_place.odb flow/report/gate_enables.tcl
	$$(call run_logged,$$($(1)_DIR)/logs/8_gate_enables.log,\
	  env $$($(1)_ENV) STAGE=8_gate_enables INPUT=$$($(1)_DIR)/3_place.odb $$(PNR_RUN) flow/report/gate_enables.tcl)
	@grep -A40 '^clock gate enables' $$($(1)_DIR)/logs/8_gate_enables.log

# clock arrival at every sink of the final layout, at SS
$(1)-clock-tree: $$($(1)_DIR)/6_final.odb flow/report/clock_tree.tcl
	$$(call run_logged,$$($(1)_DIR)/logs/8_clock_tree.log,\
	  env $$($(1)_ENV) STAGE=8_clock_tree INPUT=$$($(1)_DIR)/6_final.odb SPEF=$$($(1)_DIR)/6_final.spef $$(PNR_RUN) flow/report/clock_tree.tcl)
	@grep 'sinks, arrival' $$($(1)_DIR)/logs/8_clock_tree.log

# CI: the placed level against its constraints, its supplies and macros,
# the RTL, and the floorplan and scan targets
$$(eval $$(call equiv_rules,$(1)))
$(1)-ci-place: $$($(1)_DIR)/3_place.odb flow/common/ci_checks.tcl
	$$(call run_logged,$$($(1)_DIR)/logs/ci_checks.log,\
	  env $$($(1)_ENV) INPUT=$$($(1)_DIR)/3_place.odb STAGE=ci $$(PNR_RUN) flow/common/ci_checks.tcl)
	@if grep -E "$$(PNR_UNMATCHED)" $$($(1)_DIR)/logs/ci_checks.log; then \
	  echo "FAIL constraints that match nothing"; exit 1; fi
	@echo "$(1)-ci-place: passed"
$(1)-equiv: $$($(1)_DIR)/equiv/pass
	@grep -h "Verdict" $$($(1)_DIR)/logs/equiv_rtl.log $$($(1)_DIR)/logs/equiv_layout.log
$(1)-check: $$($(1)_DIR)/3_place.odb $$$$($(1)_CHECK_SCRIPT)
	$$(call run_logged,$$($(1)_DIR)/logs/check.log,\
	  env $$($(1)_ENV) INPUT=$$($(1)_DIR)/3_place.def CHAIN=$$($(1)_DIR)/reports/scan_chain.txt \
	  $$(OPENROAD_RUN) $$($(1)_CHECK_SCRIPT))
	@tail -3 $$($(1)_DIR)/logs/check.log
$(1)-ci: $(1)-ci-place $(1)-equiv $(1)-check $(1)-ci-selftest $(1)-check-selftest
	@echo "$(1): 5 passed, 0 failed"

# The CI checks must fail on bad copies: a constraint on a port that does not
# exist, outputs without a delay, a supply pin off its net and a macro off
# the grid, turned and outside the core.
$(1)-ci-selftest: $$($(1)_DIR)/3_place.odb flow/common/ci_checks.tcl flow/common/ci_mutate.tcl
	@mkdir -p $$($(1)_DIR)/ci_selftest
	@{ cat $$($(1)_SDC); echo "set_false_path -to [get_ports no_such_port]"; } > $$($(1)_DIR)/ci_selftest/unmatched.sdc
	@grep -v "set_output_delay" $$($(1)_SDC) > $$($(1)_DIR)/ci_selftest/unconstrained.sdc
	@for mutation in supply_open bad_macro; do \
	  env $$($(1)_ENV) MUTATION=$$$$mutation STAGE=ci_mutate INPUT=$$($(1)_DIR)/3_place.odb OUTPUT=$$($(1)_DIR)/ci_selftest/$$$$mutation.odb \
	    $$(PNR_RUN) flow/common/ci_mutate.tcl > $$($(1)_DIR)/ci_selftest/$$$$mutation.mutate.log 2>&1 \
	    || { echo "FAIL could not make $$$$mutation"; exit 1; }; done
	@for case in unmatched.sdc:3_place.odb:"match nothing" unconstrained.sdc:3_place.odb:"check_setup" \
	    -:supply_open.odb:"supply pin" -:bad_macro.odb:"macro selftest_macro"; do \
	  IFS=: read sdc db expected <<< "$$$$case"; \
	  [ $$$$sdc = - ] && sdc=$$($(1)_SDC) || sdc=$$($(1)_DIR)/ci_selftest/$$$$sdc; \
	  [ $$$$db = 3_place.odb ] && db=$$($(1)_DIR)/3_place.odb || db=$$($(1)_DIR)/ci_selftest/$$$$db; \
	  log=$$($(1)_DIR)/ci_selftest/$$$$(basename $$$$sdc .sdc)_$$$$(basename $$$$db .odb).log; \
	  env $$($(1)_ENV) SDC_FILE=$$$$sdc INPUT=$$$$db STAGE=ci_selftest $$(PNR_RUN) flow/common/ci_checks.tcl > $$$$log 2>&1 \
	    && status=0 || status=$$$$?; \
	  if grep -qE "$$(PNR_UNMATCHED)" $$$$log; then echo "FAIL constraints that match nothing" >> $$$$log; status=1; fi; \
	  [ $$$$status -ne 0 ] || { echo "FAIL the checks passed $$$$sdc $$$$db"; exit 1; }; \
	  grep -q "^FAIL.*$$$$expected" $$$$log || { echo "FAIL $$$$db $$$$sdc did not fail on $$$$expected"; exit 1; }; \
	  echo "PASS the checks fail $$$$(basename $$$$sdc) $$$$(basename $$$$db): $$$$(grep -m1 "^FAIL.*$$$$expected" $$$$log)"; \
	done

# The check must fail on bad copies of the placed block, each for its own
# reason: FAULT:SETTING=VALUE:expected FAIL line.
$(1)_CHECK_FAULTS ?= pin_side::pins chain_break::scan outside_core::keep-outs none:MAX_LAYER=M7:settings
$(1)-check-selftest: $$($(1)_DIR)/3_place.odb $$$$($(1)_CHECK_SCRIPT) $$$$($(1)_MUTATE_SCRIPT)
	@mkdir -p $$($(1)_DIR)/check_selftest
	@for fault in $$($(1)_CHECK_FAULTS); do \
	  IFS=: read name setting item <<< "$$$$fault"; \
	  def=$$($(1)_DIR)/3_place.def; \
	  if [ $$$$name != none ]; then \
	    def=$$($(1)_DIR)/check_selftest/$$$$name.def; \
	    env $$($(1)_ENV) MUTATION=$$$$name INPUT=$$($(1)_DIR)/3_place.def OUTPUT=$$$$def \
	      $$(OPENROAD_RUN) $$($(1)_MUTATE_SCRIPT) > $$($(1)_DIR)/check_selftest/$$$$name.mutate.log 2>&1 \
	      || { echo "FAIL could not make $$$$name"; exit 1; }; \
	  fi; \
	  log=$$($(1)_DIR)/check_selftest/$$$$name$$$${setting:+_$$$${setting%%=*}}.log; \
	  if env $$($(1)_ENV) $$$$setting INPUT=$$$$def CHAIN=$$($(1)_DIR)/reports/scan_chain.txt \
	       $$(OPENROAD_RUN) $$($(1)_CHECK_SCRIPT) > $$$$log 2>&1; then \
	    echo "FAIL the check passed $$$$name $$$$setting"; exit 1; fi; \
	  grep -q "^FAIL $$$$item" $$$$log || { echo "FAIL $$$$name $$$$setting did not fail $$$$item"; exit 1; }; \
	  echo "PASS the check fails $$$$name $$$$setting: $$$$(grep -m1 "^FAIL $$$$item" $$$$log)"; \
	done

# a script of one's own on a saved stage, in the level's settings:
# make LEVEL-run SCRIPT=file.tcl STAGE=4_cts
$(1)-run:
	@test -n "$$(SCRIPT)" -a -n "$$(STAGE)" || { echo "give SCRIPT=file.tcl STAGE=name"; exit 1; }
	env $$($(1)_ENV) INPUT=$$($(1)_DIR)/$$(STAGE).odb STAGE=$$(STAGE)_run $$(PNR_RUN) $$(SCRIPT)

# pictures, drawn by OpenROAD from the DEF
$$($(1)_DIR)/images/%.png: $$($(1)_DIR)/%.odb flow/common/image.tcl
	$$(call run_logged,$$($(1)_DIR)/logs/image_$$*.log,\
	  env $$($(1)_ENV) QT_QPA_PLATFORM=offscreen INPUT=$$($(1)_DIR)/$$*.def OUTPUT=$$@ \
	  IMAGE_GROUPS='$$($(1)_IMAGE_GROUPS)' IMAGE_RESOLUTION=0.1 $$(OPENROAD_RUN) flow/common/image.tcl)

# the routed level for the README, under a stable name and at most
# LEVEL_IMAGE_PIXELS wide or high
runs/$$($(1)_DESIGN).png: $$($(1)_DIR)/6_final.odb flow/common/image.tcl
	$$(call run_logged,$$($(1)_DIR)/logs/image_runs.log,\
	  env $$($(1)_ENV) QT_QPA_PLATFORM=offscreen INPUT=$$($(1)_DIR)/6_final.def OUTPUT=$$@ \
	  IMAGE_GROUPS='$$($(1)_IMAGE_GROUPS)' IMAGE_PIXELS=$$($(1)_IMAGE_PIXELS) $$(OPENROAD_RUN) flow/common/image.tcl)
	@ls -l $$@
images: runs/$$($(1)_DESIGN).png

.PHONY: $(1)-clock-tree $(1)-gate-enables images $(1)-run $(1)-ci-selftest $(1)-check-selftest $(1)-ci $(1)-ci-place $(1)-equiv $(1)-check $(1)-runs-images $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-finish $(1)-views $(1)-images
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-route: $$($(1)_DIR)/5_route.odb
$(1)-finish: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds
$(1)-views: $$(addprefix $$($(1)_DIR)/views/$$($(1)_DESIGN),.lef _ss.lib _tt.lib _ff.lib)
$(1)-images: $$(addprefix $$($(1)_DIR)/images/,3_place.png 6_final.png)

# pictures of this build into runs/, named after the run
$(1)-runs-images: $(1)-images
	@test -n "$$(RUN)" || { echo "give RUN=name, as in runs/$(1)-RUN.rst"; exit 1; }
	cp $$($(1)_DIR)/images/3_place.png runs/$(1)-$$(RUN)-placed.png
	cp $$($(1)_DIR)/images/6_final.png runs/$(1)-$$(RUN)-routed.png
endef

include $(sort $(wildcard flow/*.mk))
