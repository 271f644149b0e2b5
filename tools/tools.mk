# Command lines of the team's tools: synthesis, place and route, simulation
# and equivalence. Everything else in the flow calls these variables.

THREADS ?= 8

# synthesis
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
# The reference leaves the RTL's assertions out, as synthesis does.
SYNTH_REF = $(SYNTH_TOOL) ref --threads $(THREADS) --ignore-assertions

# place and route, one stage a session
PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOKS = $(CURDIR)/tools/hooks
# its warnings for a constraint whose objects are not found or that does nothing
PNR_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# equivalence
EQUIV_TOOL = eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config

# simulation
SIM_TOOL = poppy
SIM_RUN = $(SIM_TOOL) sim

# $(call equiv_job,FILE,GOLDEN,CANDIDATE,KEYS...): an eqcheck job file
define equiv_job
	@{ echo "input_paths:"; \
	   echo "  - $(2)"; \
	   echo "  - $(3)"; \
	   echo "verilog_design1_top: '$($(1)_DESIGN)'"; \
	   echo "verilog_design2_top: '$($(1)_DESIGN)'"; \
	   echo "liberty_files: [$$(cd $($(1)_DIR)/equiv && ls in/*.lib | sed "s/.*/'&'/" | paste -sd,)]"; \
	   echo "clock: ['$($(1)_EQUIV_CLOCKS)']"; \
	   echo "budget_wall_s: $($(1)_EQUIV_BUDGET)"; \
	   echo "threads: $(THREADS)"; \
	   printf '%s\n' $(5); } > $($(1)_DIR)/equiv/$(4).yaml
endef

# $(call equiv_rules,LEVEL): the placed and stitched netlist against the RTL,
# in two jobs. The first proves the synthesised netlist against the RTL from
# a reset, led by synthesis' stages; an x of the RTL (reads past the end of
# arrays of six entries) may take any value there, as in sign-off. The second
# proves the placed netlist against the synthesised one register by register,
# with scan_en held low and scan_out taken off both. Its glitch rule is off:
# it flags the repaired logic before the clock gates' enables, which the
# gates latch and which timing checks as clock gating. The checker refuses
# linked paths and inputs in its own folder, so it runs in the build folder's
# real path with its inputs in in/.
define equiv_rules
$(1)_EQUIV = $$(realpath $$(BUILD))/$$($(1)_DESIGN)/equiv
$$($(1)_DIR)/equiv/pass: $$($(1)_DIR)/3_place.odb $$($(1)_DIR)/1_synth.v $$($(1)_RTL)
	@rm -rf $$($(1)_DIR)/equiv && mkdir -p $$($(1)_DIR)/equiv/in
	$$(call run_logged,$$($(1)_DIR)/logs/equiv_netlists.log,\
	  env $$($(1)_ENV) INPUT=$$($(1)_DIR)/3_place.odb OUTPUT=$$($(1)_DIR)/equiv/in/placed.v \
	    $$(PNR_RUN) flow/scan/equiv_netlist.tcl && \
	  env $$($(1)_ENV) INPUT=$$($(1)_DIR)/1_synth.v OUTPUT=$$($(1)_DIR)/equiv/in/synth_unscanned.v \
	    $$(PNR_RUN) flow/scan/equiv_netlist.tcl)
	$$(call run_logged,$$($(1)_DIR)/logs/equiv_ref.log,\
	  $$(SYNTH_REF) --top $$($(1)_DESIGN) $$(addprefix --lib ,$$($(1)_LIBS_SS)) \
	  -o $$($(1)_DIR)/equiv/in/ref.v $$($(1)_RTL))
	@cp $$($(1)_DIR)/1_synth.v $$($(1)_DIR)/equiv/in/synth.v
	@cp -r $$($(1)_DIR)/synth/stages $$($(1)_DIR)/equiv/in/stages
	@for lib in $$($(1)_LIBS_SS); do zcat -f $$$$lib > $$($(1)_DIR)/equiv/in/$$$$(basename $$$$lib .gz); done
	$$(call equiv_job,$(1),['in/ref.v'$$(comma) 'in/ref.v.boxes'],['in/synth.v'$$(comma) 'in/ref.v.boxes'],rtl,\
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" "hints: ['in/stages']" \
	  "reset: {$$($(1)_EQUIV_RESET)}" "reset_cycles: 2" "report_json: rtl.json" "log_file: rtl.log")
	$$(call run_logged,$$($(1)_DIR)/logs/equiv_rtl.log,cd $$($(1)_EQUIV) && $$(EQUIV_RUN) rtl.yaml)
	$$(call equiv_job,$(1),'in/synth_unscanned.v','in/placed.v',layout,\
	  "mode: strict" "registers: paired" "golden_x: free" "control_rule: off" "constants: {scan_en: 0}" \
	  "report_json: layout.json" "log_file: layout.log")
	$$(call run_logged,$$($(1)_DIR)/logs/equiv_layout.log,cd $$($(1)_EQUIV) && $$(EQUIV_RUN) layout.yaml)
	@touch $$@
endef

# The flow needs every tool above on the path.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
