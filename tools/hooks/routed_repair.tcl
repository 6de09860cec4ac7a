# the router's own repair on extracted wires: each round is routed and
# extracted again, and a round that makes timing worse is taken back
repair_routed_timing -setup_margin [flow_setting ROUTED_SETUP_MARGIN_PS 5] -hold_margin 5 \
    -extract_args "-ext_model_file $::kit_dir/rcx_patterns.rules"
