// Control, status, counters and the AHB access to the tables.
module sgw_regs #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // REQUESTS FROM THE CROSSING
    input  wire                 request_start,
    input  wire                 request_write,
    input  wire [15:2]          request_addr,
    input  wire [63:0]          request_wdata,
    output wire                 request_done,
    output wire [63:0]          request_rdata,

    // CONTROL AND STATUS
    output wire                 enable,
    input  wire                 ingress_partial,
    input  wire                 route_busy,
    input  wire [LANES-1:0]     dispatch_pending,
    input  wire [LANES-1:0]     lane_busy,
    input  wire                 egress_idle,

    // EVENTS
    input  wire                 frame_in_event,
    input  wire [1:0]           malformed_events,
    input  wire                 miss_event,
    input  wire                 frame_out_event,
    input  wire [LANES-1:0]     rx_range_events,
    input  wire [LANES-1:0]     tx_range_events,

    // ROUTING TABLE PORT
    output wire                 route_valid,
    output wire                 route_write,
    output wire [8:0]           route_index,
    output wire [63:0]          route_wdata,
    input  wire                 route_grant,
    input  wire                 route_rvalid,
    input  wire [63:0]          route_rdata,

    // IMAGE PORT
    output wire                 image_valid,
    output wire                 image_write,
    output wire [10:0]          image_word,
    output wire [63:0]          image_data,
    input  wire                 image_ready,
    input  wire                 image_rvalid,
    input  wire [63:0]          image_rdata,

    // DESCRIPTOR PORTS OF THE LANES
    input  wire [LANES-1:0]     desc_read,
    input  wire [11*LANES-1:0]  desc_index,
    output wire [64*LANES-1:0]  desc_rdata,

    // DESCRIPTOR BANK SRAMS
    output wire [3:0]           bank_enable,
    output wire [3:0]           bank_write,
    output wire [3:0]           bank_read,
    output wire [35:0]          bank_addr,
    output wire [63:0]          bank_wdata,
    input  wire [255:0]         bank_rdata
);

    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] REGISTER   = 4'd1;
    localparam [3:0] ROUTE      = 4'd2;
    localparam [3:0] ROUTE_READ = 4'd3;
    localparam [3:0] DESC       = 4'd4;
    localparam [3:0] DESC_READ  = 4'd5;
    localparam [3:0] DESC_TAKE  = 4'd6;
    localparam [3:0] IMAGE      = 4'd7;
    localparam [3:0] IMAGE_READ = 4'd8;
    localparam [3:0] IMAGE_LAND = 4'd9;

    genvar lane;
    genvar bank;
    genvar item;
    integer index;

    // REQUEST DECODE
    wire        to_route = request_addr[15:12] == 4'h1;
    wire        to_desc = request_addr[15:14] == 2'b01;
    wire        to_image = request_addr[15:14] == 2'b10;
    wire        to_register = ~to_route & ~to_desc & ~to_image;

    // CONTROL
    reg         enable_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
        end else if (request_start & to_register & request_write & (request_addr[5:2] == 4'h4)) begin
            enable_q <= request_wdata[0];
        end
    end

    assign enable = enable_q;

    // STATUS
    // A lane is idle when no frame for it is queued, broadcast or in the lane,
    // and no lane is idle while any frame is still in the lookup.
    reg  [LANES-1:0] idle_q;
    reg              ingress_idle_q;
    wire [3:0]       lane_idle;
    wire [3:0]       lane_count = LANES[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_q         <= {LANES{1'b0}};
            ingress_idle_q <= 1'b0;
        end else begin
            idle_q         <= ~dispatch_pending & ~lane_busy & {LANES{~route_busy}};
            ingress_idle_q <= ~ingress_partial & ~route_busy;
        end
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : idle
            if (lane < LANES) begin : used
                assign lane_idle[lane] = idle_q[lane];
            end else begin : unused
                assign lane_idle[lane] = 1'b1;
            end
        end
    endgenerate

    wire [31:0]      status = {14'd0, egress_idle, ingress_idle_q, 4'd0, lane_count, 4'd0, lane_idle};

    // COUNTERS
    // Each counter is two 16-bit halves with a registered carry, because a
    // 32-bit increment does not fit the cycle. A read waits while a carry is
    // on its way, which lasts one cycle.
    localparam COUNTERS = 6;

    reg               frame_in_q;
    reg  [1:0]        malformed_q;
    reg               miss_q;
    reg               frame_out_q;
    reg  [LANES-1:0]  rx_range_q;
    reg  [LANES-1:0]  tx_range_q;
    reg  [2:0]        rx_range_sum;
    reg  [2:0]        tx_range_sum;
    reg  [15:0]       count_low  [0:COUNTERS-1];
    reg  [15:0]       count_high [0:COUNTERS-1];
    reg  [COUNTERS-1:0] carry;
    wire [2:0]        increment  [0:COUNTERS-1];

    always @(*) begin
        rx_range_sum = 3'd0;
        tx_range_sum = 3'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            rx_range_sum = rx_range_sum + {2'd0, rx_range_q[index]};
            tx_range_sum = tx_range_sum + {2'd0, tx_range_q[index]};
        end
    end

    // FRAMES_IN, FRAMES_OUT, DROP_MISS, DROP_MALFORMED, RX_RANGE, TX_RANGE
    assign increment[0] = {2'd0, frame_in_q};
    assign increment[1] = {2'd0, frame_out_q};
    assign increment[2] = {2'd0, miss_q};
    assign increment[3] = {1'b0, malformed_q};
    assign increment[4] = rx_range_sum;
    assign increment[5] = tx_range_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_in_q  <= 1'b0;
            malformed_q <= 2'd0;
            miss_q      <= 1'b0;
            frame_out_q <= 1'b0;
            rx_range_q  <= {LANES{1'b0}};
            tx_range_q  <= {LANES{1'b0}};
        end else begin
            frame_in_q  <= frame_in_event;
            malformed_q <= malformed_events;
            miss_q      <= miss_event;
            frame_out_q <= frame_out_event;
            rx_range_q  <= rx_range_events;
            tx_range_q  <= tx_range_events;
        end
    end

    generate
        for (item = 0; item < COUNTERS; item = item + 1) begin : counter
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count_low[item]  <= 16'd0;
                    count_high[item] <= 16'd0;
                    carry[item]      <= 1'b0;
                end else begin
                    {carry[item], count_low[item]} <= {1'b0, count_low[item]} + {14'd0, increment[item]};
                    count_high[item] <= count_high[item] + {15'd0, carry[item]};
                end
            end
        end
    endgenerate

    // REGISTER READ
    reg  [31:0] register_value;

    always @(*) begin
        case (request_addr[5:2])
            4'h4:    register_value = {31'd0, enable_q};
            4'h5:    register_value = status;
            4'h8:    register_value = {count_high[0], count_low[0]};
            4'h9:    register_value = {count_high[1], count_low[1]};
            4'ha:    register_value = {count_high[2], count_low[2]};
            4'hb:    register_value = {count_high[3], count_low[3]};
            4'hc:    register_value = {count_high[4], count_low[4]};
            4'hd:    register_value = {count_high[5], count_low[5]};
            default: register_value = 32'd0;
        endcase
    end

    // ACCESS SEQUENCE
    reg  [3:0]  state;
    reg         done_q;
    reg  [63:0] rdata_q;
    reg         route_valid_q;
    reg         image_valid_q;
    reg  [1:0]  land_count;
    reg         desc_pending;
    reg  [1:0]  desc_bank;
    reg  [8:0]  desc_row;
    wire        desc_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            done_q        <= 1'b0;
            route_valid_q <= 1'b0;
            image_valid_q <= 1'b0;
            land_count    <= 2'd0;
        end else begin
            done_q <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_start) begin
                        if (to_route) begin
                            state         <= ROUTE;
                            route_valid_q <= 1'b1;
                        end else if (to_desc) begin
                            state <= DESC;
                        end else if (to_image) begin
                            state         <= IMAGE;
                            image_valid_q <= 1'b1;
                        end else begin
                            state <= REGISTER;
                        end
                    end
                end
                REGISTER: begin
                    if (carry == {COUNTERS{1'b0}}) begin
                        state  <= IDLE;
                        done_q <= 1'b1;
                    end
                end
                ROUTE: begin
                    if (route_grant) begin
                        route_valid_q <= 1'b0;
                        if (request_write) begin
                            state  <= IDLE;
                            done_q <= 1'b1;
                        end else begin
                            state <= ROUTE_READ;
                        end
                    end
                end
                ROUTE_READ: begin
                    if (route_rvalid) begin
                        state  <= IDLE;
                        done_q <= 1'b1;
                    end
                end
                DESC: begin
                    if (desc_go) begin
                        if (request_write) begin
                            state  <= IDLE;
                            done_q <= 1'b1;
                        end else begin
                            state <= DESC_READ;
                        end
                    end
                end
                DESC_READ: begin
                    state <= DESC_TAKE;
                end
                DESC_TAKE: begin
                    state  <= IDLE;
                    done_q <= 1'b1;
                end
                IMAGE: begin
                    if (image_ready) begin
                        image_valid_q <= 1'b0;
                        land_count    <= 2'd0;
                        if (request_write) begin
                            state <= IMAGE_LAND;
                        end else begin
                            state <= IMAGE_READ;
                        end
                    end
                end
                // An image write is acknowledged only once the bank has
                // written it, on the fourth edge after its grant, so a core
                // reset can never drop a write that AHB has seen completed.
                IMAGE_LAND: begin
                    land_count <= land_count + 2'd1;
                    if (land_count == 2'd3) begin
                        state  <= IDLE;
                        done_q <= 1'b1;
                    end
                end
                IMAGE_READ: begin
                    if (image_rvalid) begin
                        state  <= IDLE;
                        done_q <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // SRAM control flops take a synchronous reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_pending <= 1'b0;
        end else if ((state == IDLE) & request_start & to_desc) begin
            desc_pending <= 1'b1;
        end else if (desc_go) begin
            desc_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if ((state == IDLE) & request_start) begin
            desc_bank <= request_addr[13:12];
            desc_row  <= request_addr[11:3];
        end
        if ((state == REGISTER) & (carry == {COUNTERS{1'b0}})) begin
            rdata_q <= {32'd0, register_value};
        end
        if ((state == ROUTE_READ) & route_rvalid) begin
            rdata_q <= route_rdata;
        end
        if (state == DESC_TAKE) begin
            rdata_q <= bank_rdata[64*desc_bank +: 64];
        end
        if ((state == IMAGE_READ) & image_rvalid) begin
            rdata_q <= image_rdata;
        end
    end

    assign request_done = done_q;
    assign request_rdata = rdata_q;

    assign route_valid = route_valid_q;
    assign route_write = request_write;
    assign route_index = request_addr[11:3];
    assign route_wdata = request_wdata;

    assign image_valid = image_valid_q;
    assign image_write = request_write;
    assign image_word = request_addr[13:3];
    assign image_data = request_wdata;

    // DESCRIPTOR BANKS
    // The lane drives the bank's address through this mux and always wins.
    // AHB takes a cycle in which the lane does not read the bank.
    wire [3:0]  desc_take;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : desc_port
            localparam OWNER = bank % LANES;

            wire lane_reads = desc_read[OWNER] & (desc_index[11*OWNER+9 +: 2] == bank);
            wire ahb_takes = desc_pending & (desc_bank == bank) & ~lane_reads;

            assign desc_take[bank] = ahb_takes;
            assign bank_enable[bank] = lane_reads | ahb_takes;
            assign bank_write[bank] = ahb_takes & request_write;
            assign bank_read[bank] = lane_reads | (ahb_takes & ~request_write);
            assign bank_addr[9*bank +: 9] = lane_reads ? desc_index[11*OWNER +: 9] : desc_row;
        end
    endgenerate

    assign desc_go = desc_take != 4'd0;
    assign bank_wdata = request_wdata;

    // Read data straight from the capture flop of the lane's own bank
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : desc_data
            if (LANES == 4) begin : direct
                assign desc_rdata[64*lane +: 64] = bank_rdata[64*lane +: 64];
            end else begin : shared
                reg [1:0] bank_1;
                reg [1:0] bank_2;

                always @(posedge clk) begin
                    bank_1 <= desc_index[11*lane+9 +: 2];
                    bank_2 <= bank_1;
                end

                assign desc_rdata[64*lane +: 64] = bank_rdata[64*bank_2 +: 64];
            end
        end
    endgenerate

endmodule
