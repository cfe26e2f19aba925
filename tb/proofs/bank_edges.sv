module bank_edges (
    input wire        clk,
    input wire        rst_n,
    input wire        grant_valid,
    input wire        grant_write,
    input wire [8:0]  grant_row,
    input wire [63:0] grant_data,
    input wire [63:0] grant_mask,
    input wire [2:0]  grant_source,
    input wire [63:0] sram_rdata
);

    wire        can_start;
    wire        response_valid;
    wire [2:0]  response_source;
    wire [63:0] response_data;
    wire        sram_enable;
    wire        sram_write;
    wire        sram_read;
    wire [8:0]  sram_addr;
    wire [63:0] sram_wdata;

    sgw_image_bank bank (
        .clk             (clk),
        .rst_n           (rst_n),
        .grant_valid     (grant_valid),
        .grant_write     (grant_write),
        .grant_row       (grant_row),
        .grant_data      (grant_data),
        .grant_mask      (grant_mask),
        .grant_source    (grant_source),
        .can_start       (can_start),
        .response_valid  (response_valid),
        .response_source (response_source),
        .response_data   (response_data),
        .sram_enable     (sram_enable),
        .sram_write      (sram_write),
        .sram_read       (sram_read),
        .sram_addr       (sram_addr),
        .sram_wdata      (sram_wdata),
        .sram_rdata      (sram_rdata)
    );

    // SAMPLES AT EVERY STEP
    // The solver steps faster than the clock, so the reset and the requests can change
    // between clock edges.
    reg        started = 1'b0;
    reg        clock_before;
    reg        enable_before;
    reg        write_before;
    reg        read_before;
    reg [8:0]  addr_before;
    reg [63:0] wdata_before;
    reg        reset_taken = 1'b0;
    reg [141:0] grant_before;

    wire [141:0] grant = {grant_valid, grant_write, grant_row, grant_data, grant_mask, grant_source};
    wire clock_rose = started && clk && !clock_before;

    always @($global_clock) begin
        started       <= 1'b1;
        reset_taken   <= reset_taken || (clock_rose && !rst_n);
        grant_before  <= grant;
        clock_before  <= clk;
        enable_before <= sram_enable;
        write_before  <= sram_write;
        read_before   <= sram_read;
        addr_before   <= sram_addr;
        wdata_before  <= sram_wdata;
    end

    // START IN RESET
    // The synchronous resets act only on a clock edge, so the first reset spans one.
    always @* assume (reset_taken || !rst_n);

    // The crossbar grants only what the bank can start, from flops of the same clock.
    always @* assume (!grant_valid || can_start);
    always @* begin
        if (started && !clock_rose) assume (grant == grant_before);
    end

    // SRAM INPUTS MOVE ONLY AT A CLOCK EDGE
    always @* begin
        if (started && !clock_rose) begin
            assert (sram_enable == enable_before);
            assert (sram_write == write_before);
            assert (sram_read == read_before);
            assert (sram_addr == addr_before);
            assert (sram_wdata == wdata_before);
        end
    end

endmodule
