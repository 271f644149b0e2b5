# Estimates from the extraction rules, so that the tree and hold repair see
# the wires that extraction will give. With the platform's values alone the
# top's clock tree was estimated at about twice its extracted delay, and
# hold repaired on estimates failed by up to 34 ps after extraction.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
