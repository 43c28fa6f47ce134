// Kakariki-PIV correlation engine, top level
module kpiv #(
    parameter int LANES = 27
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    input  logic        dma_valid,
    input  logic [9:0]  dma_addr,
    input  logic [63:0] dma_data,
    input  logic        dma_last,
    output logic        dma_ready,

    input  logic [7:0]  s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [7:0]  s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        vec_valid,
    output logic [31:0] vec_data,
    output logic        vec_last,
    input  logic        vec_ready,

    output logic        irq,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int ROWS = LANES / 9;

    // Resets
    logic reset_early;
    logic reset;
    logic axi_reset_early;
    logic axi_reset;

    kpiv_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n     (rst_n),
        .test_mode   (test_mode),
        .reset_early (reset_early),
        .reset       (reset)
    );

    kpiv_reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_n     (axi_rst_n),
        .test_mode   (test_mode),
        .reset_early (axi_reset_early),
        .reset       (axi_reset)
    );

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Configuration and status
    logic       cfg_enable;
    logic [1:0] cfg_passes;
    logic       cmd_clear;
    logic       axi_in_reset;
    logic       busy;
    logic       field_valid;
    logic       clear_pending;
    logic [1:0] pass_index;
    logic       dma_error;
    logic       out_done;
    logic       outlier;
    logic       stall_resampler;
    logic       stall_plane;
    logic       stall_output;

    kpiv_axi_regs u_regs (
        .axi_clk         (axi_clk),
        .axi_reset_early (axi_reset_early),
        .axi_reset       (axi_reset),
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .cfg_enable      (cfg_enable),
        .cfg_passes      (cfg_passes),
        .cmd_clear       (cmd_clear),
        .axi_in_reset    (axi_in_reset),
        .busy            (busy),
        .field_valid     (field_valid),
        .clear_pending   (clear_pending),
        .pass_index      (pass_index),
        .pair_done       (out_done),
        .dma_error       (dma_error),
        .outlier         (outlier),
        .stall_resampler (stall_resampler),
        .stall_plane     (stall_plane),
        .stall_output    (stall_output),
        .irq             (irq)
    );

    // Tile banks: A even, A odd, B even, B odd
    logic             tile_full;
    logic             tile_take;
    logic             tile_release;
    logic [3:0]       res_bank_ren;
    logic [3:0][7:0]  res_bank_addr;
    logic [3:0]       bank_men;
    logic [3:0]       bank_wen;
    logic [3:0]       bank_ren;
    logic [3:0][7:0]  bank_addr;
    logic [63:0]      bank_din;
    logic [3:0][63:0] bank_dout;

    kpiv_dma_port u_dma (
        .clk           (clk),
        .reset_early   (reset_early),
        .reset         (reset),
        .scan_en       (scan_en),
        .dma_valid     (dma_valid),
        .dma_addr      (dma_addr),
        .dma_data      (dma_data),
        .dma_last      (dma_last),
        .dma_ready     (dma_ready),
        .tile_full     (tile_full),
        .tile_take     (tile_take),
        .tile_release  (tile_release),
        .dma_error     (dma_error),
        .res_bank_ren  (res_bank_ren),
        .res_bank_addr (res_bank_addr),
        .bank_men      (bank_men),
        .bank_wen      (bank_wen),
        .bank_ren      (bank_ren),
        .bank_addr     (bank_addr),
        .bank_din      (bank_din)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        kpiv_sram_256x64 u_sram (
            .clk  (clk),
            .men  (bank_men[bank]),
            .wen  (bank_wen[bank]),
            .ren  (bank_ren[bank]),
            .addr (bank_addr[bank]),
            .din  (bank_din),
            .dout (bank_dout[bank])
        );
    end

    // Sequencer
    logic pass_start;
    logic pass_token;
    logic pred_zero;
    logic pred_region;
    logic res_pass_done;
    logic peak_pass_done;
    logic val_start;
    logic val_done;
    logic out_start;
    logic out_region;
    logic out_busy;
    logic dst_region;

    kpiv_sequencer u_sequencer (
        .clk            (clk),
        .reset          (reset),
        .cfg_enable     (cfg_enable),
        .cfg_passes     (cfg_passes),
        .cmd_clear      (cmd_clear),
        .axi_in_reset   (axi_in_reset),
        .busy           (busy),
        .field_valid    (field_valid),
        .clear_pending  (clear_pending),
        .pass_index     (pass_index),
        .tile_full      (tile_full),
        .tile_take      (tile_take),
        .tile_release   (tile_release),
        .pass_start     (pass_start),
        .pass_token     (pass_token),
        .pred_zero      (pred_zero),
        .pred_region    (pred_region),
        .res_pass_done  (res_pass_done),
        .peak_pass_done (peak_pass_done),
        .val_start      (val_start),
        .val_done       (val_done),
        .out_start      (out_start),
        .out_region     (out_region),
        .out_busy       (out_busy),
        .out_done       (out_done),
        .dst_region     (dst_region)
    );

    // Field memory and its clients: validator, peak, resampler, output
    logic [3:0]       fm_req;
    logic [3:0]       fm_we;
    logic [3:0][7:0]  fm_addr;
    logic [3:0][31:0] fm_wdata;
    logic [3:0]       fm_gnt;
    logic [31:0]      fm_rdata;
    logic [3:0]       fm_rvalid;
    logic             field_men;
    logic             field_wen;
    logic             field_ren;
    logic [7:0]       field_addr;
    logic [31:0]      field_din;
    logic [31:0]      field_dout;

    kpiv_field_arbiter u_field_arbiter (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .req       (fm_req),
        .we        (fm_we),
        .addr      (fm_addr),
        .wdata     (fm_wdata),
        .gnt       (fm_gnt),
        .rdata     (fm_rdata),
        .rvalid    (fm_rvalid),
        .sram_men  (field_men),
        .sram_wen  (field_wen),
        .sram_ren  (field_ren),
        .sram_addr (field_addr),
        .sram_din  (field_din),
        .sram_dout (field_dout)
    );

    kpiv_sram_256x32 u_field_sram (
        .clk  (clk),
        .men  (field_men),
        .wen  (field_wen),
        .ren  (field_ren),
        .addr (field_addr),
        .din  (field_din),
        .dout (field_dout)
    );

    // Resampler
    logic        wa_req;
    logic [7:0]  wa_addr;
    logic [63:0] wa_data;
    logic        wa_gnt;
    logic        wb_req;
    logic [7:0]  wb_addr;
    logic [63:0] wb_data;
    logic        wb_gnt;
    logic [5:0]  res_window;
    logic [4:0]  res_rows_a;
    logic [4:0]  res_rows_b;
    logic [5:0]  feed_window;

    kpiv_resampler u_resampler (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .pass_start  (pass_start),
        .pred_zero   (pred_zero),
        .pred_region (pred_region),
        .pass_done   (res_pass_done),
        .fm_req      (fm_req[2]),
        .fm_addr     (fm_addr[2]),
        .fm_gnt      (fm_gnt[2]),
        .fm_rdata    (fm_rdata),
        .fm_rvalid   (fm_rvalid[2]),
        .bank_ren    (res_bank_ren),
        .bank_addr   (res_bank_addr),
        .bank_dout   (bank_dout),
        .wa_req      (wa_req),
        .wa_addr     (wa_addr),
        .wa_data     (wa_data),
        .wa_gnt      (wa_gnt),
        .wb_req      (wb_req),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .wb_gnt      (wb_gnt),
        .res_window  (res_window),
        .res_rows_a  (res_rows_a),
        .res_rows_b  (res_rows_b),
        .feed_window (feed_window)
    );

    assign fm_we[2] = 1'b0;
    assign fm_wdata[2] = 32'd0;

    // Window buffers
    logic        wina_men;
    logic        wina_wen;
    logic        wina_ren;
    logic [7:0]  wina_addr;
    logic [63:0] wina_din;
    logic [63:0] wina_dout;
    logic        winb_men;
    logic        winb_wen;
    logic        winb_ren;
    logic [7:0]  winb_addr;
    logic [63:0] winb_din;
    logic [63:0] winb_dout;

    kpiv_sram_256x64 u_window_a (
        .clk  (clk),
        .men  (wina_men),
        .wen  (wina_wen),
        .ren  (wina_ren),
        .addr (wina_addr),
        .din  (wina_din),
        .dout (wina_dout)
    );

    kpiv_sram_256x64 u_window_b (
        .clk  (clk),
        .men  (winb_men),
        .wen  (winb_wen),
        .ren  (winb_ren),
        .addr (winb_addr),
        .din  (winb_din),
        .dout (winb_dout)
    );

    // Stall
    logic       stall_q;
    logic       need_valid;
    logic [5:0] need_window;
    logic [4:0] need_rows_a;
    logic [4:0] need_rows_b;
    logic       plane_full;

    kpiv_stall u_stall (
        .clk             (clk),
        .reset_early     (reset_early),
        .need_valid      (need_valid),
        .need_window     (need_window),
        .need_rows_a     (need_rows_a),
        .need_rows_b     (need_rows_b),
        .res_window      (res_window),
        .res_rows_a      (res_rows_a),
        .res_rows_b      (res_rows_b),
        .plane_full      (plane_full),
        .vec_valid       (vec_valid),
        .vec_ready       (vec_ready),
        .stall_q         (stall_q),
        .stall_resampler (stall_resampler),
        .stall_plane     (stall_plane),
        .stall_output    (stall_output)
    );

    // Window feed and correlation array
    logic [LANES/3-1:0][7:0] lane_a_pixel;
    logic [ROWS-1:0][7:0] lane_b_main;
    logic [ROWS-1:0][7:0] lane_b_shadow;
    logic                 lane_chain_copy;
    logic                 lane_sum_first;
    logic                 lane_drain_load;
    logic [2:0]           lane_drain_sweep;
    logic                 lane_drain_running;
    logic [LANES/3-1:0]   lane_compute_enable;
    logic [LANES/3-1:0]   lane_shadow_enable;
    logic [LANES/3-1:0]   lane_drain_enable;

    kpiv_window_feed #(
        .LANES (LANES)
    ) u_feed (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .stall_q        (stall_q),
        .pass_token     (pass_token),
        .res_window     (res_window),
        .res_rows_a     (res_rows_a),
        .res_rows_b     (res_rows_b),
        .feed_window    (feed_window),
        .need_valid     (need_valid),
        .need_window    (need_window),
        .need_rows_a    (need_rows_a),
        .need_rows_b    (need_rows_b),
        .wa_req         (wa_req),
        .wa_addr        (wa_addr),
        .wa_data        (wa_data),
        .wa_gnt         (wa_gnt),
        .wb_req         (wb_req),
        .wb_addr        (wb_addr),
        .wb_data        (wb_data),
        .wb_gnt         (wb_gnt),
        .wina_men       (wina_men),
        .wina_wen       (wina_wen),
        .wina_ren       (wina_ren),
        .wina_addr      (wina_addr),
        .wina_din       (wina_din),
        .wina_dout      (wina_dout),
        .winb_men       (winb_men),
        .winb_wen       (winb_wen),
        .winb_ren       (winb_ren),
        .winb_addr      (winb_addr),
        .winb_din       (winb_din),
        .winb_dout      (winb_dout),
        .a_pixel        (lane_a_pixel),
        .compute_enable (lane_compute_enable),
        .shadow_enable  (lane_shadow_enable),
        .drain_enable   (lane_drain_enable),
        .b_main         (lane_b_main),
        .b_shadow       (lane_b_shadow),
        .chain_copy     (lane_chain_copy),
        .sum_first      (lane_sum_first),
        .drain_load     (lane_drain_load),
        .drain_sweep    (lane_drain_sweep),
        .drain_running  (lane_drain_running)
    );

    // Plane buffer, written by the array and read by the peak unit
    logic        plane_rd_req;
    logic [7:0]  plane_rd_addr;
    logic        plane_rd_gnt;
    logic [5:0]  planes_done;
    logic [5:0]  planes_freed;
    logic        plane_men;
    logic        plane_wen;
    logic        plane_ren;
    logic [7:0]  plane_addr;
    logic [31:0] plane_din;
    logic [31:0] plane_dout;

    kpiv_corr_array #(
        .LANES (LANES)
    ) u_array (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .stall_q        (stall_q),
        .pass_token     (pass_token),
        .compute_enable (lane_compute_enable),
        .shadow_enable  (lane_shadow_enable),
        .drain_enable   (lane_drain_enable),
        .a_pixel        (lane_a_pixel),
        .b_main         (lane_b_main),
        .b_shadow       (lane_b_shadow),
        .chain_copy     (lane_chain_copy),
        .sum_first      (lane_sum_first),
        .drain_load     (lane_drain_load),
        .drain_sweep    (lane_drain_sweep),
        .drain_running  (lane_drain_running),
        .planes_done    (planes_done),
        .planes_freed   (planes_freed),
        .plane_full     (plane_full),
        .plane_rd_req   (plane_rd_req),
        .plane_rd_addr  (plane_rd_addr),
        .plane_rd_gnt   (plane_rd_gnt),
        .sram_men       (plane_men),
        .sram_wen       (plane_wen),
        .sram_ren       (plane_ren),
        .sram_addr      (plane_addr),
        .sram_din       (plane_din)
    );

    kpiv_sram_256x32 u_plane_sram (
        .clk  (clk),
        .men  (plane_men),
        .wen  (plane_wen),
        .ren  (plane_ren),
        .addr (plane_addr),
        .din  (plane_din),
        .dout (plane_dout)
    );

    // Peak unit
    kpiv_peak u_peak (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .pass_start    (pass_start),
        .pred_zero     (pred_zero),
        .pred_region   (pred_region),
        .planes_done   (planes_done),
        .planes_freed  (planes_freed),
        .plane_rd_req  (plane_rd_req),
        .plane_rd_addr (plane_rd_addr),
        .plane_rd_gnt  (plane_rd_gnt),
        .plane_dout    (plane_dout),
        .fm_req        (fm_req[1]),
        .fm_we         (fm_we[1]),
        .fm_addr       (fm_addr[1]),
        .fm_wdata      (fm_wdata[1]),
        .fm_gnt        (fm_gnt[1]),
        .fm_rdata      (fm_rdata),
        .fm_rvalid     (fm_rvalid[1]),
        .pass_done     (peak_pass_done)
    );

    // Validator
    kpiv_validator u_validator (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .start      (val_start),
        .dst_region (dst_region),
        .done       (val_done),
        .outlier    (outlier),
        .fm_req     (fm_req[0]),
        .fm_we      (fm_we[0]),
        .fm_addr    (fm_addr[0]),
        .fm_wdata   (fm_wdata[0]),
        .fm_gnt     (fm_gnt[0]),
        .fm_rdata   (fm_rdata),
        .fm_rvalid  (fm_rvalid[0])
    );

    // Vector stream
    kpiv_vector_out u_vector_out (
        .clk         (clk),
        .reset_early (reset_early),
        .reset       (reset),
        .scan_en     (scan_en),
        .start       (out_start),
        .region      (out_region),
        .busy        (out_busy),
        .done        (out_done),
        .fm_req      (fm_req[3]),
        .fm_addr     (fm_addr[3]),
        .fm_gnt      (fm_gnt[3]),
        .fm_rdata    (fm_rdata),
        .fm_rvalid   (fm_rvalid[3]),
        .vec_valid   (vec_valid),
        .vec_data    (vec_data),
        .vec_last    (vec_last),
        .vec_ready   (vec_ready)
    );

    assign fm_we[3] = 1'b0;
    assign fm_wdata[3] = 32'd0;

endmodule
