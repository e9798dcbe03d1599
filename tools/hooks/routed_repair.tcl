# Hold keeps 10 ps in hand. With 5 ps, sign-off read the fast corner's hold on the pass-through inputs at 0.7 ps.
repair_routed_timing -rounds 3 -hold_margin 10 -extract_args {-for_timing}
check_wiring
