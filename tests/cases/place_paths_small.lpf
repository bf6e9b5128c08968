FREQUENCY PORT "clk_a" 250 MHz;
FREQUENCY PORT "clk_b" 200 MHz;
