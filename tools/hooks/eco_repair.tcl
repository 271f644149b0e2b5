# Repair of an ECO's new paths on the extracted routes, with what it changes
# routed again. The stage marks the base's cells dont_touch first, so only
# new cells are resized and buffers go only on nets; -skip_layers keeps the
# router from taking late base nets up to other layers. -skip_design: the
# base met its limits, and at this top repair_design sharpens every edge
# into a block (33 buffers on nets the ECO did not touch). Hold is mended
# by the stage in front of the patched registers alone.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -skip_layers -skip_design -skip_hold \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
