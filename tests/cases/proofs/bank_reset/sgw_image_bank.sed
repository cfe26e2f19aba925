# The forward decision of the read stage leaves out the request's valid flag.
s/^            read_forward_merge <= request_valid \& request_after_read;$/            read_forward_merge <= request_after_read;/
