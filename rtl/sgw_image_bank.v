// Read-modify-write pipeline of one image bank with merge forwarding.
module sgw_image_bank (
    input  wire         clk,
    input  wire         rst_n,

    // GRANTED REQUEST
    input  wire         grant_valid,
    input  wire         grant_write,
    input  wire [8:0]   grant_row,
    input  wire [63:0]  grant_data,
    input  wire [63:0]  grant_mask,
    input  wire [2:0]   grant_source,
    output wire         can_start,

    // READ RESPONSE
    output wire         response_valid,
    output wire [2:0]   response_source,
    output wire [63:0]  response_data,

    // IMAGE SRAM
    output wire         sram_enable,
    output wire         sram_write,
    output wire         sram_read,
    output wire [8:0]   sram_addr,
    output wire [63:0]  sram_wdata,
    input  wire [63:0]  sram_rdata
);

    // REQUEST REGISTER
    reg         request_valid;
    reg         request_write;
    reg  [8:0]  request_row;
    reg  [63:0] request_data;
    reg  [63:0] request_mask;
    reg  [2:0]  request_source;

    // SRAM READ STAGE
    reg         read_valid;
    reg         read_write;
    reg  [8:0]  read_row;
    reg  [63:0] read_data;
    reg  [63:0] read_mask;
    reg  [2:0]  read_source;
    reg         read_forward_merge;
    reg         read_forward_prior;

    // CAPTURE STAGE
    reg         capture_valid;
    reg         capture_write;
    reg  [8:0]  capture_row;
    reg  [63:0] capture_data;
    reg  [63:0] capture_mask;
    reg  [2:0]  capture_source;
    reg         forward_merge;
    reg         forward_prior;

    // MERGE REGISTER AND THE ONE BEFORE IT
    reg         merge_valid;
    reg         merge_write;
    reg  [8:0]  merge_row;
    reg  [63:0] merge_data;
    reg  [63:0] prior_data;

    // FORWARD DECISION
    // Updates granted one and two cycles earlier write after this access
    // reads, so the capture stage takes their merges instead of the SRAM
    // word. The rows are compared while the access is in the request stage,
    // and its SRAM read is not issued when either matches. The capture stage
    // must use this same decision, or it would select the output of a read
    // that never happened.
    wire request_after_read    = read_valid & (request_row == read_row);
    wire request_after_capture = capture_valid & (request_row == capture_row);
    wire request_forward       = request_after_read | request_after_capture;

    // SLOTS
    // An update reads on the first edge after its grant and writes on the
    // fourth. A grant is refused while the update three cycles ahead of it
    // still has its write to come on the edge where this read would be.
    assign can_start = ~(capture_valid & capture_write);

    // SRAM control flops take a synchronous reset, the read and capture
    // stages too, since the forward decision reads their valid flags.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            read_valid    <= 1'b0;
            read_write    <= 1'b0;
            capture_valid <= 1'b0;
            capture_write <= 1'b0;
            merge_valid   <= 1'b0;
            merge_write   <= 1'b0;
        end else begin
            request_valid <= grant_valid;
            request_write <= grant_valid & grant_write;
            read_valid    <= request_valid;
            read_write    <= request_write;
            capture_valid <= read_valid;
            capture_write <= read_write;
            merge_valid   <= capture_valid;
            merge_write   <= capture_valid & capture_write;
        end
    end

    // The forward flags clear on the same edge as the stages that carry them,
    // so the capture stage keeps the decision that left its read out.
    always @(posedge clk) begin
        if (!rst_n) begin
            forward_merge <= 1'b0;
            forward_prior <= 1'b0;
            read_forward_merge <= 1'b0;
            read_forward_prior <= 1'b0;
        end else begin
            read_forward_merge <= request_valid & request_after_read;
            read_forward_prior <= request_valid & request_after_capture;
            forward_merge <= read_forward_merge;
            forward_prior <= read_forward_prior;
        end
    end

    always @(posedge clk) begin
        if (grant_valid) begin
            request_row    <= grant_row;
            request_data   <= grant_data;
            request_mask   <= grant_mask;
            request_source <= grant_source;
        end
        if (request_valid) begin
            read_row       <= request_row;
            read_data      <= request_data;
            read_mask      <= request_mask;
        end
        if (read_valid) begin
            capture_row    <= read_row;
            capture_data   <= read_data;
            capture_mask   <= read_mask;
        end
        // The sources move on every edge, because response_source shows
        // capture_source also while no response is valid.
        read_source    <= request_source;
        capture_source <= read_source;
    end

    // MERGE
    wire [63:0] current = forward_merge ? merge_data
                        : forward_prior ? prior_data
                        : sram_rdata;
    wire [63:0] merged = capture_write ? ((current & ~capture_mask) | (capture_data & capture_mask))
                                       : current;

    always @(posedge clk) begin
        if (capture_valid) begin
            merge_row  <= capture_row;
            merge_data <= merged;
        end
        if (merge_valid) begin
            prior_data <= merge_data;
        end
    end

    assign response_valid = capture_valid & ~capture_write;
    assign response_source = capture_source;
    assign response_data = merged;

    // SRAM PORT
    wire        write_now = merge_valid & merge_write;

    wire        read_now  = request_valid & ~request_forward;

    assign sram_enable = write_now | read_now;
    assign sram_write = write_now;
    assign sram_read = read_now;
    assign sram_addr = write_now ? merge_row : request_row;
    assign sram_wdata = merge_data;

    // SLOT CHECKS
    // The stages advance on every edge, so an update that is granted is in the
    // merge register after three edges and written on the fourth.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(request_valid && write_now));
            assert (!write_now || (sram_enable && sram_write && (sram_addr == merge_row)));
        end
    end

endmodule
