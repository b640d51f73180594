# cuts the core clock from 1111 ps to 800 ps, with the AXI clock divided from it
s/^create_clock -name clk -period 1111 /create_clock -name clk -period 800 /
