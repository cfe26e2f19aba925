// Four-phase request and acknowledge between the AHB clock and the core clock.
module sgw_cdc (
    // AHB SIDE
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_start,
    input  wire         ahb_write,
    input  wire [15:2]  ahb_addr,
    input  wire [63:0]  ahb_wdata,
    output wire         ahb_idle,
    output wire         ahb_done,
    output wire         ahb_error,
    output wire [63:0]  ahb_rdata,
    output wire         ahb_core_in_reset,

    // CORE SIDE
    input  wire         clk,
    input  wire         rst_n,
    output wire         core_start,
    output wire         core_write,
    output wire [15:2]  core_addr,
    output wire [63:0]  core_wdata,
    input  wire         core_done,
    input  wire [63:0]  core_rdata
);

    localparam [1:0] AHB_IDLE  = 2'd0;
    localparam [1:0] AHB_WAIT  = 2'd1;
    localparam [1:0] AHB_DRAIN = 2'd2;

    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_BUSY = 2'd1;
    localparam [1:0] CORE_ACK  = 2'd2;

    // SYNCHRONIZERS
    reg         request;
    reg         acknowledge;
    wire        request_seen;
    wire        acknowledge_seen;
    wire        core_running;

    sgw_sync #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    sgw_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // No reset. Both clocks run in either reset, so the pair follows the core
    // reset at all times, also in the first hclk cycle after an AHB reset.
    sgw_sync u_core_reset_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (core_running)
    );

    assign ahb_core_in_reset = ~core_running;

    // AHB SIDE
    reg  [1:0]  ahb_state;
    reg         held_write;
    reg  [15:2] held_addr;
    reg  [63:0] held_wdata;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_state <= AHB_IDLE;
            request   <= 1'b0;
        end else begin
            case (ahb_state)
                AHB_IDLE: begin
                    if (ahb_start) begin
                        ahb_state <= AHB_WAIT;
                        request   <= 1'b1;
                    end
                end
                AHB_WAIT: begin
                    // A core reset drops the request well inside the core
                    // reset's minimum length, so the core never serves it late.
                    if (acknowledge_seen | ~core_running) begin
                        ahb_state <= AHB_DRAIN;
                        request   <= 1'b0;
                    end
                end
                default: begin
                    if (!acknowledge_seen) begin
                        ahb_state <= AHB_IDLE;
                    end
                end
            endcase
        end
    end

    // Held stable from the request's rise until its acknowledge is seen
    always @(posedge hclk) begin
        if ((ahb_state == AHB_IDLE) & ahb_start) begin
            held_write <= ahb_write;
            held_addr  <= ahb_addr;
            held_wdata <= ahb_wdata;
        end
    end

    assign ahb_idle = ahb_state == AHB_IDLE;
    assign ahb_done = (ahb_state == AHB_WAIT) & acknowledge_seen;
    assign ahb_error = (ahb_state == AHB_WAIT) & ~acknowledge_seen & ~core_running;

    // CORE SIDE
    reg  [1:0]  core_state;
    reg         start_q;
    reg         abandoned;
    reg         taken_write;
    reg  [15:2] taken_addr;
    reg  [63:0] taken_wdata;
    reg  [63:0] result;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state  <= CORE_IDLE;
            start_q     <= 1'b0;
            abandoned   <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            start_q <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (request_seen) begin
                        core_state <= CORE_BUSY;
                        start_q    <= 1'b1;
                        abandoned  <= 1'b0;
                    end
                end
                CORE_BUSY: begin
                    // After an AHB reset the access still completes, and its
                    // result is dropped instead of acknowledged.
                    if (!request_seen) begin
                        abandoned <= 1'b1;
                    end
                    if (core_done) begin
                        if (abandoned | ~request_seen) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            core_state  <= CORE_ACK;
                            acknowledge <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (!request_seen) begin
                        core_state  <= CORE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if ((core_state == CORE_IDLE) & request_seen) begin
            taken_write <= held_write;
            taken_addr  <= held_addr;
            taken_wdata <= held_wdata;
        end
        if ((core_state == CORE_BUSY) & core_done) begin
            result <= core_rdata;
        end
    end

    assign core_start = start_q;
    assign core_write = taken_write;
    assign core_addr = taken_addr;
    assign core_wdata = taken_wdata;
    assign ahb_rdata = result;

endmodule
