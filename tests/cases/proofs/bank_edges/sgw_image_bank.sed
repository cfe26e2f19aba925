# The read stage's valid flag is cleared by an asynchronous reset again, in the forward flags' block.
/^            read_valid    <= 1'b0;$/d
/^            read_valid    <= request_valid;$/d
/so the capture stage keeps the decision that left its read out/{n;s/^    always @(posedge clk) begin$/    always @(posedge clk or negedge rst_n) begin/;}
s/^            forward_merge <= 1'b0;$/&\n            read_valid    <= 1'b0;/
s/^            read_forward_merge <= request_valid \& request_after_read;$/&\n            read_valid    <= request_valid;/
