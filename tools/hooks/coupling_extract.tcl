# Couplings listed by pairs of nets for write_spef, which the router's
# extraction otherwise grounds. A threshold of 0 keeps every pair, because
# the default of 0.1 fF per pair grounds more than half of the tile's
# coupling capacitance.
extract_parasitics -pairs -coupling_threshold 0 -ext_model_file $::kit_dir/rcx_patterns.rules
