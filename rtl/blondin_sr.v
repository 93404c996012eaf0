// Blondin-SR top level: 2x luma super-resolution with a bicubic base and a residual network.
module blondin_sr #(
    parameter LANES = 56
) (
    input  wire        clk,
    input  wire        rst_n,

    // video in, west edge
    input  wire        vin_valid,
    input  wire        vin_sof,
    input  wire        vin_eol,
    input  wire [9:0]  vin_data,

    // video out, east edge
    output wire        vout_valid,
    output wire        vout_sof,
    output wire        vout_eol,
    output wire [19:0] vout_data,

    // APB
    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    // test
    input  wire        test_mode,
    input  wire        scan_en,     // bank clock gates and the stitched chains
    input  wire [15:0] scan_in,     // used by the stitched chains only
    output wire [15:0] scan_out
);

    // The chains are stitched after placement, which rewires these ports.
    assign scan_out = 16'd0;

    // RESET
    wire rst;

    reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst         (rst)
    );

    // ACTIVE PARAMETERS
    wire        act_full;
    wire [10:0] act_width;
    wire [10:0] act_height;
    wire [3:0]  act_shift1;
    wire [3:0]  act_shift2;
    wire [3:0]  act_shift3;
    wire [63:0] act_bias1;
    wire [63:0] act_bias2;
    wire [63:0] act_bias3;
    wire [31:0] act_slope1;
    wire [31:0] act_slope2;
    wire        act_bank;

    // RASTER CONTROL
    wire        frame_start;
    wire        frame_abort;
    wire        frame_busy;
    wire        row_start;
    wire [11:0] row_index;
    wire [2:0]  row_slot;
    wire [16:0] line_period;
    wire        slot_start;
    wire        slot_active;
    wire [11:0] slot_col;
    wire [2:0]  slot_cycle;
    wire [1:0]  slot_phase;
    wire [9:0]  slot_word;
    wire [9:0]  slot_pixel;
    wire        err_sof;
    wire        err_lost;
    wire        err_pace;
    wire        err_blank;
    wire        video_enable;
    wire        network_enable;
    wire        weight_enable;
    wire        output_busy;
    wire        wt_req;
    wire        wt_pending;

    raster_ctrl u_raster_ctrl (
        .clk            (clk),
        .rst            (rst),
        .vin_valid      (vin_valid),
        .vin_sof        (vin_sof),
        .vin_eol        (vin_eol),
        .vin_data       (vin_data),
        .act_width      (act_width),
        .act_height     (act_height),
        .act_full       (act_full),
        .output_busy    (output_busy),
        .wt_req         (wt_req),
        .wt_pending     (wt_pending),
        .frame_start    (frame_start),
        .frame_abort    (frame_abort),
        .frame_busy     (frame_busy),
        .row_start      (row_start),
        .row_index      (row_index),
        .row_slot       (row_slot),
        .line_period    (line_period),
        .slot_start     (slot_start),
        .slot_active    (slot_active),
        .slot_col       (slot_col),
        .slot_cycle     (slot_cycle),
        .slot_phase     (slot_phase),
        .slot_word      (slot_word),
        .slot_pixel     (slot_pixel),
        .err_sof        (err_sof),
        .err_lost       (err_lost),
        .err_pace       (err_pace),
        .err_blank      (err_blank),
        .video_enable   (video_enable),
        .network_enable (network_enable),
        .weight_enable  (weight_enable)
    );

    // ROOT CLOCK GATES
    wire clk_video;
    wire clk_net;
    wire clk_wt;

    clock_gate u_gate_video (
        .clk_in      (clk),
        .enable      (video_enable),
        .test_enable (test_mode),
        .clk_out     (clk_video)
    );

    clock_gate u_gate_net (
        .clk_in      (clk),
        .enable      (network_enable),
        .test_enable (test_mode),
        .clk_out     (clk_net)
    );

    clock_gate u_gate_wt (
        .clk_in      (clk),
        .enable      (weight_enable),
        .test_enable (test_mode),
        .clk_out     (clk_wt)
    );

    // VIDEO PATH
    wire        read_valid;
    wire [2:0]  read_tag;
    wire [29:0] read_word;

    row_store u_row_store (
        .clk         (clk_video),
        .rst         (rst),
        .row_index   (row_index),
        .row_slot    (row_slot),
        .slot_start  (slot_start),
        .slot_active (slot_active),
        .slot_col    (slot_col),
        .slot_cycle  (slot_cycle),
        .slot_phase  (slot_phase),
        .slot_word   (slot_word),
        .slot_pixel  (slot_pixel),
        .act_width   (act_width),
        .act_height  (act_height),
        .read_valid  (read_valid),
        .read_tag    (read_tag),
        .read_word   (read_word)
    );

    wire        l1_win_valid;
    wire [71:0] l1_win;
    wire [11:0] l1_win_row;
    wire [11:0] l1_win_col;
    wire        bic_step;
    wire        bic_first;
    wire        bic_edge;
    wire        bic_emit;
    wire [49:0] bic_pixels;

    window_gen u_window_gen (
        .clk          (clk_video),
        .rst          (rst),
        .scan_en      (scan_en),
        .row_start    (row_start),
        .row_index    (row_index),
        .slot_start   (slot_start),
        .slot_active  (slot_active),
        .slot_col     (slot_col),
        .slot_cycle   (slot_cycle),
        .slot_phase   (slot_phase),
        .slot_luma    (slot_pixel[9:2]),
        .act_width    (act_width),
        .act_height   (act_height),
        .read_valid   (read_valid),
        .read_tag     (read_tag),
        .read_word    (read_word),
        .l1_win_valid (l1_win_valid),
        .l1_win       (l1_win),
        .l1_win_row   (l1_win_row),
        .l1_win_col   (l1_win_col),
        .bic_step     (bic_step),
        .bic_first    (bic_first),
        .bic_edge     (bic_edge),
        .bic_emit     (bic_emit),
        .bic_pixels   (bic_pixels)
    );

    wire        base_valid;
    wire [39:0] base_data;

    bicubic u_bicubic (
        .clk        (clk_video),
        .rst        (rst),
        .scan_en    (scan_en),
        .bic_step   (bic_step),
        .bic_first  (bic_first),
        .bic_edge   (bic_edge),
        .bic_emit   (bic_emit),
        .bic_pixels (bic_pixels),
        .base_valid (base_valid),
        .base_data  (base_data)
    );

    wire        res_valid;
    wire [31:0] res_data;

    output_store u_output_store (
        .clk         (clk_video),
        .rst         (rst),
        .scan_en     (scan_en),
        .frame_abort (frame_abort),
        .row_start   (row_start),
        .row_index   (row_index),
        .half_period (line_period[16:1]),
        .act_full    (act_full),
        .act_width   (act_width),
        .act_height  (act_height),
        .base_valid  (base_valid),
        .base_data   (base_data),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .vout_valid  (vout_valid),
        .vout_sof    (vout_sof),
        .vout_eol    (vout_eol),
        .vout_data   (vout_data),
        .output_busy (output_busy)
    );

    // OUTPUT CRC
    wire [31:0] output_crc;
    wire [15:0] output_frames;

    output_crc u_output_crc (
        .clk           (clk_video),
        .rst           (rst),
        .scan_en       (scan_en),
        .frame_abort   (frame_abort),
        .act_height    (act_height),
        .vout_valid    (vout_valid),
        .vout_sof      (vout_sof),
        .vout_eol      (vout_eol),
        .vout_data     (vout_data),
        .output_crc    (output_crc),
        .output_frames (output_frames)
    );

    // NETWORK
    wire         a1_valid;
    wire [1:0]   a1_tag;
    wire [31:0]  a1_data;
    wire         a2_valid;
    wire [1:0]   a2_tag;
    wire [31:0]  a2_data;
    wire [287:0] l2_win;
    wire [287:0] l3_win;

    feature_store u_feature_store (
        .clk          (clk_net),
        .rst          (rst),
        .scan_en      (scan_en),
        .act_full     (act_full),
        .act_width    (act_width),
        .act_height   (act_height),
        .l1_win_valid (l1_win_valid),
        .l1_win_row   (l1_win_row),
        .l1_win_col   (l1_win_col),
        .a1_valid     (a1_valid),
        .a1_tag       (a1_tag),
        .a1_data      (a1_data),
        .a2_valid     (a2_valid),
        .a2_tag       (a2_tag),
        .a2_data      (a2_data),
        .l2_win       (l2_win),
        .l3_win       (l3_win)
    );

    wire         wt_read0;
    wire         wt_read1;
    wire [5:0]   wt_read_addr;
    wire         wt_free;
    wire [255:0] w0_rdata;
    wire [255:0] w1_rdata;
    wire         sum_start;
    wire [2:0]   sum_tag;
    wire [62:0]  layer_sum;
    wire [62:0]  layer_carry;

    mac_array #(
        .LANES (LANES)
    ) u_mac_array (
        .clk          (clk_net),
        .rst          (rst),
        .scan_en      (scan_en),
        .act_full     (act_full),
        .act_bank     (act_bank),
        .act_width    (act_width),
        .act_height   (act_height),
        .l1_win_valid (l1_win_valid),
        .l1_win       (l1_win),
        .l1_win_row   (l1_win_row),
        .l1_win_col   (l1_win_col),
        .l2_win       (l2_win),
        .l3_win       (l3_win),
        .wt_read0     (wt_read0),
        .wt_read1     (wt_read1),
        .wt_read_addr (wt_read_addr),
        .wt_free      (wt_free),
        .w0_rdata     (w0_rdata),
        .w1_rdata     (w1_rdata),
        .sum_start    (sum_start),
        .sum_tag      (sum_tag),
        .layer_sum    (layer_sum),
        .layer_carry  (layer_carry)
    );

    requant u_requant (
        .clk         (clk_net),
        .rst         (rst),
        .scan_en     (scan_en),
        .act_shift1  (act_shift1),
        .act_shift2  (act_shift2),
        .act_shift3  (act_shift3),
        .act_bias1   (act_bias1),
        .act_bias2   (act_bias2),
        .act_bias3   (act_bias3),
        .act_slope1  (act_slope1),
        .act_slope2  (act_slope2),
        .sum_start   (sum_start),
        .sum_tag     (sum_tag),
        .layer_sum   (layer_sum),
        .layer_carry (layer_carry),
        .a1_valid    (a1_valid),
        .a1_tag      (a1_tag),
        .a1_data     (a1_data),
        .a2_valid    (a2_valid),
        .a2_tag      (a2_tag),
        .a2_data     (a2_data),
        .res_valid   (res_valid),
        .res_data    (res_data)
    );

    // WEIGHTS
    wire        wt_sram;
    wire [4:0]  wt_row;
    wire [2:0]  wt_word;
    wire [31:0] wt_data;
    wire [3:0]  wt_strb;
    wire        wt_ack;

    weight_store u_weight_store (
        .clk          (clk_wt),
        .rst          (rst),
        .scan_en      (scan_en),
        .act_bank     (act_bank),
        .wt_req       (wt_req),
        .wt_sram      (wt_sram),
        .wt_row       (wt_row),
        .wt_word      (wt_word),
        .wt_data      (wt_data),
        .wt_strb      (wt_strb),
        .wt_ack       (wt_ack),
        .wt_pending   (wt_pending),
        .wt_read0     (wt_read0),
        .wt_read1     (wt_read1),
        .wt_read_addr (wt_read_addr),
        .wt_free      (wt_free),
        .w0_rdata     (w0_rdata),
        .w1_rdata     (w1_rdata)
    );

    // CONTROL
    wire        req;
    wire        req_write;
    wire [11:0] req_addr;
    wire [31:0] req_wdata;
    wire [3:0]  req_strb;
    wire        ack;
    wire [31:0] ack_rdata;
    wire        ack_slverr;
    wire        regs_busy;
    wire        irq_level;

    apb_bridge u_apb_bridge (
        .pclk        (pclk),
        .presetn     (presetn),
        .rst_n       (rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .req         (req),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_strb    (req_strb),
        .ack         (ack),
        .ack_rdata   (ack_rdata),
        .ack_slverr  (ack_slverr),
        .busy        (regs_busy),
        .irq_level   (irq_level)
    );

    regs #(
        .LANES (LANES)
    ) u_regs (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .req         (req),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_strb    (req_strb),
        .ack         (ack),
        .ack_rdata   (ack_rdata),
        .ack_slverr  (ack_slverr),
        .busy        (regs_busy),
        .irq_level   (irq_level),
        .frame_start (frame_start),
        .err_sof     (err_sof),
        .err_lost    (err_lost),
        .err_pace    (err_pace),
        .err_blank   (err_blank),
        .frame_busy  (frame_busy),
        .line_period (line_period),
        .output_busy (output_busy),
        .output_crc  (output_crc),
        .output_frames (output_frames),
        .wt_req      (wt_req),
        .wt_sram     (wt_sram),
        .wt_row      (wt_row),
        .wt_word     (wt_word),
        .wt_data     (wt_data),
        .wt_strb     (wt_strb),
        .wt_ack      (wt_ack),
        .wt_pending  (wt_pending),
        .act_full    (act_full),
        .act_width   (act_width),
        .act_height  (act_height),
        .act_shift1  (act_shift1),
        .act_shift2  (act_shift2),
        .act_shift3  (act_shift3),
        .act_bias1   (act_bias1),
        .act_bias2   (act_bias2),
        .act_bias3   (act_bias3),
        .act_slope1  (act_slope1),
        .act_slope2  (act_slope2),
        .act_bank    (act_bank)
    );

endmodule
