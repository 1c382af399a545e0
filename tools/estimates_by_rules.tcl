# Estimates that foretell extraction by the platform's rules, for the levels
# whose settings ask for it (flow/global_route.tcl sources this through
# ESTIMATES_BY_RULES of tools.mk). Without it laypnr's estimates go by
# set_wire_rc and set_layer_rc alone (EST-0322).
set_extraction_rules_file $platform/rcx_patterns.rules
