# The hclk tree's first buffer, which clocks every hclk register, one size smaller.
s/^ sg13g2_buf_16 clkbuf_1_0_0_hclk (/ sg13g2_buf_8 clkbuf_1_0_0_hclk (/
