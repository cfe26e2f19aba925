# The read stage's valid flag is cleared by the asynchronous reset again.
/^            read_valid    <= 1'b0;$/d
/^            read_valid    <= request_valid;$/d
s/^            forward_merge <= 1'b0;$/&\n            read_valid    <= 1'b0;/
s/^            read_forward_merge <= request_valid \& request_after_read;$/&\n            read_valid    <= request_valid;/
