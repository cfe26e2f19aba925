# The landing ends a cycle early and leaves the count at 3.
s/if (land_count == 2'd3) begin/if (land_count == 2'd2) begin/
