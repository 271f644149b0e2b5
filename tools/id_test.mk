# Own test of the ID register on the simulator: make test-id, test-id-bad

ID_TEST_DIR = $(BUILD)/id_test
ID_TEST_RUN = timeout 120 $(SIM_RUN) --seed 1
ID_TEST_BENCH = tests/id_register/id_register_tb.sv
ID_TEST_RTL = $(shell python3 -c 'import json; print(*json.load(open("designs/fp_top.json"))["files"])')

# A metal revision's trial: make test-id ID_METAL_REVISION=1 builds the RTL
# with that revision and expects it in ID.
ID_METAL_REVISION ?=
ID_TEST_DEFINES = $(if $(ID_METAL_REVISION),-D FP_METAL_REVISION=$(ID_METAL_REVISION))
ID_TEST_EXPECTED = $(if $(ID_METAL_REVISION),+id=$(shell printf '4650016%x' $(ID_METAL_REVISION)))

# $(call id_test_files,LIST,RTL): the kit cells that the RTL instantiates,
# the SRAM models, the RTL and the test
define id_test_files
mkdir -p $(dir $(1)); \
printf '%s\n' $(CHECKS_CELLS) sim/fakeram_256x64.sv sim/fakeram7_128x64.sv $(2) $(ID_TEST_BENCH) > $(1)
endef

# $(call id_test_run,LIST,LOG,ARGUMENTS): exit status in status, seconds in seconds
define id_test_run
start=$$SECONDS; status=0; \
$(ID_TEST_RUN) -f $(1) --top id_register_tb $(3) > $(2) 2>&1 || status=$$?; \
seconds=$$((SECONDS - start))
endef

.PHONY: test-id test-id-bad

test-id: $$(CHECKS_CELLS) $(ID_TEST_BENCH) designs/fp_top.json
	@$(call id_test_files,$(ID_TEST_DIR)/good.f,$(ID_TEST_RTL))
	@$(call id_test_run,$(ID_TEST_DIR)/good.f,$(ID_TEST_DIR)/good.log,$(ID_TEST_DEFINES) $(ID_TEST_EXPECTED)); \
	  grep -h '^ERROR\|^id register' $(ID_TEST_DIR)/good.log | head -20; \
	  if [ $$status -eq 0 ] && tail -1 $(ID_TEST_DIR)/good.log | grep -qx 'TEST PASS'; then \
	    echo "test-id: TEST PASS in $$seconds s"; \
	  else echo "test-id: failed (exit $$status$$([ $$status -ne 124 ] || echo ', time-out')), see $(ID_TEST_DIR)/good.log"; exit 1; fi

# Each bad run must fail, with TEST FAIL last, on its own check:
# NAME:SOURCE:ARGUMENTS:expected ERROR text. write_okay refuses no write of
# ID (a bad copy of the register file), and metal_1 expects the first metal
# revision of the unchanged RTL.
ID_TEST_BAD_RUNS = \
  write_okay:bad::'write 0x[0-9a-f]* to 0x010 size 2: got OKAY, expected ERROR' \
  metal_1:good:+id=46500161:'read of 0x010 size 2: data 0x46500160, expected 0x46500161'

$(ID_TEST_DIR)/bad/fp_config_registers.sv: rtl/top/fp_config_registers.sv
	@mkdir -p $(dir $@)
	@sed '/^ *|| (request_write && request_id)$$/d' $< > $@
	@! cmp -s $< $@ || { echo "test-id-bad: the bad copy equals the register file"; exit 1; }

test-id-bad: $$(CHECKS_CELLS) $(ID_TEST_BENCH) designs/fp_top.json $(ID_TEST_DIR)/bad/fp_config_registers.sv
	@$(call id_test_files,$(ID_TEST_DIR)/good.f,$(ID_TEST_RTL))
	@$(call id_test_files,$(ID_TEST_DIR)/bad.f,$(subst rtl/top/fp_config_registers.sv,$(ID_TEST_DIR)/bad/fp_config_registers.sv,$(ID_TEST_RTL)))
	@grep -q '^$(ID_TEST_DIR)/bad/fp_config_registers.sv$$' $(ID_TEST_DIR)/bad.f \
	  || { echo "test-id-bad: the bad copy is not in the file list"; exit 1; }
	@result=0; \
	for run in $(ID_TEST_BAD_RUNS); do \
	  IFS=: read name source arguments expected <<< "$$run"; \
	  log=$(ID_TEST_DIR)/bad_$$name.log; \
	  $(call id_test_run,$(ID_TEST_DIR)/$$source.f,$$log,$$arguments); \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! tail -1 $$log | grep -qx 'TEST FAIL'; then \
	    echo "FAIL $$name: the test did not fail (exit $$status), see $$log"; result=1; \
	  elif ! grep -q "^ERROR.*$$expected" $$log; then \
	    echo "FAIL $$name: the test failed, but not on $$expected, see $$log"; result=1; \
	  else echo "PASS the test fails $$name in $$seconds s: $$(grep -m1 "^ERROR.*$$expected" $$log)"; fi; \
	done; \
	exit $$result
