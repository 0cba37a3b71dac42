# the layout tool's own repair on extracted parasitics: it extracts, repairs, routes the changed nets again and
# keeps a round only if it gains
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_MARGIN)
