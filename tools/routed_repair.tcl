# Repair of a routed layout: the layout tool's rounds of repair, extraction and routing

# Exact extraction in every round, since the quick one left hold misses of up to 13 ps on the top that the
# final extraction found. No hold repair here: the top repairs hold after its clock balance, which moves
# whole subtrees after this stage. Setup is repaired to 25 ps, since the balance and the hold buffers
# after it take part of what this stage leaves (a margin of 0 left +17.9 ps between flops at sign-off).
repair_routed_timing -setup_margin 25 -skip_hold \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
