# Changes between two releases of the tile's timing views

MODEL_PYTHON ?= python3
MODEL_BASE ?=
MODEL_NEW ?= $(tile_DIR)/views
MODEL_TOLERANCE_PS ?= 1.0
MODEL_FAIL_WORSE ?=
MODEL_DIR = $(BUILD)/checks/model-diff
MODEL_CORNERS = ss tt ff

# $(call model_diff,BASE,NEW,FAIL_WORSE)
model_diff = $(MODEL_PYTHON) flow/report/model_diff.py $(1) $(2) --design fp_tile \
  --tolerance $(MODEL_TOLERANCE_PS) $(if $(filter 1,$(3)),--fail-worse)

# The views are not prerequisites, so that the report never builds the tile
# again. A missing view stops the script.
.PHONY: tile-model-diff tile-model-diff-bad
tile-model-diff:
	@test -n "$(MODEL_BASE)" || { echo "tile-model-diff: give MODEL_BASE, the folder of the base views"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@$(call model_diff,$(MODEL_BASE),$(MODEL_NEW),$(MODEL_FAIL_WORSE)) > $(MODEL_DIR)/model_diff.txt 2>&1; \
	  status=$$?; cat $(MODEL_DIR)/model_diff.txt; exit $$status

# Bad copies of the base views: one pin loses its first timing group, the SS
# view is cut in the middle, and every setup constraint of one input is raised
# by 10 ps. Only the SS view is changed, the others are copied.
MODEL_BAD_DIR = $(MODEL_DIR)/bad
MODEL_BAD_PIN ?= cfg_valid

define model_raise_setup
import re, sys
source, target, pin = sys.argv[1:]
text = open(source).read()
start = text.index('    pin("%s") {\n' % pin)
end = text.index('\n    }\n', start)
raise_numbers = lambda line: re.sub(r'-?[0-9]+(\.[0-9]+)?', lambda number: '%g' % (float(number.group()) + 10), line)
lines, setup = text[start:end].split('\n'), False
for number, line in enumerate(lines):
    if line.startswith('      timing() {'):
        setup = False
    if line.strip() == 'timing_type : setup_rising;':
        setup = True
    if setup and re.match(r' *(values\(|")', line):
        lines[number] = raise_numbers(line)
open(target, 'w').write(text[:start] + '\n'.join(lines) + text[end:])
endef

# $(call model_bad,CASE,FAIL_WORSE,MESSAGE)
define model_bad
if ( $(call model_diff,$(MODEL_BASE),$(MODEL_BAD_DIR)/$(1),$(2)) ) > $(MODEL_BAD_DIR)/$(1).log 2>&1; then \
  echo "tile-model-diff-bad: $(1) passed"; status=1; \
elif grep -q -- '$(3)' $(MODEL_BAD_DIR)/$(1).log; then \
  echo "tile-model-diff-bad: $(1) failed, as it must: $$(grep -m 1 -- '$(3)' $(MODEL_BAD_DIR)/$(1).log)"; \
else \
  tail -3 $(MODEL_BAD_DIR)/$(1).log; echo "tile-model-diff-bad: $(1) failed without '$(3)'"; status=1; \
fi;
endef

tile-model-diff-bad: export MODEL_RAISE_SETUP = $(model_raise_setup)
tile-model-diff-bad:
	@test -n "$(MODEL_BASE)" || { echo "tile-model-diff-bad: give MODEL_BASE, the folder of the base views"; exit 1; }
	@rm -rf $(MODEL_BAD_DIR)
	@for case in missing cut worse; do \
	  mkdir -p $(MODEL_BAD_DIR)/$$case; \
	  cp $(foreach corner,$(MODEL_CORNERS),$(MODEL_BASE)/fp_tile_$(corner).lib) $(MODEL_BAD_DIR)/$$case/; \
	done
	@awk '/^    pin\("$(MODEL_BAD_PIN)"\)/ {inside = 1} inside && /^    \}/ {inside = 0} \
	  inside && !done && /^      timing\(\) \{/ {skip = 1} \
	  skip {if (/^      \}/) {skip = 0; done = 1}; next} {print}' \
	  $(MODEL_BASE)/fp_tile_ss.lib > $(MODEL_BAD_DIR)/missing/fp_tile_ss.lib
	@head -c $$(( $$(wc -c < $(MODEL_BASE)/fp_tile_ss.lib) / 2 )) $(MODEL_BASE)/fp_tile_ss.lib > $(MODEL_BAD_DIR)/cut/fp_tile_ss.lib
	@$(MODEL_PYTHON) -c "$$MODEL_RAISE_SETUP" $(MODEL_BASE)/fp_tile_ss.lib $(MODEL_BAD_DIR)/worse/fp_tile_ss.lib $(MODEL_BAD_PIN)
	@for case in missing cut worse; do \
	  ! cmp -s $(MODEL_BASE)/fp_tile_ss.lib $(MODEL_BAD_DIR)/$$case/fp_tile_ss.lib \
	    || { echo "tile-model-diff-bad: the $$case copy equals the base view"; exit 1; }; \
	done
	@status=0; \
	$(call model_bad,missing,,: arc .* in base only) \
	$(call model_bad,cut,,fp_tile_ss.lib line [0-9]*: cannot read) \
	$(call model_bad,worse,1,^model_diff: [0-9]* arcs worse by more than) \
	exit $$status
