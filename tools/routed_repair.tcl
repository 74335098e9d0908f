# Repair of a routed layout: the layout tool's rounds of repair, extraction and routing

# Exact extraction in every round, since the quick one left hold misses of up to 13 ps on the top that the
# final extraction found. No hold repair here: the top repairs hold after its clock balance, which moves
# whole subtrees after this stage.
repair_routed_timing -setup_margin 0 -skip_hold \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
