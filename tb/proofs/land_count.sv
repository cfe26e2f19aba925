module land_count_checks #(
    parameter [3:0] LAND = 4'd9
) (
    input wire       clk,
    input wire       rst_n,
    input wire [3:0] state,
    input wire [1:0] land_count
);

    // START IN RESET
    reg started = 1'b0;

    always @(posedge clk) started <= 1'b1;

    always @* assume (started || !rst_n);

    // The count wraps to 0 as the landing ends, so clearing it on the grant changes nothing.
    always @* begin
        if (started && state != LAND) begin
            assert (land_count == 2'd0);
        end
    end

endmodule

bind sgw_regs land_count_checks #(.LAND(IMAGE_LAND)) u_land_count_checks (.*);
