// Video input capture, raster timing, stream checks and root clock gate enables.
module raster_ctrl (
    input  wire        clk,
    input  wire        rst,

    // video input pins
    input  wire        vin_valid,
    input  wire        vin_sof,
    input  wire        vin_eol,
    input  wire [9:0]  vin_data,

    // active frame size and mode
    input  wire [10:0] act_width,
    input  wire [10:0] act_height,
    input  wire        act_full,

    // activity of the gated domains
    input  wire        output_busy,
    input  wire        wt_req,
    input  wire        wt_pending,

    // frame and row timing
    output reg         frame_start,
    output reg         frame_abort,
    output reg         frame_busy,
    output reg         row_start,
    output reg  [11:0] row_index,
    output reg  [2:0]  row_slot,      // row_index mod 6
    output reg  [16:0] line_period,

    // slot timing
    output reg         slot_start,
    output reg         slot_active,
    output reg  [11:0] slot_col,
    output reg  [2:0]  slot_cycle,
    output reg  [1:0]  slot_phase,    // slot_col mod 3
    output reg  [9:0]  slot_word,     // slot_col / 3
    output reg  [9:0]  slot_pixel,

    // stream errors
    output reg         err_sof,
    output reg         err_lost,
    output reg         err_pace,
    output reg         err_blank,

    // root clock gate enables
    output reg         video_enable,
    output reg         network_enable,
    output reg         weight_enable
);

    localparam [16:0] PERIOD_RESET = 17'd17600;
    localparam [17:0] BLANK_MIN    = 18'd136;
    localparam [6:0]  DRAIN_CYCLES = 7'd64;

    // INPUT CAPTURE
    // No reset and no logic in front of these flops, so that they can sit
    // at the west pins.
    reg       cap_valid;
    reg       cap_sof;
    reg       cap_eol;
    reg [9:0] cap_data;

    always @(posedge clk) begin
        cap_valid <= vin_valid;
        cap_sof   <= vin_sof;
        cap_eol   <= vin_eol;
        cap_data  <= vin_data;
    end

    // The reset releases before the fourth edge after rst_n rises, but the
    // capture flops hold a pixel sampled at the third edge then. One more
    // flop keeps that pixel out.
    reg input_armed;

    always @(posedge clk) begin
        if (rst)
            input_armed <= 1'b0;
        else
            input_armed <= 1'b1;
    end

    // RASTER STATE
    reg        line_open;     // inside a real line, next pixel due at slot cycle 7
    reg        row_waiting;   // between a line's end and the next line's first pixel
    reg        flush_rows;    // after the last real row
    reg [1:0]  flush_count;
    reg [16:0] line_count;    // cycles since the current row started
    reg [17:0] eol_count;     // cycles since the last vin_eol pixel

    wire [11:0] width      = {1'b0, act_width};
    wire [11:0] height     = {1'b0, act_height};
    wire [11:0] next_col   = slot_col + 12'd1;
    wire        at_last    = (next_col == width - 12'd1);
    wire        last_row   = (row_index == height - 12'd1);
    wire        slot_end   = slot_active & (slot_cycle == 3'd7);
    wire        flush_end  = (slot_col == width + 12'd8);
    wire        period_end = (line_count == line_period);
    wire [17:0] lost_limit = {line_period, 1'b0};

    // STREAM CHECKS
    wire pixel       = cap_valid & input_armed;
    wire sof_pixel   = pixel & cap_sof;
    wire line_pixel  = pixel & ~cap_sof & frame_busy;
    wire restart     = sof_pixel & ~cap_eol;
    wire pixel_due   = line_open & (slot_cycle == 3'd7);
    wire blank_short = eol_count < BLANK_MIN;

    wire accept_next  = line_pixel & pixel_due & (cap_eol == at_last);
    wire accept_first = line_pixel & row_waiting & ~blank_short & ~cap_eol;

    wire sof_error   = sof_pixel & frame_busy;
    wire pace_error  = (sof_pixel & cap_eol)
                     | (pixel_due & ~pixel)
                     | (line_open & ~pixel_due & line_pixel)
                     | (line_pixel & pixel_due & (cap_eol != at_last))
                     | (line_pixel & row_waiting & cap_eol);
    wire blank_error = line_pixel & row_waiting & blank_short;
    wire lost_error  = row_waiting & ~pixel & (eol_count >= lost_limit);
    wire abort       = frame_busy & (sof_error | pace_error | blank_error | lost_error);

    wire start_flush_row = flush_rows & period_end & (flush_count != 2'd3);
    wire end_frame       = flush_rows & period_end & (flush_count == 2'd3);

    wire [2:0] next_slot = (row_slot == 3'd5) ? 3'd0 : row_slot + 3'd1;

    wire next_busy = restart | (frame_busy & ~abort & ~end_frame);

    // FRAME AND ROW STATE
    always @(posedge clk) begin
        if (rst) begin
            frame_start <= 1'b0;
            frame_abort <= 1'b0;
            frame_busy  <= 1'b0;
            row_start   <= 1'b0;
            row_index   <= 12'd0;
            row_slot    <= 3'd0;
            line_period <= PERIOD_RESET;
            line_open   <= 1'b0;
            row_waiting <= 1'b0;
            flush_rows  <= 1'b0;
            flush_count <= 2'd0;
            line_count  <= 17'd0;
            eol_count   <= 18'd0;
            err_sof     <= 1'b0;
            err_lost    <= 1'b0;
            err_pace    <= 1'b0;
            err_blank   <= 1'b0;
        end else begin
            frame_start <= restart;
            frame_abort <= abort;
            frame_busy  <= next_busy;
            row_start   <= restart | (~abort & (accept_first | start_flush_row));
            err_sof     <= sof_error;
            err_lost    <= lost_error;
            err_pace    <= pace_error;
            err_blank   <= blank_error;

            if (frame_busy & ~(&line_count))
                line_count <= line_count + 17'd1;
            if (row_waiting & ~(&eol_count))
                eol_count <= eol_count + 18'd1;

            if (restart) begin
                row_index   <= 12'd0;
                row_slot    <= 3'd0;
                line_open   <= 1'b1;
                row_waiting <= 1'b0;
                flush_rows  <= 1'b0;
                line_count  <= 17'd1;
            end else if (abort) begin
                line_open   <= 1'b0;
                row_waiting <= 1'b0;
                flush_rows  <= 1'b0;
            end else if (accept_first) begin
                row_index   <= row_index + 12'd1;
                row_slot    <= next_slot;
                line_period <= line_count;
                line_open   <= 1'b1;
                row_waiting <= 1'b0;
                line_count  <= 17'd1;
            end else if (accept_next & at_last) begin
                line_open <= 1'b0;
                if (last_row) begin
                    flush_rows  <= 1'b1;
                    flush_count <= 2'd0;
                end else begin
                    row_waiting <= 1'b1;
                    eol_count   <= 18'd1;
                end
            end else if (start_flush_row) begin
                row_index   <= row_index + 12'd1;
                row_slot    <= next_slot;
                flush_count <= flush_count + 2'd1;
                line_count  <= 17'd1;
            end else if (end_frame) begin
                flush_rows <= 1'b0;
            end
        end
    end

    // SLOT TIMING
    always @(posedge clk) begin
        if (rst) begin
            slot_start  <= 1'b0;
            slot_active <= 1'b0;
            slot_col    <= 12'd0;
            slot_cycle  <= 3'd0;
            slot_phase  <= 2'd0;
            slot_word   <= 10'd0;
            slot_pixel  <= 10'd0;
        end else if (restart | (~abort & (accept_first | start_flush_row))) begin
            slot_start  <= 1'b1;
            slot_active <= 1'b1;
            slot_col    <= 12'd0;
            slot_cycle  <= 3'd0;
            slot_phase  <= 2'd0;
            slot_word   <= 10'd0;
            slot_pixel  <= cap_data;
        end else if (abort) begin
            slot_start  <= 1'b0;
            slot_active <= 1'b0;
        end else if (slot_end & (accept_next | (~line_open & ~flush_end))) begin
            slot_start <= 1'b1;
            slot_col   <= next_col;
            slot_cycle <= 3'd0;
            if (slot_phase == 2'd2) begin
                slot_phase <= 2'd0;
                slot_word  <= slot_word + 10'd1;
            end else begin
                slot_phase <= slot_phase + 2'd1;
            end
            if (accept_next)
                slot_pixel <= cap_data;
        end else begin
            slot_start <= 1'b0;
            if (slot_end)
                slot_active <= 1'b0;
            if (slot_active)
                slot_cycle <= slot_cycle + 3'd1;
        end
    end

    // CLOCK GATE ENABLES
    // Each enable is decided from the next raster state, so that a gated
    // unit sees the edge that follows any pulse raised here.
    reg  [6:0] network_hold;
    wire       network_run = frame_busy & act_full;
    wire       network_next = rst | network_run | restart | (network_hold != 7'd0);

    always @(posedge clk) begin
        if (rst)
            network_hold <= DRAIN_CYCLES;
        else if (network_run | restart)
            network_hold <= DRAIN_CYCLES;
        else if (network_hold != 7'd0)
            network_hold <= network_hold - 7'd1;
    end

    always @(posedge clk) begin
        video_enable   <= rst | frame_busy | next_busy | output_busy;
        network_enable <= network_next;
        weight_enable  <= network_next | wt_req | wt_pending;
    end

endmodule
