# Speed grades (specification, Speed grades): one layout of each level,
# built at the 1.25 GHz grade's period (FP_CORE_PERIOD, Makefile), judged by
# sign-off at both grades. Each grade has its own configuration and design
# description; the 1.25 GHz grade's descriptions are written from the
# level's own by flow/grades/design_json.py and committed.

GRADE_DESIGNS = designs/fp_tile_g1250.json designs/fp_top_g1250.json

designs/%_g1250.json: designs/%.json flow/grades/design_json.py
	python3 flow/grades/design_json.py $< $@ 0.800

.PHONY: grade-designs grade-designs-check
grade-designs: $(GRADE_DESIGNS)

# A committed description that differs from what the generator writes fails.
grade-designs-check:
	@mkdir -p $(BUILD)/grades; status=0; \
	for design in $(GRADE_DESIGNS); do \
	  source=$$(echo $$design | sed 's/_g1250//'); \
	  python3 flow/grades/design_json.py $$source $(BUILD)/grades/$$(basename $$design) 0.800 || status=1; \
	  if cmp -s $$design $(BUILD)/grades/$$(basename $$design); then echo "grade-designs-check: $$design as written"; \
	  else echo "grade-designs-check: $$design differs from what flow/grades/design_json.py writes"; status=1; fi; \
	done; exit $$status
