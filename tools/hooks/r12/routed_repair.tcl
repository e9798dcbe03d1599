# Hold keeps 4 ps in hand. The budgets now count from the sign-off's own reference registers, and the router's
# extraction read the worst hold endpoints within about 2 ps of the sign-off's on release 1.1.
repair_routed_timing -rounds 3 -hold_margin 4 -extract_args {-for_timing}
check_wiring
repair_clock_tree -max_skew 20 -no_timing -rounds 4
