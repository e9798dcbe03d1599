repair_clock_tree -max_skew 20 -no_timing -rounds 4
