# raises the core clock's hold uncertainty from 8 ps to 400 ps, which no flop-to-flop path in the levels meets
s/^set_clock_uncertainty -hold 8 \[all_clocks\]$/set_clock_uncertainty -hold 400 [all_clocks]/
