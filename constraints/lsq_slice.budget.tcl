# slice port budgets
# Every port of the slice gets the same share in every copy, because the four copies share one LEF, one
# pin order and one timing model. The outside share covers the spine register, its wire to the slice pin
# and the slice input buffer. It is revised once from the first flat run.
set slice_outside_share 0.65
set slice_input_delay [expr {round($slice_outside_share * $slice_period)}]
set slice_output_delay [expr {round($slice_outside_share * $slice_period)}]
