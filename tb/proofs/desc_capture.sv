module desc_capture_checks #(
    parameter [3:0] TAKE = 4'd6
) (
    input wire        clk,
    input wire        rst_n,
    input wire [3:0]  desc_read,
    input wire [43:0] desc_index,
    input wire [3:0]  bank_read,
    input wire [3:0]  bank_write,
    input wire [3:0]  state,
    input wire [1:0]  desc_bank
);

    // START IN RESET
    reg [1:0] age = 2'd0;

    always @(posedge clk) age <= age == 2'd3 ? 2'd3 : age + 2'd1;

    always @* assume (age != 2'd0 || !rst_n);

    // At LANES = 4 every lane reads only its own bank.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : own_bank
            always @* assume (!desc_read[lane] || desc_index[11*lane+9 +: 2] == lane);
        end
    endgenerate

    // BANK ACCESSES TWO CYCLES AGO
    reg [3:0] read_1, read_2, write_1, write_2, lane_1, lane_2;

    always @(posedge clk) begin
        read_1 <= bank_read;
        read_2 <= read_1;
        write_1 <= bank_write;
        write_2 <= write_1;
        lane_1 <= desc_read;
        lane_2 <= lane_1;
    end

    // A lane and an AHB read take the capture register two cycles after their own read, which is
    // never a write cycle, so a read enable raised during a write changes no word that is taken.
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_takes
            always @* begin
                if (age == 2'd3 && rst_n && lane_2[lane]) begin
                    assert (read_2[lane] && !write_2[lane]);
                end
            end
        end
    endgenerate

    always @* begin
        if (age == 2'd3 && rst_n && state == TAKE) begin
            assert (read_2[desc_bank] && !write_2[desc_bank]);
        end
    end

endmodule

bind sgw_regs desc_capture_checks #(.TAKE(DESC_TAKE)) u_desc_capture_checks (.*);
