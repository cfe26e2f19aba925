// AHB-Lite slave with the staging register and the read holder for table words.
module sgw_ahb (
    input  wire         hclk,
    input  wire         hresetn,

    // AHB-LITE
    input  wire         ahb_hsel,
    input  wire         ahb_hwrite,
    input  wire         ahb_hready,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    // CROSSING TO THE CORE
    output wire         core_start,
    output wire         core_write,
    output wire [15:2]  core_addr,
    output wire [63:0]  core_wdata,
    input  wire         core_idle,
    input  wire         core_done,
    input  wire         core_error,
    input  wire [63:0]  core_rdata,
    input  wire         core_in_reset,

    // IDENTIFICATION
    input  wire [7:0]   metal_revision
);

    localparam [15:0] DESIGN_CODE = 16'h5347;
    localparam [7:0]  BASE_REVISION = 8'h07;

    localparam [2:0] READY  = 3'd0;
    localparam [2:0] DECODE = 3'd1;
    localparam [2:0] START  = 3'd2;
    localparam [2:0] WAIT   = 3'd3;
    localparam [2:0] ERROR  = 3'd4;

    // ADDRESS PHASE REGISTERS
    // Every transfer takes one wait state, in which the registered address is
    // decoded, so that the AHB inputs go straight into flops.
    reg  [2:0]  state;
    reg         address_write;
    reg  [15:0] address;
    reg  [2:0]  address_size;
    reg  [31:0] write_data;

    wire        transfer = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));

    // Captured in every idle cycle and held from the transfer on
    always @(posedge hclk) begin
        if (state == READY) begin
            address_write <= ahb_hwrite;
            address       <= ahb_haddr;
            address_size  <= ahb_hsize;
        end
        if (state == DECODE) begin
            write_data <= ahb_hwdata;
        end
    end

    // DECODE
    wire [11:0] offset = address[11:0];
    wire [15:3] word = address[15:3];
    wire        high = address[2];

    wire        shape_ok = (address_size == 3'd2) & (address[1:0] == 2'd0);
    wire        register_space = address[15:12] == 4'h0;
    wire        is_id = register_space & (offset == 12'h000);
    wire        is_status = register_space & (offset == 12'h004);
    wire        is_control = register_space & (offset == 12'h010);
    wire        is_lanes = register_space & (offset == 12'h014);
    wire        is_counter = register_space & (offset[11:5] == 7'h01) & (offset[4:2] <= 3'd5);
    wire        is_table = (address[15:12] == 4'h1) | (address[15:14] == 2'b01) | (address[15:14] == 2'b10);

    wire        mapped = is_id | is_status | is_control | is_lanes | is_counter | is_table;
    wire        read_only = is_id | is_status | is_lanes | is_counter;
    wire        needs_core = is_control | is_lanes | is_counter | is_table;

    // TABLE WORD HALVES
    reg         staging_valid;
    reg  [15:3] staging_word;
    reg  [31:0] staging_data;
    reg         holder_valid;
    reg  [15:3] holder_word;
    reg  [31:0] holder_data;

    wire        staging_hit = staging_valid & (staging_word == word);
    wire        holder_hit = holder_valid & (holder_word == word);

    wire        refused = ~shape_ok | ~mapped | (address_write & read_only) | (needs_core & core_in_reset)
                        | (is_table & high & address_write & ~staging_hit)
                        | (is_table & high & ~address_write & ~holder_hit);
    wire        holder_read = is_table & high & ~address_write;
    wire        staging_write = is_table & ~high & address_write;
    wire        core_access = needs_core & ~holder_read & ~staging_write;
    wire        decoded = state == DECODE;

    // RESPONSE
    reg         ready_q;
    reg         resp_q;
    reg  [31:0] rdata_q;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state         <= READY;
            ready_q       <= 1'b1;
            resp_q        <= 1'b0;
            staging_valid <= 1'b0;
            holder_valid  <= 1'b0;
        end else begin
            case (state)
                READY: begin
                    resp_q <= 1'b0;
                    if (transfer) begin
                        state   <= DECODE;
                        ready_q <= 1'b0;
                    end
                end
                DECODE: begin
                    if (refused) begin
                        state  <= ERROR;
                        resp_q <= 1'b1;
                    end else if (core_access) begin
                        state <= START;
                    end else begin
                        state   <= READY;
                        ready_q <= 1'b1;
                        if (holder_read) begin
                            holder_valid <= 1'b0;
                        end
                        if (staging_write) begin
                            staging_valid <= 1'b1;
                        end
                    end
                end
                START: begin
                    if (core_in_reset) begin
                        state  <= ERROR;
                        resp_q <= 1'b1;
                    end else if (core_idle) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_done) begin
                        state   <= READY;
                        ready_q <= 1'b1;
                        if (is_table & ~address_write) begin
                            holder_valid <= 1'b1;
                        end
                        if (is_table & address_write) begin
                            staging_valid <= 1'b0;
                        end
                    end else if (core_error) begin
                        state  <= ERROR;
                        resp_q <= 1'b1;
                    end
                end
                default: begin
                    // Second cycle of the ERROR response
                    state   <= READY;
                    ready_q <= 1'b1;
                end
            endcase
            // Either reset empties both halves.
            if (core_in_reset) begin
                staging_valid <= 1'b0;
                holder_valid  <= 1'b0;
            end
        end
    end

    always @(posedge hclk) begin
        if (decoded & ~refused & (is_id | is_status)) begin
            rdata_q <= is_id ? {DESIGN_CODE, BASE_REVISION, metal_revision} : {31'd0, core_in_reset};
        end
        if (decoded & ~refused & holder_read) begin
            rdata_q <= holder_data;
        end
        if (decoded & ~refused & staging_write) begin
            staging_word <= word;
            staging_data <= ahb_hwdata;
        end
        if ((state == WAIT) & core_done) begin
            rdata_q <= core_rdata[31:0];
            if (is_table & ~address_write) begin
                holder_word <= word;
                holder_data <= core_rdata[63:32];
            end
        end
    end

    // CORE REQUEST
    assign core_start = (state == START) & core_idle & ~core_in_reset;
    assign core_write = address_write;
    assign core_addr = address[15:2];
    assign core_wdata = is_table ? {write_data, staging_data} : {32'd0, write_data};

    assign ahb_hrdata = rdata_q;
    assign ahb_hreadyout = ready_q;
    assign ahb_hresp = resp_q;

endmodule
