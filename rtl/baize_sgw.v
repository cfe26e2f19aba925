// Baize-SGW signal gateway engine.
module baize_sgw #(
    parameter LANES = 4                    // 2 to 4
) (
    input  wire         core_clk,
    input  wire         hclk,
    input  wire         core_rst_n,
    input  wire         ahb_hresetn,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         ahb_hsel,
    input  wire         ahb_hwrite,
    input  wire         ahb_hready,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    input  wire         ing_valid,
    output wire         ing_ready,
    input  wire         ing_first,
    input  wire         ing_last,
    input  wire [63:0]  ing_data,
    output wire         egr_valid,
    input  wire         egr_ready,
    output wire         egr_first,
    output wire         egr_last,
    output wire [63:0]  egr_data
);

    genvar lane;
    genvar bank;

    // Chains are stitched in the layout flow.
    assign scan_out = 16'd0;

    // CORE RESET
    wire rst_n;

    sgw_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // INGRESS
    wire         enable;
    wire         ingress_write_valid;
    wire         ingress_write_buffer;
    wire [8:0]   ingress_write_addr;
    wire [63:0]  ingress_write_data;
    wire         frame_valid;
    wire [33:0]  frame_key;
    wire [5:0]   frame_slot;
    wire         route_space;
    wire         miss_free;
    wire [5:0]   miss_slot;
    wire         sent_free;
    wire [5:0]   sent_slot;
    wire         ingress_partial;
    wire         frame_in_event;
    wire [1:0]   malformed_events;

    sgw_ingress u_ingress (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .enable           (enable),
        .ing_valid        (ing_valid),
        .ing_ready        (ing_ready),
        .ing_first        (ing_first),
        .ing_last         (ing_last),
        .ing_data         (ing_data),
        .write_valid      (ingress_write_valid),
        .write_buffer     (ingress_write_buffer),
        .write_addr       (ingress_write_addr),
        .write_data       (ingress_write_data),
        .frame_valid      (frame_valid),
        .frame_key        (frame_key),
        .frame_slot       (frame_slot),
        .route_space      (route_space),
        .miss_free        (miss_free),
        .miss_slot        (miss_slot),
        .sent_free        (sent_free),
        .sent_slot        (sent_slot),
        .partial          (ingress_partial),
        .frame_in_event   (frame_in_event),
        .malformed_events (malformed_events)
    );

    // ROUTE LOOKUP
    wire         table_enable;
    wire         table_write;
    wire         table_read;
    wire [8:0]   table_addr;
    wire [63:0]  table_wdata;
    wire [63:0]  table_rdata;
    wire         route_ahb_valid;
    wire         route_ahb_write;
    wire [8:0]   route_ahb_index;
    wire [63:0]  route_ahb_wdata;
    wire         route_ahb_grant;
    wire         route_ahb_rvalid;
    wire [63:0]  route_ahb_rdata;
    wire         result_valid;
    wire [1:0]   result_lane;
    wire [10:0]  result_base;
    wire [5:0]   result_rx_count;
    wire [5:0]   result_tx_count;
    wire [5:0]   result_slot;
    wire         result_take;
    wire         miss_event;
    wire         route_busy;

    sgw_route #(.LANES(LANES)) u_route (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .frame_valid     (frame_valid),
        .frame_key       (frame_key),
        .frame_slot      (frame_slot),
        .route_space     (route_space),
        .table_enable    (table_enable),
        .table_write     (table_write),
        .table_read      (table_read),
        .table_addr      (table_addr),
        .table_wdata     (table_wdata),
        .table_rdata     (table_rdata),
        .ahb_valid       (route_ahb_valid),
        .ahb_write       (route_ahb_write),
        .ahb_index       (route_ahb_index),
        .ahb_wdata       (route_ahb_wdata),
        .ahb_grant       (route_ahb_grant),
        .ahb_rvalid      (route_ahb_rvalid),
        .ahb_rdata       (route_ahb_rdata),
        .result_valid    (result_valid),
        .result_lane     (result_lane),
        .result_base     (result_base),
        .result_rx_count (result_rx_count),
        .result_tx_count (result_tx_count),
        .result_slot     (result_slot),
        .result_take     (result_take),
        .miss_free       (miss_free),
        .miss_slot       (miss_slot),
        .miss_event      (miss_event),
        .busy            (route_busy)
    );

    sgw_sram_512x64 u_route_table (
        .clk    (core_clk),
        .enable (table_enable),
        .write  (table_write),
        .read   (table_read),
        .addr   (table_addr),
        .wdata  (table_wdata),
        .rdata  (table_rdata)
    );

    // DISPATCH
    wire [1:0]         ingress_enable;
    wire [1:0]         ingress_write;
    wire [1:0]         ingress_read;
    wire [17:0]        ingress_addr;
    wire [63:0]        ingress_wdata;
    wire [127:0]       ingress_rdata;
    wire [LANES-1:0]   lane_frame_valid;
    wire [LANES-1:0]   lane_frame_ready;
    wire [63:0]        lane_frame_header;
    wire [10:0]        lane_frame_base;
    wire [5:0]         lane_frame_rx_count;
    wire [5:0]         lane_frame_tx_count;
    wire [LANES-1:0]   lane_load_valid;
    wire [2:0]         lane_load_index;
    wire [63:0]        lane_load_data;
    wire [LANES-1:0]   dispatch_pending;

    sgw_dispatch #(.LANES(LANES)) u_dispatch (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .result_valid    (result_valid),
        .result_lane     (result_lane),
        .result_base     (result_base),
        .result_rx_count (result_rx_count),
        .result_tx_count (result_tx_count),
        .result_slot     (result_slot),
        .result_take     (result_take),
        .write_valid     (ingress_write_valid),
        .write_buffer    (ingress_write_buffer),
        .write_addr      (ingress_write_addr),
        .write_data      (ingress_write_data),
        .buffer_enable   (ingress_enable),
        .buffer_write    (ingress_write),
        .buffer_read     (ingress_read),
        .buffer_addr     (ingress_addr),
        .buffer_wdata    (ingress_wdata),
        .buffer_rdata    (ingress_rdata),
        .frame_valid     (lane_frame_valid),
        .frame_ready     (lane_frame_ready),
        .frame_header    (lane_frame_header),
        .frame_base      (lane_frame_base),
        .frame_rx_count  (lane_frame_rx_count),
        .frame_tx_count  (lane_frame_tx_count),
        .load_valid      (lane_load_valid),
        .load_index      (lane_load_index),
        .load_data       (lane_load_data),
        .sent_free       (sent_free),
        .sent_slot       (sent_slot),
        .pending         (dispatch_pending)
    );

    sgw_sram_512x64 u_ingress_buffer_0 (
        .clk    (core_clk),
        .enable (ingress_enable[0]),
        .write  (ingress_write[0]),
        .read   (ingress_read[0]),
        .addr   (ingress_addr[8:0]),
        .wdata  (ingress_wdata),
        .rdata  (ingress_rdata[63:0])
    );

    sgw_sram_512x64 u_ingress_buffer_1 (
        .clk    (core_clk),
        .enable (ingress_enable[1]),
        .write  (ingress_write[1]),
        .read   (ingress_read[1]),
        .addr   (ingress_addr[17:9]),
        .wdata  (ingress_wdata),
        .rdata  (ingress_rdata[127:64])
    );

    // LANES
    wire [LANES-1:0]      desc_read;
    wire [11*LANES-1:0]   desc_index;
    wire [64*LANES-1:0]   desc_rdata;
    wire [LANES-1:0]      image_valid;
    wire [LANES-1:0]      image_ready;
    wire [LANES-1:0]      image_write;
    wire [11*LANES-1:0]   image_word;
    wire [64*LANES-1:0]   image_data;
    wire [64*LANES-1:0]   image_mask;
    wire [LANES-1:0]      image_rvalid;
    wire [64*LANES-1:0]   image_rdata;
    wire [LANES-1:0]      egress_valid;
    wire [LANES-1:0]      egress_ready;
    wire [LANES-1:0]      egress_first;
    wire [LANES-1:0]      egress_last;
    wire [64*LANES-1:0]   egress_data;
    wire [LANES-1:0]      lane_busy;
    wire [LANES-1:0]      rx_range_events;
    wire [LANES-1:0]      tx_range_events;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            sgw_lane #(.LANE(lane), .LANES(LANES)) u_lane (
                .clk            (core_clk),
                .rst_n          (rst_n),
                .test_en        (scan_en),
                .frame_valid    (lane_frame_valid[lane]),
                .frame_ready    (lane_frame_ready[lane]),
                .frame_header   (lane_frame_header),
                .frame_base     (lane_frame_base),
                .frame_rx_count (lane_frame_rx_count),
                .frame_tx_count (lane_frame_tx_count),
                .load_valid     (lane_load_valid[lane]),
                .load_index     (lane_load_index),
                .load_data      (lane_load_data),
                .desc_read      (desc_read[lane]),
                .desc_index     (desc_index[11*lane +: 11]),
                .desc_rdata     (desc_rdata[64*lane +: 64]),
                .image_valid    (image_valid[lane]),
                .image_ready    (image_ready[lane]),
                .image_write    (image_write[lane]),
                .image_word     (image_word[11*lane +: 11]),
                .image_data     (image_data[64*lane +: 64]),
                .image_mask     (image_mask[64*lane +: 64]),
                .image_rvalid   (image_rvalid[lane]),
                .image_rdata    (image_rdata[64*lane +: 64]),
                .egress_valid   (egress_valid[lane]),
                .egress_ready   (egress_ready[lane]),
                .egress_first   (egress_first[lane]),
                .egress_last    (egress_last[lane]),
                .egress_data    (egress_data[64*lane +: 64]),
                .busy           (lane_busy[lane]),
                .rx_range_event (rx_range_events[lane]),
                .tx_range_event (tx_range_events[lane])
            );
        end
    endgenerate

    // DESCRIPTOR BANKS
    wire [3:0]    desc_enable;
    wire [3:0]    desc_write;
    wire [3:0]    desc_read_bank;
    wire [35:0]   desc_addr;
    wire [63:0]   desc_wdata;
    wire [255:0]  desc_bank_rdata;

    sgw_sram_512x64 u_descriptor_bank_0 (
        .clk    (core_clk),
        .enable (desc_enable[0]),
        .write  (desc_write[0]),
        .read   (desc_read_bank[0]),
        .addr   (desc_addr[8:0]),
        .wdata  (desc_wdata),
        .rdata  (desc_bank_rdata[63:0])
    );

    sgw_sram_512x64 u_descriptor_bank_1 (
        .clk    (core_clk),
        .enable (desc_enable[1]),
        .write  (desc_write[1]),
        .read   (desc_read_bank[1]),
        .addr   (desc_addr[17:9]),
        .wdata  (desc_wdata),
        .rdata  (desc_bank_rdata[127:64])
    );

    sgw_sram_512x64 u_descriptor_bank_2 (
        .clk    (core_clk),
        .enable (desc_enable[2]),
        .write  (desc_write[2]),
        .read   (desc_read_bank[2]),
        .addr   (desc_addr[26:18]),
        .wdata  (desc_wdata),
        .rdata  (desc_bank_rdata[191:128])
    );

    sgw_sram_512x64 u_descriptor_bank_3 (
        .clk    (core_clk),
        .enable (desc_enable[3]),
        .write  (desc_write[3]),
        .read   (desc_read_bank[3]),
        .addr   (desc_addr[35:27]),
        .wdata  (desc_wdata),
        .rdata  (desc_bank_rdata[255:192])
    );

    // IMAGE
    wire          image_ahb_valid;
    wire          image_ahb_ready;
    wire          image_ahb_write;
    wire [10:0]   image_ahb_word;
    wire [63:0]   image_ahb_data;
    wire          image_ahb_rvalid;
    wire [63:0]   image_ahb_rdata;
    wire [3:0]    grant_valid;
    wire [3:0]    grant_write;
    wire [35:0]   grant_row;
    wire [255:0]  grant_data;
    wire [255:0]  grant_mask;
    wire [11:0]   grant_source;
    wire [3:0]    bank_can_start;
    wire [3:0]    bank_response;
    wire [11:0]   bank_response_source;
    wire [255:0]  bank_response_data;
    wire [3:0]    image_enable;
    wire [3:0]    image_sram_write;
    wire [3:0]    image_sram_read;
    wire [35:0]   image_addr;
    wire [255:0]  image_wdata;
    wire [255:0]  image_sram_rdata;

    sgw_image_xbar #(.LANES(LANES)) u_image_xbar (
        .clk                  (core_clk),
        .rst_n                (rst_n),
        .lane_valid           (image_valid),
        .lane_ready           (image_ready),
        .lane_write           (image_write),
        .lane_word            (image_word),
        .lane_data            (image_data),
        .lane_mask            (image_mask),
        .lane_rvalid          (image_rvalid),
        .lane_rdata           (image_rdata),
        .ahb_valid            (image_ahb_valid),
        .ahb_ready            (image_ahb_ready),
        .ahb_write            (image_ahb_write),
        .ahb_word             (image_ahb_word),
        .ahb_data             (image_ahb_data),
        .ahb_rvalid           (image_ahb_rvalid),
        .ahb_rdata            (image_ahb_rdata),
        .bank_valid           (grant_valid),
        .bank_write           (grant_write),
        .bank_row             (grant_row),
        .bank_data            (grant_data),
        .bank_mask            (grant_mask),
        .bank_source          (grant_source),
        .bank_can_start       (bank_can_start),
        .bank_response        (bank_response),
        .bank_response_source (bank_response_source),
        .bank_response_data   (bank_response_data)
    );

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : image_banks
            sgw_image_bank u_image_pipeline (
                .clk             (core_clk),
                .rst_n           (rst_n),
                .grant_valid     (grant_valid[bank]),
                .grant_write     (grant_write[bank]),
                .grant_row       (grant_row[9*bank +: 9]),
                .grant_data      (grant_data[64*bank +: 64]),
                .grant_mask      (grant_mask[64*bank +: 64]),
                .grant_source    (grant_source[3*bank +: 3]),
                .can_start       (bank_can_start[bank]),
                .response_valid  (bank_response[bank]),
                .response_source (bank_response_source[3*bank +: 3]),
                .response_data   (bank_response_data[64*bank +: 64]),
                .sram_enable     (image_enable[bank]),
                .sram_write      (image_sram_write[bank]),
                .sram_read       (image_sram_read[bank]),
                .sram_addr       (image_addr[9*bank +: 9]),
                .sram_wdata      (image_wdata[64*bank +: 64]),
                .sram_rdata      (image_sram_rdata[64*bank +: 64])
            );
        end
    endgenerate

    sgw_sram_512x64 u_image_bank_0 (
        .clk    (core_clk),
        .enable (image_enable[0]),
        .write  (image_sram_write[0]),
        .read   (image_sram_read[0]),
        .addr   (image_addr[8:0]),
        .wdata  (image_wdata[63:0]),
        .rdata  (image_sram_rdata[63:0])
    );

    sgw_sram_512x64 u_image_bank_1 (
        .clk    (core_clk),
        .enable (image_enable[1]),
        .write  (image_sram_write[1]),
        .read   (image_sram_read[1]),
        .addr   (image_addr[17:9]),
        .wdata  (image_wdata[127:64]),
        .rdata  (image_sram_rdata[127:64])
    );

    sgw_sram_512x64 u_image_bank_2 (
        .clk    (core_clk),
        .enable (image_enable[2]),
        .write  (image_sram_write[2]),
        .read   (image_sram_read[2]),
        .addr   (image_addr[26:18]),
        .wdata  (image_wdata[191:128]),
        .rdata  (image_sram_rdata[191:128])
    );

    sgw_sram_512x64 u_image_bank_3 (
        .clk    (core_clk),
        .enable (image_enable[3]),
        .write  (image_sram_write[3]),
        .read   (image_sram_read[3]),
        .addr   (image_addr[35:27]),
        .wdata  (image_wdata[255:192]),
        .rdata  (image_sram_rdata[255:192])
    );

    // EGRESS
    wire [1:0]    egress_enable;
    wire [1:0]    egress_write;
    wire [1:0]    egress_read;
    wire [17:0]   egress_addr;
    wire [63:0]   egress_wdata;
    wire [127:0]  egress_rdata;
    wire          frame_out_event;
    wire          egress_idle;

    sgw_egress #(.LANES(LANES)) u_egress (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .lane_valid      (egress_valid),
        .lane_ready      (egress_ready),
        .lane_first      (egress_first),
        .lane_last       (egress_last),
        .lane_data       (egress_data),
        .buffer_enable   (egress_enable),
        .buffer_write    (egress_write),
        .buffer_read     (egress_read),
        .buffer_addr     (egress_addr),
        .buffer_wdata    (egress_wdata),
        .buffer_rdata    (egress_rdata),
        .egr_valid       (egr_valid),
        .egr_ready       (egr_ready),
        .egr_first       (egr_first),
        .egr_last        (egr_last),
        .egr_data        (egr_data),
        .idle            (egress_idle),
        .frame_out_event (frame_out_event)
    );

    sgw_sram_512x64 u_egress_buffer_0 (
        .clk    (core_clk),
        .enable (egress_enable[0]),
        .write  (egress_write[0]),
        .read   (egress_read[0]),
        .addr   (egress_addr[8:0]),
        .wdata  (egress_wdata),
        .rdata  (egress_rdata[63:0])
    );

    sgw_sram_512x64 u_egress_buffer_1 (
        .clk    (core_clk),
        .enable (egress_enable[1]),
        .write  (egress_write[1]),
        .read   (egress_read[1]),
        .addr   (egress_addr[17:9]),
        .wdata  (egress_wdata),
        .rdata  (egress_rdata[127:64])
    );

    // REGISTERS AND TABLE ACCESS
    wire          request_start;
    wire          request_write;
    wire [15:2]   request_addr;
    wire [63:0]   request_wdata;
    wire          request_done;
    wire [63:0]   request_rdata;

    sgw_regs #(.LANES(LANES)) u_regs (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .request_start    (request_start),
        .request_write    (request_write),
        .request_addr     (request_addr),
        .request_wdata    (request_wdata),
        .request_done     (request_done),
        .request_rdata    (request_rdata),
        .enable           (enable),
        .ingress_partial  (ingress_partial),
        .route_busy       (route_busy),
        .dispatch_pending (dispatch_pending),
        .lane_busy        (lane_busy),
        .egress_idle      (egress_idle),
        .frame_in_event   (frame_in_event),
        .malformed_events (malformed_events),
        .miss_event       (miss_event),
        .frame_out_event  (frame_out_event),
        .rx_range_events  (rx_range_events),
        .tx_range_events  (tx_range_events),
        .route_valid      (route_ahb_valid),
        .route_write      (route_ahb_write),
        .route_index      (route_ahb_index),
        .route_wdata      (route_ahb_wdata),
        .route_grant      (route_ahb_grant),
        .route_rvalid     (route_ahb_rvalid),
        .route_rdata      (route_ahb_rdata),
        .image_valid      (image_ahb_valid),
        .image_write      (image_ahb_write),
        .image_word       (image_ahb_word),
        .image_data       (image_ahb_data),
        .image_ready      (image_ahb_ready),
        .image_rvalid     (image_ahb_rvalid),
        .image_rdata      (image_ahb_rdata),
        .desc_read        (desc_read),
        .desc_index       (desc_index),
        .desc_rdata       (desc_rdata),
        .bank_enable      (desc_enable),
        .bank_write       (desc_write),
        .bank_read        (desc_read_bank),
        .bank_addr        (desc_addr),
        .bank_wdata       (desc_wdata),
        .bank_rdata       (desc_bank_rdata)
    );

    // CLOCK CROSSING
    wire          cdc_start;
    wire          cdc_write;
    wire [15:2]   cdc_addr;
    wire [63:0]   cdc_wdata;
    wire          cdc_idle;
    wire          cdc_done;
    wire          cdc_error;
    wire [63:0]   cdc_rdata;
    wire          core_in_reset;

    sgw_cdc u_cdc (
        .hclk              (hclk),
        .hresetn           (ahb_hresetn),
        .ahb_start         (cdc_start),
        .ahb_write         (cdc_write),
        .ahb_addr          (cdc_addr),
        .ahb_wdata         (cdc_wdata),
        .ahb_idle          (cdc_idle),
        .ahb_done          (cdc_done),
        .ahb_error         (cdc_error),
        .ahb_rdata         (cdc_rdata),
        .ahb_core_in_reset (core_in_reset),
        .clk               (core_clk),
        .rst_n             (rst_n),
        .core_start        (request_start),
        .core_write        (request_write),
        .core_addr         (request_addr),
        .core_wdata        (request_wdata),
        .core_done         (request_done),
        .core_rdata        (request_rdata)
    );

    // METAL REVISION
    // The instance name starts with the prefix of the cells that a metal-only
    // change may rewire, so the layout flow finds them by name.
    wire [7:0] metal_revision;

    sgw_metal_revision #(
        .WIDTH (8),
        .VALUE (8'h00)
    ) eco_revision (
        .value (metal_revision)
    );

    // AHB SLAVE
    // The burst and protection inputs are ignored, as the specification allows.
    sgw_ahb u_ahb (
        .hclk          (hclk),
        .hresetn       (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hready    (ahb_hready),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .core_start    (cdc_start),
        .core_write    (cdc_write),
        .core_addr     (cdc_addr),
        .core_wdata    (cdc_wdata),
        .core_idle     (cdc_idle),
        .core_done     (cdc_done),
        .core_error    (cdc_error),
        .core_rdata    (cdc_rdata),
        .core_in_reset (core_in_reset),
        .metal_revision (metal_revision)
    );

endmodule
