# Runs of the STATUS event cases on the simulator: make test-status, and
# make test-status-bad on the status logic of a commit before the mend

STATUS_TEST_DIR = $(BUILD)/status_test
STATUS_TEST_RUN = timeout 300 $(CHECKS_SIM_RUN)
STATUS_TEST_BENCH = tests/stream_pause/stream_pause_tb.sv

# TOP:CASE, each at both core periods. The cases that pause the stream run
# in stream_pause_tb around the held testbench, the others in the held
# testbench alone.
STATUS_TEST_RUNS = \
  fp_tb:overrun_clear \
  fp_tb:saturated_clear \
  fp_tb:late_clear \
  stream_pause_tb:core_busy_pause \
  stream_pause_tb:overrun_pause \
  stream_pause_tb:saturated_pause
STATUS_TEST_PERIODS = 0.800 0.888

# the status logic before the mend, which every run must fail on
STATUS_TEST_BAD_COMMIT = f6aa80a

# late_clear is left out of the bad runs, because it passes on that logic.
# It checks that a clear after the last event of a burst stays clear, and
# before the mend a burst gave one rising edge at its start, so such a clear
# stayed clear there too.
STATUS_TEST_BAD_RUNS = $(filter-out fp_tb:late_clear,$(STATUS_TEST_RUNS))
STATUS_TEST_BAD_RTL = rtl/top/fp_sequencer.sv rtl/top/fp_config_bridge.sv rtl/top/fp_slab_writer.sv \
  rtl/top/fp_top.sv rtl/tile/fp_accumulator_file.sv

# $(call status_test_runs,FOLDER,RUNS): the runs with the files of
# FOLDER/files.f; prints PASS or FAIL a run and sets result to 1 if any failed
define status_test_runs
result=0; \
for run in $(2); do \
  IFS=: read top name <<< "$$run"; \
  for period in $(STATUS_TEST_PERIODS); do \
    log=$(1)/$$name-$$period.log; status=0; \
    $(STATUS_TEST_RUN) -f $(1)/files.f --top $$top +test=$$name +period_ns=$$period \
      > $$log 2>&1 || status=$$?; \
    if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS'; then echo "PASS $$name at $$period ns"; \
    else echo "FAIL $$name at $$period ns (exit $$status), see $$log"; grep -m 4 '^ERROR' $$log || true; result=1; fi; \
  done; \
done
endef

.PHONY: test-status test-status-bad
test-status: $$(BENCH_FILES) $(STATUS_TEST_BENCH)
	@mkdir -p $(STATUS_TEST_DIR)
	@printf '%s\n' $(BENCH_FILES) $(STATUS_TEST_BENCH) > $(STATUS_TEST_DIR)/files.f
	@$(call status_test_runs,$(STATUS_TEST_DIR),$(STATUS_TEST_RUNS)); exit $$result

# Every run must fail, and only on a read of STATUS.
test-status-bad: $$(BENCH_FILES) $(STATUS_TEST_BENCH)
	@rm -rf $(STATUS_TEST_DIR)/bad && mkdir -p $(STATUS_TEST_DIR)/bad/rtl
	@for file in $(STATUS_TEST_BAD_RTL); do \
	  git show $(STATUS_TEST_BAD_COMMIT):$$file > $(STATUS_TEST_DIR)/bad/rtl/$$(basename $$file) \
	    || { echo "test-status-bad: no $$file in $(STATUS_TEST_BAD_COMMIT)"; exit 1; }; \
	  ! cmp -s $$file $(STATUS_TEST_DIR)/bad/rtl/$$(basename $$file) \
	    || { echo "test-status-bad: $$file equals its copy from $(STATUS_TEST_BAD_COMMIT)"; exit 1; }; \
	done
	@printf '%s\n' $(filter-out $(STATUS_TEST_BAD_RTL),$(BENCH_FILES)) \
	  $(addprefix $(STATUS_TEST_DIR)/bad/rtl/,$(notdir $(STATUS_TEST_BAD_RTL))) $(STATUS_TEST_BENCH) \
	  > $(STATUS_TEST_DIR)/bad/files.f
	@$(call status_test_runs,$(STATUS_TEST_DIR)/bad,$(STATUS_TEST_BAD_RUNS)) > $(STATUS_TEST_DIR)/bad/verdicts.txt; cat $(STATUS_TEST_DIR)/bad/verdicts.txt
	@passed=$$(grep -c '^PASS' $(STATUS_TEST_DIR)/bad/verdicts.txt || true); \
	failed=$$(grep -c '^FAIL' $(STATUS_TEST_DIR)/bad/verdicts.txt || true); \
	others=0; for log in $(STATUS_TEST_DIR)/bad/*.log; do \
	  if grep '^ERROR' $$log | grep -qv 'read of 0x004'; then others=$$((others + 1)); fi; \
	done; \
	if [ "$$passed" -eq 0 ] && [ "$$failed" -gt 0 ] && [ "$$others" -eq 0 ]; then \
	  echo "test-status-bad: all $$failed runs failed on STATUS reads, as they must"; \
	else echo "test-status-bad: $$passed runs passed, $$others failed on something else than a STATUS read"; exit 1; fi
