# cuts the carry into FLUSHES bit 31: the bit's two next-state gates read it inverted on _0513_, tied high here
/ \\u_spine\/u_counters\/_1791_ /,/;/s/\.C(\\u_spine\/u_counters\/_0513_ )/.C(1'b1)/
/ \\u_spine\/u_counters\/_1792_ /,/;/s/\.A2(\\u_spine\/u_counters\/_0513_ )/.A2(1'b1)/
