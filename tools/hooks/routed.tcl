# Repair on the extracted routes, with the touched nets routed again. Hold
# repaired on estimates could still fail after extraction.
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
