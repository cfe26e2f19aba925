module bank_reset_checks (
    input wire       clk,
    input wire       rst_n,
    input wire       grant_valid,
    input wire       can_start,
    input wire       read_valid,
    input wire       capture_valid,
    input wire       merge_valid,
    input wire [8:0] read_row,
    input wire [8:0] capture_row,
    input wire [8:0] merge_row,
    input wire       forward_merge,
    input wire       forward_prior
);

    // START IN RESET
    // The core reset comes from the synchronizer's flops and lasts at least 16 edges, so every
    // reset here spans two or more.
    reg       started = 1'b0;
    reg [1:0] low_edges = 2'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (rst_n) low_edges <= 2'd0;
        else if (low_edges != 2'd2) low_edges <= low_edges + 2'd1;
    end

    always @* assume (!rst_n || low_edges == 2'd2 || (started && low_edges == 2'd0));

    // The crossbar grants only what the bank can start.
    always @* assume (!grant_valid || can_start);

    // Copies of the forward flags without their reset, which equal the flags while the reset is
    // high.
    reg merge_copy;
    reg prior_copy;

    always @(posedge clk) begin
        merge_copy <= read_valid & capture_valid & (read_row == capture_row);
        prior_copy <= read_valid & merge_valid & (read_row == merge_row);
    end

    always @* begin
        if (started && rst_n) begin
            assert (merge_copy == forward_merge);
            assert (prior_copy == forward_prior);
        end
    end

endmodule

bind sgw_image_bank bank_reset_checks u_bank_reset_checks (.*);
