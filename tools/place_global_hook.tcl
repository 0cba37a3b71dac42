# the layout tool may rebuild cones of logic during timed placement and repair, which makes the equivalence
# check after global placement slow; keep the logic as synthesized and let it size and buffer only
set_opt_config -keep_logic 1
