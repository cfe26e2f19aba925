# The forward flags are cleared by an asynchronous reset, while the stages that carry them clear on
# the edge.
/so the capture stage keeps the decision that left its read out/{n;s/^    always @(posedge clk) begin$/    always @(posedge clk or negedge rst_n) begin/;}
