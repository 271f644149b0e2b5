# Our own sign-off checks, beside the sign-off command's

ifndef CHECKS_PNR_RUN
include tools/checks.mk
endif

CHECKS_DIR = $(BUILD)/checks
CHECKS_PYTHON ?= python3
CHECKS_VTS = LVT RVT SLVT
CHECKS_LEFS = $(TECH_LEF) $(call cell_lefs,$(CHECKS_VTS))
CHECKS_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CHECKS_SRAM_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
CHECKS_SRAM_MODELS = sim/fakeram_256x64.sv sim/fakeram7_128x64.sv
CHECKS_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_TIMEOUT = timeout 900

# sign-off outputs: netlists and parasitics for flat timing
SIGNOFF_OUT ?= $(BUILD)/signoff
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/fp_top/layout/final.v
FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/fp_tile/layout/final.v
SPEF_NAME_SS ?= SS
SPEF_NAME_FF ?= FF
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(SPEF_NAME_$(2)).spef

# layouts and netlists of the flow
CHECKS_TILE_DEF ?= $(BUILD)/fp_tile/6_final.def
CHECKS_TOP_DEF ?= $(BUILD)/fp_top/6_final.def
CHECKS_TILE_LEF ?= $(BUILD)/fp_tile/views/fp_tile.lef
SCAN_TOP_NETLIST ?= $(BUILD)/fp_top/6_final.v
SCAN_TILE_NETLIST ?= $(BUILD)/fp_tile/6_final.v
RESET_TOP_NETLIST ?= $(BUILD)/fp_top/1_synth.v
RESET_TILE_NETLIST ?= $(BUILD)/fp_tile/1_synth.v

# accumulator file of the tile, by instance name in the flat netlist, on
# the layout that sign-off extracted
ACCUMULATOR_DEF ?= $(SIGNOFF_OUT)/fp_tile/layout/final.def
ACCUMULATOR_FILE ?= u_file
ACCUMULATOR_ENTRIES ?= u_file/gen_column*.gen_row*.sum*
ACCUMULATOR_PORT ?= u_file/u_port_%d

# kit cell models for every threshold voltage
$(CHECKS_CELLS): tests/scan/kit_cells.py
	$(CHECKS_PYTHON) tests/scan/kit_cells.py $(PLATFORM_DIR)/verilog/stdcell $@ --lef $(call cell_lefs,RVT)

# $(call flat_timing,MODE,CORNER,TILE_SPEF,LOG)
define flat_timing
env CORNER=$(2) MODE=$(1) CHECKS=$(CHECKS_DIR) \
  LIB_FILES='$(call corner_libs,$(CHECKS_VTS),$(2)) $(CHECKS_SRAM_LIBS)' \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  TOP_SPEF=$(call signoff_spef,fp_top,$(2)) TILE_SPEF=$(3) \
  SDC_FILE=flow/constraints/fp_top.$(1).sdc \
  $(CHECKS_TIMEOUT) $(CHECKS_PNR_RUN) flow/report/flat_timing.tcl > $(4) 2>&1
endef

# $(call scan_shift,TOP_NETLIST,TILE_NETLIST,DIR): trace the chains, shift
# through them, and hold the result against the trace
define scan_shift
mkdir -p $(3); status=0; \
$(CHECKS_PYTHON) tests/scan/chains.py $(1) $(2) --json $(3)/chains.json --plusargs $(3)/plusargs.f \
  > $(3)/trace.log 2>&1 || status=1; \
cat $(3)/trace.log; \
printf '%s\n' $(CHECKS_CELLS) $(CHECKS_SRAM_MODELS) $(2) $(1) tests/scan/scan_tb.sv > $(3)/files.f; \
cat $(3)/plusargs.f >> $(3)/files.f; \
$(CHECKS_TIMEOUT) $(CHECKS_SIM_RUN) -f $(3)/files.f --top scan_tb > $(3)/sim.log 2>&1 || status=1; \
$(CHECKS_PYTHON) tests/scan/chains.py $(1) $(2) --compare $(3)/sim.log > $(3)/compare.log 2>&1 || status=1; \
grep '^chain .*: [0-9]* flops shifted\|FAIL\|no result\|simulation log' $(3)/compare.log || true; \
grep -m 5 'error\|Error' $(3)/sim.log || true; \
exit $$status
endef

# $(call reset_run,TOP_NETLIST,TILE_NETLIST,DIR)
define reset_run
mkdir -p $(3); \
$(CHECKS_PYTHON) tests/reset/prefix_modules.py fp_tile $(2) $(3)/fp_tile.v > /dev/null && \
printf '%s\n' $(CHECKS_CELLS) $(CHECKS_SRAM_MODELS) $(3)/fp_tile.v $(1) tests/reset/reset_tb.sv > $(3)/files.f && \
{ status=0; $(CHECKS_TIMEOUT) $(CHECKS_SIM_RUN) -f $(3)/files.f --top reset_tb > $(3)/sim.log 2>&1 || status=1; \
  grep '^RESET\|rror' $(3)/sim.log || true; grep -m 4 '^X at' $(3)/sim.log || true; exit $$status; }
endef

# $(call layout_targets,LEVEL,DEF,LEFS,LOG)
define layout_targets
env LEVEL=$(1) DEF_FILE=$(2) LEF_FILES='$(3)' \
  $(CHECKS_TIMEOUT) $(CHECKS_PNR_RUN) flow/report/layout_targets.tcl > $(4) 2>&1
endef

# $(call accumulator,DEF,SPEF,LOG)
define accumulator
env CHECKS=$(CHECKS_DIR) FILE_INSTANCE=$(ACCUMULATOR_FILE) ENTRY_PATTERN='$(ACCUMULATOR_ENTRIES)' \
  PORT_PATTERN='$(ACCUMULATOR_PORT)' DEF_FILE=$(1) SPEF_FILE=$(2) \
  SDC_FILE=flow/constraints/fp_tile.func.sdc LEF_FILES='$(CHECKS_LEFS)' \
  LIB_FILES='$(call corner_libs,$(CHECKS_VTS),SS)' \
  $(CHECKS_TIMEOUT) $(CHECKS_PNR_RUN) flow/report/accumulator.tcl > $(3) 2>&1
endef

# the script's own lines, without the tool's
CHECKS_OWN_LINES = grep -v '^\[INFO\|^\[WARNING\|^read \|^generated-by\|^ *[A-Z0-9_]*_ASAP7_75t_[A-Z]*$$'

.PHONY: checks check-flat-timing check-scan check-reset check-layout check-accumulator checks-bad

checks: check-layout check-reset check-scan check-accumulator check-flat-timing top-check

# Setup is timed at SS, hold at SS and FF, in both modes, at each speed
# grade's core period (the layouts are the same; the budgets differ).
FLAT_RUNS = func.SS shift.SS func.FF shift.FF
FLAT_PERIODS = 800 888
check-flat-timing:
	@mkdir -p $(CHECKS_DIR); status=0; \
	$(foreach period,$(FLAT_PERIODS),$(foreach run,$(FLAT_RUNS),\
	  echo "core period $(period) ps, $(run):"; \
	  FP_CORE_PERIOD=$(period) $(call flat_timing,$(basename $(run)),$(subst .,,$(suffix $(run))),$(call signoff_spef,fp_tile,$(subst .,,$(suffix $(run)))),$(CHECKS_DIR)/flat_timing.$(run).$(period).log) || status=1; \
	  grep -h '^flat' $(CHECKS_DIR)/flat_timing.$(run).$(period).log || { echo "flat_timing $(run) at $(period) ps: no result, see $(CHECKS_DIR)/flat_timing.$(run).$(period).log"; status=1; };)) \
	exit $$status

check-scan: $(CHECKS_CELLS)
	@$(call scan_shift,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST),$(CHECKS_DIR)/scan)

check-reset: $(CHECKS_CELLS)
	@$(call reset_run,$(RESET_TOP_NETLIST),$(RESET_TILE_NETLIST),$(CHECKS_DIR)/reset)

check-layout:
	@mkdir -p $(CHECKS_DIR); status=0; \
	$(call layout_targets,tile,$(CHECKS_TILE_DEF),$(CHECKS_LEFS),$(CHECKS_DIR)/layout.tile.log) || status=1; \
	$(CHECKS_OWN_LINES) $(CHECKS_DIR)/layout.tile.log; \
	$(call layout_targets,top,$(CHECKS_TOP_DEF),$(CHECKS_LEFS) $(CHECKS_TILE_LEF) $(CHECKS_SRAM_LEFS),$(CHECKS_DIR)/layout.top.log) || status=1; \
	$(CHECKS_OWN_LINES) $(CHECKS_DIR)/layout.top.log; \
	exit $$status

check-accumulator:
	@mkdir -p $(CHECKS_DIR); status=0; \
	$(call accumulator,$(ACCUMULATOR_DEF),$(call signoff_spef,fp_tile,SS),$(CHECKS_DIR)/accumulator.log) || status=1; \
	$(CHECKS_OWN_LINES) $(CHECKS_DIR)/accumulator.log; exit $$status

# Bad inputs, written by tests/cases/checks/bad_inputs.py or made from the
# good netlists: each check must fail on its own, with the message given.
# $(call expect_failure,NAME,COMMAND,LOG,MESSAGE)
define expect_failure
if ( $(2) ) > /dev/null 2>&1; then \
  echo "$(1): PASSED on its bad input, see $(3)"; status=1; \
elif grep -q -- '$(4)' $(3); then \
  echo "$(1): failed as it should: $$(grep -m 1 -- '$(4)' $(3))"; \
else \
  echo "$(1): failed without '$(4)', see $(3)"; status=1; \
fi;
endef

BAD_DIR = $(CHECKS_DIR)/bad
checks-bad: $(CHECKS_CELLS) check-layout-bad
	@rm -rf $(BAD_DIR); status=0; \
	$(CHECKS_PYTHON) tests/cases/checks/bad_inputs.py $(BAD_DIR); \
	$(call expect_failure,flat_timing,$(call flat_timing,func,SS,$(BAD_DIR)/foreign.spef,$(BAD_DIR)/flat_timing.log),$(BAD_DIR)/flat_timing.log,annotated no net) \
	$(CHECKS_PYTHON) tests/scan/rewire.py $(SCAN_TOP_NETLIST) $(BAD_DIR)/broken_chain.v --pin scan_in --instance u_tile_3 || status=1; \
	$(call expect_failure,scan,( $(call scan_shift,$(BAD_DIR)/broken_chain.v,$(SCAN_TILE_NETLIST),$(BAD_DIR)/scan) ) > $(BAD_DIR)/scan.log 2>&1,$(BAD_DIR)/scan.log,chain 3: FAIL) \
	$(CHECKS_PYTHON) tests/scan/rewire.py $(RESET_TOP_NETLIST) $(BAD_DIR)/reset_tied.v --pin rst_core_n --value "1'b1" --instance u_tile_3 || status=1; \
	$(call expect_failure,reset,( $(call reset_run,$(BAD_DIR)/reset_tied.v,$(RESET_TILE_NETLIST),$(BAD_DIR)/reset) ) > $(BAD_DIR)/reset.log 2>&1,$(BAD_DIR)/reset.log,RESET unknown: u_tile_3) \
	$(call expect_failure,layout,$(call layout_targets,tile,$(BAD_DIR)/slvt_heavy.def,$(CHECKS_LEFS),$(BAD_DIR)/layout.log),$(BAD_DIR)/layout.log,slvt_share  *MISS) \
	$(call expect_failure,accumulator,$(call accumulator,$(BAD_DIR)/slvt_heavy.def,$(BAD_DIR)/foreign.spef,$(BAD_DIR)/accumulator.log),$(BAD_DIR)/accumulator.log,^accumulator: ) \
	exit $$status

# The tile's utilization ceiling, on a copy of the routed tile whose core is
# cut by tests/cases/checks/shrunk_core.py. Its own folder, because
# checks-bad empties its folder first.
BAD_LAYOUT_DIR = $(CHECKS_DIR)/bad-layout
.PHONY: check-layout-bad
check-layout-bad:
	@mkdir -p $(BAD_LAYOUT_DIR); status=0; \
	$(CHECKS_PYTHON) tests/cases/checks/shrunk_core.py $(CHECKS_TILE_DEF) $(BAD_LAYOUT_DIR)/shrunk_core.def $(CHECKS_LEFS) || exit 1; \
	$(call expect_failure,utilization,$(call layout_targets,tile,$(BAD_LAYOUT_DIR)/shrunk_core.def,$(CHECKS_LEFS),$(BAD_LAYOUT_DIR)/layout.log),$(BAD_LAYOUT_DIR)/layout.log,utilization  *MISS) \
	exit $$status

# Long runs of the testbench outside CI and sign-off: the RTL of both levels
# with the kit cells that it instantiates and the SRAM models, one case
# folder a run, each with its own log.
BENCH_DIR = $(BUILD)/bench
BENCH_FILES = $(CHECKS_CELLS) $(sort $(CHECKS_SRAM_MODELS) $(top_RTL) $(tile_RTL)) \
  tb/fp_ahb_master.sv tb/fp_stream_sender.sv tb/fp_sums_checker.sv tb/fp_tb.sv
BENCH_TIMEOUT = timeout 3600
LONG_CASES = clipped_workload

.PHONY: bench-long
bench-long: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(LONG_CASES)))

$(BENCH_DIR)/%.log: $$(BENCH_FILES) $$(wildcard tests/cases/%/*.hex)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/$*.f
	@echo "run: bench +test=$*"
	@$(BENCH_TIMEOUT) $(CHECKS_SIM_RUN) -f $(BENCH_DIR)/$*.f --top fp_tb +test=$* +cases=tests/cases > $@.new 2>&1; \
	  status=$$?; grep -h 'updates per cycle\|^FIGURE\|^model\|^ERROR\|^BENCH' $@.new; \
	  if [ $$status -eq 0 ] && tail -1 $@.new | grep -q '^BENCH PASS'; then mv $@.new $@; \
	  else echo "bench +test=$*: failed (exit $$status), see $@.new"; exit 1; fi

# Differential bench of the boundary mapper against the mapper of release 1.0
# (review finding A8): the reference is that release's source, taken from git
# and renamed, into the build folder. Three view distributions, two seeds
# each; the bad copy zero-extends the products of m and Mz in front of the
# shared shifters and must fail.
MAPPER_REFERENCE_COMMIT = 89868f3
MAPPER_DIR = $(BUILD)/mapper
MAPPER_RUNS = random:1 random:2 typical:1 typical:2 shallow:1 shallow:2 saturate:1 saturate:2
MAPPER_FILES = rtl/fp_pkg.sv rtl/lib/fp_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv \
  rtl/tile/fp_mapper_seed_table.sv $(MAPPER_DIR)/fp_boundary_mapper_1_0.sv tests/mapper/mapper_diff_tb.sv

$(MAPPER_DIR)/fp_boundary_mapper_1_0.sv: FORCE
	@mkdir -p $(MAPPER_DIR)
	@git show $(MAPPER_REFERENCE_COMMIT):rtl/tile/fp_boundary_mapper.sv \
	  | sed 's/^module fp_boundary_mapper$$/module fp_boundary_mapper_1_0/' > $@.new
	@grep -q '^module fp_boundary_mapper_1_0$$' $@.new || { echo "mapper-diff: no 1.0 mapper in $(MAPPER_REFERENCE_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call mapper_diff,MAPPER_SOURCE,DIR)
define mapper_diff
mkdir -p $(2); status=0; \
printf '%s\n' $(MAPPER_FILES) $(1) > $(2)/files.f; \
for run in $(MAPPER_RUNS); do \
  $(CHECKS_TIMEOUT) $(CHECKS_SIM_RUN) -f $(2)/files.f --top mapper_diff_tb +mode=$${run%:*} +seed=$${run#*:} \
    > $(2)/$${run%:*}_$${run#*:}.log 2>&1 || status=1; \
  grep -h '^mode\|MAPPER DIFF\|differs' $(2)/$${run%:*}_$${run#*:}.log || status=1; \
  tail -1 $(2)/$${run%:*}_$${run#*:}.log | grep -q 'MAPPER DIFF PASS' || status=1; \
done; exit $$status
endef

.PHONY: mapper-diff mapper-diff-bad
mapper-diff: $(MAPPER_DIR)/fp_boundary_mapper_1_0.sv
	@$(call mapper_diff,rtl/tile/fp_boundary_mapper.sv,$(MAPPER_DIR)/current)

mapper-diff-bad: $(MAPPER_DIR)/fp_boundary_mapper_1_0.sv
	@mkdir -p $(MAPPER_DIR)/bad
	@sed 's/WIDEST_PRODUCT_BITS.(g_numerator\[\([23]\)\].stage4_product)/{{(WIDEST_PRODUCT_BITS - 49){1'"'"'b0}}, 49'"'"'(g_numerator[\1].stage4_product)}/' \
	  rtl/tile/fp_boundary_mapper.sv > $(MAPPER_DIR)/bad/fp_boundary_mapper.sv
	@! cmp -s rtl/tile/fp_boundary_mapper.sv $(MAPPER_DIR)/bad/fp_boundary_mapper.sv || { echo "mapper-diff-bad: the bad copy equals the mapper"; exit 1; }
	@if ( $(call mapper_diff,$(MAPPER_DIR)/bad/fp_boundary_mapper.sv,$(MAPPER_DIR)/bad) ) > $(MAPPER_DIR)/bad.log 2>&1; then \
	  cat $(MAPPER_DIR)/bad.log; echo "mapper-diff-bad: the bad copy passed"; exit 1; \
	elif grep -q 'differs' $(MAPPER_DIR)/bad.log; then grep -m 3 'differs' $(MAPPER_DIR)/bad.log; echo "mapper-diff-bad: the bad copy failed, as it must"; \
	else tail -3 $(MAPPER_DIR)/bad.log; echo "mapper-diff-bad: the bad copy failed on something else than a difference"; exit 1; fi

# Equivalence of the transaxial merge with release 1.0's, whose miss input the
# 1.1 mapper no longer drives: 1.0's merge with the input tied low is proved
# equal to the current merge by induction over their registers, which keep
# their names. Both sides are RTL, so this runs in Yosys's equivalence passes
# rather than in the netlist-to-RTL flow of tools/. The bad input ties the
# miss input high and must not prove.
MERGE_EQUIV_DIR = $(BUILD)/equiv-merge
MERGE_EQUIV_RTL = rtl/fp_pkg.sv rtl/tile/fp_span_bounds.sv rtl/tile/fp_cell_overlap.sv \
  $(MERGE_EQUIV_DIR)/fp_transaxial_merge_1_0.sv rtl/tile/fp_transaxial_merge.sv tests/equiv/merge_wrappers.sv

$(MERGE_EQUIV_DIR)/fp_transaxial_merge_1_0.sv: FORCE
	@mkdir -p $(MERGE_EQUIV_DIR)
	@git show $(MAPPER_REFERENCE_COMMIT):rtl/tile/fp_transaxial_merge.sv \
	  | sed 's/^module fp_transaxial_merge (/module fp_transaxial_merge_1_0 (/' > $@.new
	@grep -q '^module fp_transaxial_merge_1_0 (' $@.new || { echo "equiv-merge: no 1.0 merge in $(MAPPER_REFERENCE_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call merge_equiv,MISS,LOG)
define merge_equiv
yosys -q -l $(2) -p 'read_slang $(MERGE_EQUIV_RTL) --top gold_merge --top gate_merge -G gold_merge.MISS=$(1); \
  proc; opt_clean; async2sync; equiv_make gold_merge gate_merge equiv; hierarchy -top equiv; \
  equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert' > /dev/null 2>&1
endef

.PHONY: equiv-merge
equiv-merge: $(MERGE_EQUIV_DIR)/fp_transaxial_merge_1_0.sv
	@if $(call merge_equiv,0,$(MERGE_EQUIV_DIR)/proof.log); then grep 'Of those cells' $(MERGE_EQUIV_DIR)/proof.log; \
	  else tail -5 $(MERGE_EQUIV_DIR)/proof.log; echo "equiv-merge: not proved"; exit 1; fi
	@if $(call merge_equiv,1,$(MERGE_EQUIV_DIR)/bad.log); then echo "equiv-merge: the bad input (miss tied high) proved"; exit 1; \
	  else grep -m 1 'Of those cells' $(MERGE_EQUIV_DIR)/bad.log; echo "equiv-merge: the bad input failed, as it must"; fi

# The segment queue against release 1.1's, register by register: its entries
# now load only on a push or a pop. The bad copy moves its entries on single
# pops only and must fail.
QUEUE_EQUIV_DIR = $(BUILD)/equiv-queue
QUEUE_REFERENCE_COMMIT = fa26d30

$(QUEUE_EQUIV_DIR)/fp_segment_queue_1_1.sv: FORCE
	@mkdir -p $(QUEUE_EQUIV_DIR)
	@git show $(QUEUE_REFERENCE_COMMIT):rtl/tile/fp_segment_queue.sv \
	  | sed 's/^module fp_segment_queue #(/module fp_segment_queue_1_1 #(/' > $@.new
	@grep -q '^module fp_segment_queue_1_1 #(' $@.new || { echo "equiv-queue: no 1.1 queue in $(QUEUE_REFERENCE_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(QUEUE_EQUIV_DIR)/bad/fp_segment_queue.sv: rtl/tile/fp_segment_queue.sv
	@mkdir -p $(dir $@)
	@sed "s/else if (pops != 2'd0)/else if (pops == 2'd1)/" $< > $@
	@! cmp -s $< $@ || { echo "equiv-queue: the bad copy equals the queue"; exit 1; }

# $(call queue_equiv,QUEUE,LOG)
define queue_equiv
yosys -q -l $(2) -p 'read_slang $(QUEUE_EQUIV_DIR)/fp_segment_queue_1_1.sv $(1) tests/equiv/queue_wrappers.sv \
  --top gold_queue --top gate_queue; proc; opt_clean; async2sync; equiv_make gold_queue gate_queue equiv; \
  hierarchy -top equiv; equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert' > /dev/null 2>&1
endef

.PHONY: equiv-queue
equiv-queue: $(QUEUE_EQUIV_DIR)/fp_segment_queue_1_1.sv $(QUEUE_EQUIV_DIR)/bad/fp_segment_queue.sv
	@if $(call queue_equiv,rtl/tile/fp_segment_queue.sv,$(QUEUE_EQUIV_DIR)/proof.log); then grep 'Of those cells' $(QUEUE_EQUIV_DIR)/proof.log; \
	  else tail -5 $(QUEUE_EQUIV_DIR)/proof.log; echo "equiv-queue: not proved"; exit 1; fi
	@if $(call queue_equiv,$(QUEUE_EQUIV_DIR)/bad/fp_segment_queue.sv,$(QUEUE_EQUIV_DIR)/bad.log); then echo "equiv-queue: the bad copy proved"; exit 1; \
	  else grep -m 1 'Of those cells' $(QUEUE_EQUIV_DIR)/bad.log; echo "equiv-queue: the bad copy failed, as it must"; fi

# The drain joins and the collector of release 1.5 against release 1.4's
# collector, which ORed the eight drain buses itself. The gate side chains
# the four joins as the top does, and the registers keep their names. Both
# forms OR the columns of every tile whose valid is high, so the proof needs
# no assumption that one tile answers at a time. The assertions are left out
# because the reader lacks $onehot0. The top's single_answer is checked in
# the simulations instead. The bad copy gives the south tile the north
# tile's index and must fail.
TOP_REFERENCE_COMMIT = 5ba43e6
DRAIN_EQUIV_DIR = $(BUILD)/equiv-drain

$(DRAIN_EQUIV_DIR)/fp_result_collector_1_4.sv: FORCE
	@mkdir -p $(DRAIN_EQUIV_DIR)
	@git show $(TOP_REFERENCE_COMMIT):rtl/top/fp_result_collector.sv \
	  | sed 's/^module fp_result_collector$$/module fp_result_collector_1_4/' > $@.new
	@grep -q '^module fp_result_collector_1_4$$' $@.new || { echo "equiv-drain: no 1.4 collector in $(TOP_REFERENCE_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DRAIN_EQUIV_DIR)/bad/fp_drain_join.sv: rtl/top/fp_drain_join.sv
	@mkdir -p $(dir $@)
	@sed "s/= TILE_BITS'(SOUTH);/= TILE_BITS'(NORTH);/" $< > $@
	@! cmp -s $< $@ || { echo "equiv-drain: the bad copy equals the drain join"; exit 1; }

# $(call drain_equiv,JOIN,LOG)
define drain_equiv
yosys -q -l $(2) -p 'read_slang rtl/fp_pkg.sv rtl/top/fp_feeder.sv $(DRAIN_EQUIV_DIR)/fp_result_collector_1_4.sv $(1) \
  rtl/top/fp_result_collector.sv tests/equiv/drain_wrappers.sv --top gold_drain --top gate_drain --ignore-assertions; \
  proc; opt_clean; async2sync; equiv_make gold_drain gate_drain equiv; hierarchy -top equiv; \
  equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert' > /dev/null 2>&1
endef

.PHONY: equiv-drain
equiv-drain: $(DRAIN_EQUIV_DIR)/fp_result_collector_1_4.sv $(DRAIN_EQUIV_DIR)/bad/fp_drain_join.sv
	@if $(call drain_equiv,rtl/top/fp_drain_join.sv,$(DRAIN_EQUIV_DIR)/proof.log); then grep 'Of those cells' $(DRAIN_EQUIV_DIR)/proof.log; \
	  else tail -5 $(DRAIN_EQUIV_DIR)/proof.log; echo "equiv-drain: not proved"; exit 1; fi
	@if $(call drain_equiv,$(DRAIN_EQUIV_DIR)/bad/fp_drain_join.sv,$(DRAIN_EQUIV_DIR)/bad.log); then echo "equiv-drain: the bad copy proved"; exit 1; \
	  elif grep -q 'Unproven \$$equiv' $(DRAIN_EQUIV_DIR)/bad.log; then grep -m 1 'Of those cells' $(DRAIN_EQUIV_DIR)/bad.log; \
	    grep -m 1 'Unproven \$$equiv' $(DRAIN_EQUIV_DIR)/bad.log | sed 's/.*: /  unproven: /'; echo "equiv-drain: the bad copy failed, as it must"; \
	  else tail -5 $(DRAIN_EQUIV_DIR)/bad.log; echo "equiv-drain: the bad copy failed without an unproven cell"; exit 1; fi

# Lockstep bench of the tile against release 1.1's (review finding P-R5).
# That release's tile folder is taken from git with every module renamed, and
# tests/tile_diff binds a copy beside each of the top's tiles that compares
# every output port in every cycle, valid or not, over every distinct run of
# both levels' bench lists. stat_saturated, a pulse for each clamp since
# release 1.6, is held to 1.1's clamps and level (Tile lockstep bench,
# Changed meaning). The bad copy of the accumulator file loads drain_column
# and drain_data in every cycle and must fail.
TILE_REFERENCE_COMMIT = fa26d30
TILE_DIFF_DIR = $(BUILD)/tile-diff
TILE_DIFF_TILES = 8
TILE_DIFF_DESIGNS = designs/fp_top.json designs/fp_tile.json
TILE_DIFF_FILES = $(BENCH_FILES) $(TILE_DIFF_DIR)/fp_tile_1_1.sv tests/tile_diff/tile_shadow.sv
TILE_DIFF_BAD_FILES = $(subst rtl/tile/fp_accumulator_file.sv,$(TILE_DIFF_DIR)/bad/fp_accumulator_file.sv,$(TILE_DIFF_FILES))
TILE_DIFF_RUNS = $(CHECKS_PYTHON) -c 'import json, sys; \
  runs = [run for name in sys.argv[1:] for run in json.load(open(name))["bench"]["plusargs"]]; \
  print(*dict.fromkeys(runs), sep="\n")' $(TILE_DIFF_DESIGNS)

# The suffix goes on every module of the folder, at its declaration and at
# each instance, so the 1.1 tile shares only the package and rtl/lib.
$(TILE_DIFF_DIR)/fp_tile_1_1.sv: FORCE
	@mkdir -p $(TILE_DIFF_DIR)
	@for file in $$(git ls-tree --name-only $(TILE_REFERENCE_COMMIT) rtl/tile/ | grep '\.sv$$'); do \
	  git show $(TILE_REFERENCE_COMMIT):$$file; done > $@.source
	@modules=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $@.source | paste -sd '|'); \
	  sed -E "s/\<($$modules)\>/\1_1_1/g" $@.source > $@.new; rm $@.source
	@grep -q '^module fp_tile_1_1 (' $@.new && ! grep '^module ' $@.new | grep -v '^module [a-z0-9_]*_1_1\>' \
	  || { echo "tile-diff: no 1.1 tile in $(TILE_REFERENCE_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_DIFF_DIR)/bad/fp_accumulator_file.sv: rtl/tile/fp_accumulator_file.sv
	@mkdir -p $(dir $@)
	@sed 's/^    if (drain_read) begin$$/    if (1) begin/' $< > $@
	@! cmp -s $< $@ || { echo "tile-diff-bad: the bad copy equals the accumulator file"; exit 1; }

# $(call tile_diff,FILES,DIR): one line a run, then the verdict. A run
# passes on the bench's BENCH PASS with every tile compared in some cycle and
# none differing.
define tile_diff
mkdir -p $(2); status=0; \
printf '%s\n' $(1) > $(2)/files.f; \
$(TILE_DIFF_RUNS) > $(2)/runs.txt && [ -s $(2)/runs.txt ] || { echo "tile-diff: no runs in $(TILE_DIFF_DESIGNS)"; exit 1; }; \
while read -r run; do \
  log=$(2)/$$(echo "$$run" | tr -d + | tr ' =' '_-').log; start=$$SECONDS; code=0; \
  $(CHECKS_TIMEOUT) $(CHECKS_SIM_RUN) -f $(2)/files.f --top fp_tb $$run +cases=tests/cases < /dev/null > $$log 2>&1 || code=$$?; \
  bench=$$(grep '^BENCH ' $$log | tail -1) || bench="no verdict"; \
  read tiles cycles differing clamps < <(awk '/^tile diff /{if (!tiles || $$4 < least) least = $$4; tiles++; differing += $$7; clamps += $$9} \
    END{print tiles + 0, least + 0, differing + 0, clamps + 0}' $$log); \
  [ $$code -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && [ $$tiles -eq $(TILE_DIFF_TILES) ] && [ $$cycles -gt 0 ] \
    && [ $$differing -eq 0 ] || status=1; \
  echo "$$run: $$bench, $$tiles tiles, $$cycles cycles each, $$differing tile-cycles differ, $$clamps with a clamp, exit $$code$$([ $$code -ne 124 ] || echo ' (time-out)'), $$((SECONDS - start)) s"; \
  grep -m 5 '^differs:' $$log || true; \
done < $(2)/runs.txt; \
if [ $$status -eq 0 ]; then echo "TILE DIFF PASS"; else echo "TILE DIFF FAIL, logs in $(2)"; fi; \
exit $$status
endef

.PHONY: tile-diff tile-diff-bad
tile-diff tile-diff-bad: CHECKS_THREADS = 4

# The file lists name the RTL of flow/tile.mk and flow/top.mk, which are read
# after this file, so they are expanded a second time as prerequisites.
tile-diff: $$(TILE_DIFF_FILES) $(TILE_DIFF_DESIGNS)
	@$(call tile_diff,$(TILE_DIFF_FILES),$(TILE_DIFF_DIR)/current)

# The bad copy must fail on differing cycles alone, with the bench passing
# and every tile reporting in each run.
tile-diff-bad: $$(TILE_DIFF_BAD_FILES) $(TILE_DIFF_DESIGNS)
	@if ( $(call tile_diff,$(TILE_DIFF_BAD_FILES),$(TILE_DIFF_DIR)/bad) ) > $(TILE_DIFF_DIR)/bad.log 2>&1; then \
	  cat $(TILE_DIFF_DIR)/bad.log; echo "tile-diff-bad: the bad copy passed"; exit 1; \
	elif grep -q '^differs:' $(TILE_DIFF_DIR)/bad.log && awk '/^\+/ && !/: BENCH PASS, $(TILE_DIFF_TILES) tiles, .*, exit 0,/ {other++} \
	  END {exit other > 0}' $(TILE_DIFF_DIR)/bad.log; then \
	  grep '^+\|^TILE DIFF' $(TILE_DIFF_DIR)/bad.log; grep -m 4 '^differs:' $(TILE_DIFF_DIR)/bad.log; \
	  echo "tile-diff-bad: the bad copy failed on differing cycles, as it must"; \
	else cat $(TILE_DIFF_DIR)/bad.log; echo "tile-diff-bad: the bad copy failed on something else than differing cycles"; exit 1; fi

# Lockstep bench of the top against release 1.5's. That release's top and
# tile folders are taken from git with every module renamed, and
# tests/top_diff binds them beside the bench's top, where they share the
# package and rtl/lib. Every output port is compared in every cycle, valid or
# not, over the same runs as tile-diff. STATUS reads may differ only in the
# bits that release 1.6 mends, only in the direction of the mend and only in
# the runs of TOP_DIFF_STATUS_RUNS (Top lockstep bench, Expected
# differences). Two bad copies must fail, one in each clock domain: the sum
# egress loading its data register while valid is low, and the AHB slave
# loading its read data on writes.
TOP_DIFF_DIR = $(BUILD)/top-diff
TOP_DIFF_COMMIT = 8a63136
TOP_DIFF_SHARED = rtl/lib rtl/fp_pkg.sv
TOP_DIFF_FILES = $(BENCH_FILES) $(TOP_DIFF_DIR)/fp_top_1_5.sv tests/top_diff/top_shadow.sv

# The runs in which 1.5's STATUS shows a fault that 1.6 mends, with the
# words of a run joined by commas. In saturate the host clears SATURATED
# while pass 0 still clamps, and 1.5 loses the clamps after the clear.
TOP_DIFF_STATUS_RUNS = +test=saturate

# The 1.5 top and tile take the current package and rtl/lib, which is only
# right while these hold what they held in 1.5, untracked files included.
$(TOP_DIFF_DIR)/fp_top_1_5.sv: FORCE
	@git diff --quiet $(TOP_DIFF_COMMIT) -- $(TOP_DIFF_SHARED) && [ -z "$$(git ls-files --others -- $(TOP_DIFF_SHARED))" ] \
	  || { echo "top-diff: $(TOP_DIFF_SHARED) differ from $(TOP_DIFF_COMMIT), whose top would share them"; \
	    git diff --stat $(TOP_DIFF_COMMIT) -- $(TOP_DIFF_SHARED); git ls-files --others -- $(TOP_DIFF_SHARED); exit 1; }
	@mkdir -p $(TOP_DIFF_DIR)
	@for file in $$(git ls-tree --name-only $(TOP_DIFF_COMMIT) rtl/top/ rtl/tile/ | grep '\.sv$$'); do \
	  git show $(TOP_DIFF_COMMIT):$$file; done > $@.source
	@modules=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $@.source | paste -sd '|'); \
	  sed -E "s/\<($$modules)\>/\1_1_5/g" $@.source > $@.new; rm $@.source
	@grep -q '^module fp_top_1_5$$' $@.new && grep -q '^module fp_tile_1_5 (' $@.new \
	  && ! grep '^module ' $@.new | grep -v '^module [a-z0-9_]*_1_5\>' \
	  || { echo "top-diff: no 1.5 top and tile in $(TOP_DIFF_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# bad copies, one a clock domain
$(TOP_DIFF_DIR)/bad/fp_sum_egress.sv: rtl/top/fp_sum_egress.sv
	@mkdir -p $(dir $@)
	@sed 's/^    if (pop) begin$$/    if (pop || !out_valid) begin/' $< > $@
	@! cmp -s $< $@ || { echo "top-diff-bad: the bad copy equals the sum egress"; exit 1; }

$(TOP_DIFF_DIR)/bad/fp_ahb_slave.sv: rtl/top/fp_ahb_slave.sv
	@mkdir -p $(dir $@)
	@sed 's/^    if (transfer \&\& !ahb_hwrite) begin$$/    if (transfer) begin/' $< > $@
	@! cmp -s $< $@ || { echo "top-diff-bad: the bad copy equals the AHB slave"; exit 1; }

# $(call top_diff,FILES,DIR): one line a run, then the verdict. A run passes
# on the bench's BENCH PASS with one report from the shadow, both domains
# compared in some cycle and no cycle differing. The cycles that hold 1.6's
# ID against 1.5's are counted apart, and so are those that hold a STATUS
# read with mended bits, which fail a run outside TOP_DIFF_STATUS_RUNS.
TOP_DIFF_REPORT = ^top diff: [0-9]+ core cycles compared, [0-9]+ differing, [0-9]+ words; [0-9]+ fabric cycles compared, [0-9]+ differing, [0-9]+ holding the ID, [0-9]+ holding a mended STATUS$$

define top_diff
mkdir -p $(2); status=0; \
printf '%s\n' $(1) > $(2)/files.f; \
$(TILE_DIFF_RUNS) > $(2)/runs.txt && [ -s $(2)/runs.txt ] || { echo "top-diff: no runs in $(TILE_DIFF_DESIGNS)"; exit 1; }; \
while read -r run; do \
  log=$(2)/$$(echo "$$run" | tr -d + | tr ' =' '_-').log; start=$$SECONDS; code=0; \
  $(CHECKS_TIMEOUT) $(CHECKS_SIM_RUN) -f $(2)/files.f --top fp_tb $$run +cases=tests/cases < /dev/null > $$log 2>&1 || code=$$?; \
  bench=$$(grep '^BENCH ' $$log | tail -1) || bench="no verdict"; \
  read reports core core_differing fabric fabric_differing id mended words < <(awk '/^top diff/ {reports++} \
    /$(TOP_DIFF_REPORT)/ {core = $$3; core_differing = $$7; words = $$9; fabric = $$11; fabric_differing = $$15; id = $$17; mended = $$21} \
    END {if (reports != 1) core = fabric = 0; print reports + 0, core + 0, core_differing + 0, fabric + 0, fabric_differing + 0, id + 0, mended + 0, words + 0}' $$log); \
  mended_allowed=0; for allowed in $(TOP_DIFF_STATUS_RUNS); do [ "$$allowed" != "$$(echo "$$run" | tr ' ' ,)" ] || mended_allowed=1; done; \
  [ $$code -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && [ $$core -gt 0 ] && [ $$fabric -gt 0 ] \
    && [ $$core_differing -eq 0 ] && [ $$fabric_differing -eq 0 ] && { [ $$mended -eq 0 ] || [ $$mended_allowed -eq 1 ]; } || status=1; \
  echo "$$run: $$bench, $$core core cycles ($$core_differing differ), $$fabric fabric cycles ($$fabric_differing differ, $$id hold the ID, $$mended a mended STATUS$$([ $$mended -eq 0 ] || [ $$mended_allowed -eq 1 ] || echo ', not allowed in this run')), $$words words$$([ $$reports -eq 1 ] || echo ", $$reports shadow reports"), exit $$code$$([ $$code -ne 124 ] || echo ' (time-out)'), $$((SECONDS - start)) s"; \
  grep -h -m 3 '^differs: core' $$log || true; grep -h -m 3 '^differs: fabric' $$log || true; grep -h -m 3 '^mended: ' $$log || true; \
done < $(2)/runs.txt; \
if [ $$status -eq 0 ]; then echo "TOP DIFF PASS"; else echo "TOP DIFF FAIL, logs in $(2)"; fi; \
exit $$status
endef

.PHONY: top-diff top-diff-bad
top-diff top-diff-bad: CHECKS_THREADS = 4

top-diff: $$(TOP_DIFF_FILES) $(TILE_DIFF_DESIGNS)
	@$(call top_diff,$(TOP_DIFF_FILES),$(TOP_DIFF_DIR)/current)

# Each bad copy must fail on differing cycles alone, with the bench passing
# and the shadow reporting both domains in each run, and must differ in its
# own domain.
top_diff_bad_files = $(subst rtl/top/$(1).sv,$(TOP_DIFF_DIR)/bad/$(1).sv,$(TOP_DIFF_FILES))

# $(call top_diff_bad,UNIT,DOMAIN)
define top_diff_bad
if ( $(call top_diff,$(call top_diff_bad_files,$(1)),$(TOP_DIFF_DIR)/bad/$(1)) ) > $(TOP_DIFF_DIR)/bad/$(1).log 2>&1; then \
  cat $(TOP_DIFF_DIR)/bad/$(1).log; echo "top-diff-bad: the bad $(1) passed"; status=1; \
elif grep -q '^differs: $(2) ' $(TOP_DIFF_DIR)/bad/$(1).log && awk '/^\+/ && !/: BENCH PASS, [1-9][0-9]* core cycles .*, [1-9][0-9]* fabric cycles .*, exit 0,/ {other++} \
  END {exit other > 0}' $(TOP_DIFF_DIR)/bad/$(1).log; then \
  grep '^+\|^TOP DIFF' $(TOP_DIFF_DIR)/bad/$(1).log; grep -m 3 '^differs: $(2) ' $(TOP_DIFF_DIR)/bad/$(1).log; \
  echo "top-diff-bad: the bad $(1) failed on differing $(2) cycles, as it must"; \
else cat $(TOP_DIFF_DIR)/bad/$(1).log; echo "top-diff-bad: the bad $(1) failed on something else than differing $(2) cycles"; status=1; fi;
endef

top-diff-bad: $$(call top_diff_bad_files,fp_sum_egress) $$(call top_diff_bad_files,fp_ahb_slave) $(TILE_DIFF_DESIGNS)
	@status=0; \
	$(call top_diff_bad,fp_sum_egress,core) \
	$(call top_diff_bad,fp_ahb_slave,fabric) \
	exit $$status

# Worst slack by class of path (the units a path starts and ends in), at SS
# for setup and FF for hold in the functional mode, on the sign-off netlists
# and parasitics: the tile alone, the top with the tiles' timing models, and
# flat.
PATH_CLASSES_DIR = $(CHECKS_DIR)/path-classes
TILE_VIEWS_LIB = $(BUILD)/fp_tile/views/fp_tile_$(call lc,$(1)).lib
lc = $(shell echo $(1) | tr A-Z a-z)

# $(call path_classes,DESIGN,NETLISTS,SPEFS,SDC,CORNER,CHECK,EXTRA_LIBS,LOG)
define path_classes
env LIB_FILES='$(call corner_libs,$(CHECKS_VTS),$(5)) $(CHECKS_SRAM_LIBS) $(7)' NETLISTS='$(2)' DESIGN=$(1) \
  SPEFS='$(3)' SDC_FILE=$(4) CHECK=$(6) $(CHECKS_TIMEOUT) $(CHECKS_PNR_RUN) flow/report/path_classes.tcl > $(8) 2>&1 \
  || { tail -3 $(8); exit 1; }; head -16 $(8)
endef

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	@$(call path_classes,fp_tile,$(FLAT_TILE_NETLIST),=$(call signoff_spef,fp_tile,SS),flow/constraints/fp_tile.func.sdc,SS,max,,$(PATH_CLASSES_DIR)/tile_setup.log)
	@$(call path_classes,fp_tile,$(FLAT_TILE_NETLIST),=$(call signoff_spef,fp_tile,FF),flow/constraints/fp_tile.func.sdc,FF,min,,$(PATH_CLASSES_DIR)/tile_hold.log)
	@$(call path_classes,fp_top,$(FLAT_TOP_NETLIST),=$(call signoff_spef,fp_top,SS),flow/constraints/fp_top.func.sdc,SS,max,$(call TILE_VIEWS_LIB,SS),$(PATH_CLASSES_DIR)/top_setup.log)
	@$(call path_classes,fp_top,$(FLAT_TOP_NETLIST),=$(call signoff_spef,fp_top,FF),flow/constraints/fp_top.func.sdc,FF,min,$(call TILE_VIEWS_LIB,FF),$(PATH_CLASSES_DIR)/top_hold.log)
	@$(call path_classes,fp_top,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST),=$(call signoff_spef,fp_top,SS) $(foreach t,0 1 2 3 4 5 6 7,u_tile_$(t)=$(call signoff_spef,fp_tile,SS)),flow/constraints/fp_top.func.sdc,SS,max,,$(PATH_CLASSES_DIR)/flat_setup.log)
	@$(call path_classes,fp_top,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST),=$(call signoff_spef,fp_top,FF) $(foreach t,0 1 2 3 4 5 6 7,u_tile_$(t)=$(call signoff_spef,fp_tile,FF)),flow/constraints/fp_top.func.sdc,FF,min,,$(PATH_CLASSES_DIR)/flat_hold.log)

# Power of a sign-off run by unit and by kind of cell, and the flops clocked
# without new data, for the tile; by part for the top. OpenROAD gives the
# flops' clock-pin power from the tile's layout, parasitics and activity with
# every pin off the clock nets held still. POWER_BASE names a tile run to
# compare with, POWER_LABELS the two runs' names in the tables. The bad inputs
# are the run's power table cut short, and the same table with one filler's
# cell renamed without its threshold voltage.
POWER_RUN ?= $(SIGNOFF_OUT)/fp_tile_g1250
POWER_TILE_RUN ?= $(SIGNOFF_OUT)/fp_tile_g1250
POWER_LIMITS ?= signoff/fp_top_g1250.limits.toml
POWER_BASE ?=
POWER_LABELS ?= base run
POWER_DIR = $(CHECKS_DIR)/power/$(notdir $(POWER_RUN))
POWER_LIBS = $(call corner_libs,$(CHECKS_VTS),TT)
POWER_TABLE = $(CHECKS_PYTHON) flow/report/power_table.py --lef $(call cell_lefs,$(CHECKS_VTS)) \
  --tile-run $(POWER_TILE_RUN) --limits $(POWER_LIMITS)

.PHONY: power-table power-table-bad
power-table: THREADS = 4
power-table:
	@mkdir -p $(POWER_DIR)
	@if grep -q '"top": "fp_tile"' $(POWER_RUN)/report.json; then \
	  env LIB_FILES='$(POWER_LIBS)' RUN_DIR=$(POWER_RUN) OUT_DIR=$(POWER_DIR) \
	    $(OPENROAD_RUN) flow/report/power_clock.tcl > $(POWER_DIR)/clock.log 2>&1 || { tail -3 $(POWER_DIR)/clock.log; exit 1; }; \
	  grep '^all pins\|^clock nets\|^pins held' $(POWER_DIR)/clock.log; \
	fi
	@$(POWER_TABLE) $(POWER_RUN) --liberty $(wildcard $(POWER_RUN)/power/macro*.lib) --clock-only $(POWER_DIR) \
	  $(if $(POWER_BASE),--base $(POWER_BASE) --labels $(POWER_LABELS)) | tee $(POWER_DIR)/tables.txt

define power_bad
if $(POWER_TABLE) $(POWER_DIR)/bad/$(1) --liberty $(wildcard $(POWER_RUN)/power/macro*.lib) --clock-only $(POWER_DIR) \
  > $(POWER_DIR)/bad/$(1).log 2>&1; then \
  echo "power-table-bad: $(3) passed"; exit 1; \
elif grep -q '^power_table: .*\($(2)\)' $(POWER_DIR)/bad/$(1).log; then \
  grep -m 1 '^power_table:' $(POWER_DIR)/bad/$(1).log; echo "power-table-bad: $(3) failed, as it must"; \
else tail -3 $(POWER_DIR)/bad/$(1).log; echo "power-table-bad: failed on something else than $(3)"; exit 1; fi
endef

power-table-bad:
	@rm -rf $(POWER_DIR)/bad
	@for case in cut vt; do \
	  mkdir -p $(POWER_DIR)/bad/$$case/power; \
	  for item in report.json layout activity; do ln -s $(abspath $(POWER_RUN))/$$item $(POWER_DIR)/bad/$$case/$$item; done; \
	done
	@head -c 3000000 $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/bad/cut/power/instances.tsv
	@sed -E '0,/\tFILLER_ASAP7_75t_[A-Z]+\t/s//\tFILLER_ASAP7_75t\t/' $(POWER_RUN)/power/instances.tsv \
	  > $(POWER_DIR)/bad/vt/power/instances.tsv
	@! cmp -s $(POWER_RUN)/power/instances.tsv $(POWER_DIR)/bad/vt/power/instances.tsv \
	  || { echo "power-table-bad: no filler in $(POWER_RUN)/power/instances.tsv to rename"; exit 1; }
	@$(call power_bad,cut,instances.tsv\|power table,the cut power table)
	@$(call power_bad,vt,threshold voltage,the unreadable cell type)
