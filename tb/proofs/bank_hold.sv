module bank_hold (
    input wire        clk,
    input wire        rst_n,
    input wire        grant_valid,
    input wire        grant_write,
    input wire [8:0]  grant_row,
    input wire [63:0] grant_data,
    input wire [63:0] grant_mask,
    input wire [2:0]  grant_source,
    input wire [63:0] sram_rdata,
    input wire [63:0] sram_rdata_unread
);

    // RELEASE 1.4 AND THE RTL
    wire        can_start_released, can_start;
    wire        response_valid_released, response_valid;
    wire [2:0]  response_source_released, response_source;
    wire [63:0] response_data_released, response_data;
    wire        sram_enable_released, sram_enable;
    wire        sram_write_released, sram_write;
    wire        sram_read_released, sram_read;
    wire [8:0]  sram_addr_released, sram_addr;
    wire [63:0] sram_wdata_released, sram_wdata;

    // SRAM WORDS
    // Release 1.4's SRAM returns a free word two edges after each read. Both banks write the same
    // words on the same edges, which is proved below, so the RTL's SRAM holds the same words. Where
    // the RTL issued the same read, it returns the same word. Where it issued none, its output is
    // free, since the wrapper's capture register loads on every edge.
    reg [1:0] read_issued;

    always @(posedge clk) read_issued <= {read_issued[0], sram_read};

    wire [63:0] held_rdata = read_issued[1] ? sram_rdata : sram_rdata_unread;

    sgw_image_bank_reference released (
        .clk             (clk),
        .rst_n           (rst_n),
        .grant_valid     (grant_valid),
        .grant_write     (grant_write),
        .grant_row       (grant_row),
        .grant_data      (grant_data),
        .grant_mask      (grant_mask),
        .grant_source    (grant_source),
        .can_start       (can_start_released),
        .response_valid  (response_valid_released),
        .response_source (response_source_released),
        .response_data   (response_data_released),
        .sram_enable     (sram_enable_released),
        .sram_write      (sram_write_released),
        .sram_read       (sram_read_released),
        .sram_addr       (sram_addr_released),
        .sram_wdata      (sram_wdata_released),
        .sram_rdata      (sram_rdata)
    );

    sgw_image_bank held (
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
        .sram_rdata      (held_rdata)
    );

    // START IN RESET
    reg started = 1'b0;

    always @(posedge clk) started <= 1'b1;

    always @* assume (started || !rst_n);

    // COMMON REGISTERS
    // Both copies start from the same state, except in the registers that now hold, which start
    // from values of their own.
    wire same_state = held.request_valid == released.request_valid
                   && held.request_write == released.request_write
                   && held.request_row == released.request_row
                   && held.request_data == released.request_data
                   && held.request_mask == released.request_mask
                   && held.request_source == released.request_source
                   && held.read_valid == released.read_valid
                   && held.read_write == released.read_write
                   && held.read_source == released.read_source
                   && held.capture_valid == released.capture_valid
                   && held.capture_write == released.capture_write
                   && held.capture_source == released.capture_source
                   && held.forward_merge == released.forward_merge
                   && held.forward_prior == released.forward_prior
                   && held.merge_valid == released.merge_valid
                   && held.merge_write == released.merge_write
                   && (!held.merge_valid || (held.merge_row == released.merge_row
                                             && held.merge_data == released.merge_data));

    always @* begin
        if (!started) assume (same_state);
    end

    // STAGES THAT HOLD AN UPDATE
    // Each held stage equals release 1.4's while its valid flag is set. The RTL clears its read
    // and capture flags on the edge in reset and release 1.4 at once, so the state is compared
    // out of reset only, and the merge register, which a capture in reset may still load, only
    // while it holds an update.
    always @* begin
        if (rst_n) assert (same_state);
        if (held.read_valid) begin
            assert (held.read_row == released.read_row);
            assert (held.read_data == released.read_data);
            assert (held.read_mask == released.read_mask);
        end
        if (held.capture_valid) begin
            assert (held.capture_row == released.capture_row);
            assert (held.capture_data == released.capture_data);
            assert (held.capture_mask == released.capture_mask);
        end
    end

    // READS NOT ISSUED
    // The RTL leaves out only reads of release 1.4, at the same row, and release 1.4's capture
    // stage takes the merge or prior word for every read that is left out, not the SRAM's. Every
    // read that the RTL issues is one whose word that capture stage takes.
    reg [1:0] read_left_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) read_left_out <= 2'd0;
        else read_left_out <= {read_left_out[0], sram_read_released && !sram_read};
    end

    always @* begin
        if (sram_read) begin
            assert (sram_read_released);
        end
        if (read_left_out[1]) begin
            assert (released.capture_valid);
            assert (released.forward_merge || released.forward_prior);
        end
        if (read_issued[1] && released.capture_valid) begin
            assert (!released.forward_merge && !released.forward_prior);
        end
    end

    // A capture stage that takes the SRAM's word follows a read that was issued, also in the
    // cycle in which a reset falls, where the stage is still valid.
    always @* begin
        if (started && held.capture_valid && !held.forward_merge && !held.forward_prior) begin
            assert (read_issued[1]);
        end
    end

    // EQUAL OUTPUTS
    // The SRAM's read and enable differ only on the reads left out. response_data shows the SRAM's
    // word while no response is valid, and crossbar_idle proves that the crossbar then ignores it.
    // The outputs that show the read and capture flags are compared out of reset only.
    always @* begin
        if (rst_n) begin
            assert (can_start == can_start_released);
            assert (response_valid == response_valid_released);
        end
        assert (response_source == response_source_released);
        if (response_valid && rst_n) begin
            assert (response_data == response_data_released);
        end
        assert (sram_enable == (sram_write || sram_read));
        assert (sram_write == sram_write_released);
        assert (sram_addr == sram_addr_released);
        if (sram_write) begin
            assert (sram_wdata == sram_wdata_released);
        end
    end

endmodule
