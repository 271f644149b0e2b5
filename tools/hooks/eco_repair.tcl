# Repair of an ECO's new paths on the extracted routes, with what it changes
# routed again. The stage marks the base's cells dont_touch first, so only
# new cells are resized and buffers go only on nets; -skip_layers keeps the
# router from taking late base nets up to other layers.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -skip_layers \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
