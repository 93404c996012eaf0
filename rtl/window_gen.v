// Layer 1 window and bicubic column taps built from the row store reads.
module window_gen (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        row_start,
    input  wire [11:0] row_index,
    input  wire        slot_start,
    input  wire        slot_active,
    input  wire [11:0] slot_col,
    input  wire [2:0]  slot_cycle,
    input  wire [1:0]  slot_phase,
    input  wire [7:0]  slot_luma,     // slot_pixel >> 2
    input  wire [10:0] act_width,
    input  wire [10:0] act_height,

    input  wire        read_valid,
    input  wire [2:0]  read_tag,
    input  wire [29:0] read_word,

    // layer 1 window, to the network
    output reg         l1_win_valid,
    output reg  [71:0] l1_win,
    output reg  [11:0] l1_win_row,
    output reg  [11:0] l1_win_col,

    // one column of the bicubic window, rows r-2 to r+2
    output reg         bic_step,
    output reg         bic_first,   // column 0, fills the row of taps
    output reg         bic_edge,    // past the right edge, repeats column W-1
    output reg         bic_emit,    // a base column is due
    output reg  [49:0] bic_pixels
);

    wire [11:0] width  = {1'b0, act_width};
    wire [11:0] height = {1'b0, act_height};

    wire phase0 = slot_active & (slot_phase == 2'd0);

    // LEADING ROWS
    // Rows i-2 (upper) and i-1 (middle) as luma >> 2, three pixels of the
    // current word and the last two of the previous one. A word that was
    // not read is masked later.
    wire [23:0] read_high = {read_word[29:22], read_word[19:12], read_word[9:2]};

    reg [15:0] upper_prev;
    reg [23:0] upper_cur;
    reg [15:0] middle_prev;
    reg [23:0] middle_cur;

    wire clk_upper;
    wire clk_middle;

    clock_gate u_gate_upper (
        .clk_in      (clk),
        .enable      (phase0 & (slot_cycle == 3'd3)),
        .test_enable (scan_en),
        .clk_out     (clk_upper)
    );

    clock_gate u_gate_middle (
        .clk_in      (clk),
        .enable      (phase0 & (slot_cycle == 3'd4)),
        .test_enable (scan_en),
        .clk_out     (clk_middle)
    );

    always @(posedge clk_upper) begin
        upper_prev <= upper_cur[23:8];
        upper_cur  <= read_high;
    end

    always @(posedge clk_middle) begin
        middle_prev <= middle_cur[23:8];
        middle_cur  <= read_high;
    end

    // newest row, one pixel a slot
    reg [7:0] pixel_s0;
    reg [7:0] pixel_s1;
    reg [7:0] pixel_s2;

    wire clk_pixel;

    clock_gate u_gate_pixel (
        .clk_in      (clk),
        .enable      (slot_start),
        .test_enable (scan_en),
        .clk_out     (clk_pixel)
    );

    always @(posedge clk_pixel) begin
        pixel_s0 <= slot_luma;
        pixel_s1 <= pixel_s0;
        pixel_s2 <= pixel_s1;
    end

    // LAYER 1 WINDOW
    // Columns s-2 to s sit at positions phase to phase+2 of the five pixels.
    wire [39:0] upper_five  = {upper_cur, upper_prev};
    wire [39:0] middle_five = {middle_cur, middle_prev};

    function [7:0] pick;
        input [39:0] five;
        input [1:0]  phase;
        input [1:0]  dx;
        reg   [2:0]  index;
        begin
            index = {1'b0, phase} + {1'b0, dx};
            case (index)
                3'd0:    pick = five[7:0];
                3'd1:    pick = five[15:8];
                3'd2:    pick = five[23:16];
                3'd3:    pick = five[31:24];
                default: pick = five[39:32];
            endcase
        end
    endfunction

    function [7:0] quantize;
        input [7:0] luma_high;
        input       frame_in;
        begin
            quantize = frame_in ? {~luma_high[7], luma_high[6:0]} : 8'd0;
        end
    endfunction

    wire row_ok0 = (row_index >= 12'd2) & (row_index < height + 12'd2);
    wire row_ok1 = (row_index >= 12'd1) & (row_index < height + 12'd1);
    wire row_ok2 = (row_index < height);
    wire col_ok0 = (slot_col >= 12'd2) & (slot_col < width + 12'd2);
    wire col_ok1 = (slot_col >= 12'd1) & (slot_col < width + 12'd1);
    wire col_ok2 = (slot_col < width);

    wire window_load = slot_active & (slot_cycle == 3'd5);

    always @(posedge clk) begin
        if (rst)
            l1_win_valid <= 1'b0;
        else
            l1_win_valid <= window_load;
    end

    wire clk_window;

    clock_gate u_gate_window (
        .clk_in      (clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .clk_out     (clk_window)
    );

    always @(posedge clk_window) begin
        l1_win[7:0]   <= quantize(pick(upper_five, slot_phase, 2'd0), row_ok0 & col_ok0);
        l1_win[15:8]  <= quantize(pick(upper_five, slot_phase, 2'd1), row_ok0 & col_ok1);
        l1_win[23:16] <= quantize(pick(upper_five, slot_phase, 2'd2), row_ok0 & col_ok2);
        l1_win[31:24] <= quantize(pick(middle_five, slot_phase, 2'd0), row_ok1 & col_ok0);
        l1_win[39:32] <= quantize(pick(middle_five, slot_phase, 2'd1), row_ok1 & col_ok1);
        l1_win[47:40] <= quantize(pick(middle_five, slot_phase, 2'd2), row_ok1 & col_ok2);
        l1_win[55:48] <= quantize(pixel_s2, row_ok2 & col_ok0);
        l1_win[63:56] <= quantize(pixel_s1, row_ok2 & col_ok1);
        l1_win[71:64] <= quantize(pixel_s0, row_ok2 & col_ok2);
        l1_win_row    <= row_index;
        l1_win_col    <= slot_col;
    end

    // BICUBIC TAPS
    // Tap d holds row i-5+d clamped into the frame. Each tap loads from the
    // read of its source row, so a clamped tap copies a row that is read
    // anyway. A tap's source is kept as the tag of the read that carries it
    // (source + 2), so that its gate enable compares two 3-bit registers.
    reg [2:0] tap_tag0;
    reg [2:0] tap_tag1;
    reg [2:0] tap_tag2;
    reg [2:0] tap_tag3;
    reg [2:0] tap_tag4;

    function [2:0] source_of;
        input [11:0] row;
        input [11:0] rows;
        input [2:0]  tap;
        begin
            if (row + {9'd0, tap} < 12'd5)
                source_of = 3'd5 - row[2:0];
            else if (row + {9'd0, tap} > rows + 12'd4)
                source_of = rows[2:0] + 3'd4 - row[2:0];
            else
                source_of = tap;
        end
    endfunction

    always @(posedge clk) begin
        if (row_start) begin
            tap_tag0 <= source_of(row_index, height, 3'd0) + 3'd2;
            tap_tag1 <= source_of(row_index, height, 3'd1) + 3'd2;
            tap_tag2 <= source_of(row_index, height, 3'd2) + 3'd2;
            tap_tag3 <= source_of(row_index, height, 3'd3) + 3'd2;
            tap_tag4 <= source_of(row_index, height, 3'd4) + 3'd2;
        end
    end

    reg [29:0] tap0;
    reg [29:0] tap1;
    reg [29:0] tap2;
    reg [29:0] tap3;
    reg [29:0] tap4;

    wire tap_read = read_valid & (read_tag >= 3'd2);

    wire clk_tap0;
    wire clk_tap1;
    wire clk_tap2;
    wire clk_tap3;
    wire clk_tap4;

    clock_gate u_gate_tap0 (
        .clk_in      (clk),
        .enable      (tap_read & (read_tag == tap_tag0)),
        .test_enable (scan_en),
        .clk_out     (clk_tap0)
    );

    clock_gate u_gate_tap1 (
        .clk_in      (clk),
        .enable      (tap_read & (read_tag == tap_tag1)),
        .test_enable (scan_en),
        .clk_out     (clk_tap1)
    );

    clock_gate u_gate_tap2 (
        .clk_in      (clk),
        .enable      (tap_read & (read_tag == tap_tag2)),
        .test_enable (scan_en),
        .clk_out     (clk_tap2)
    );

    clock_gate u_gate_tap3 (
        .clk_in      (clk),
        .enable      (tap_read & (read_tag == tap_tag3)),
        .test_enable (scan_en),
        .clk_out     (clk_tap3)
    );

    clock_gate u_gate_tap4 (
        .clk_in      (clk),
        .enable      (tap_read & (read_tag == tap_tag4)),
        .test_enable (scan_en),
        .clk_out     (clk_tap4)
    );

    always @(posedge clk_tap0)
        tap0 <= read_word;

    always @(posedge clk_tap1)
        tap1 <= read_word;

    always @(posedge clk_tap2)
        tap2 <= read_word;

    always @(posedge clk_tap3)
        tap3 <= read_word;

    always @(posedge clk_tap4)
        tap4 <= read_word;

    // The word read in a phase 0 slot serves columns s-7 of the next three
    // slots, pixel 0 in phase 1, pixel 1 in phase 2, pixel 2 in phase 0.
    function [9:0] column_of;
        input [29:0] word;
        input [1:0]  phase;
        begin
            case (phase)
                2'd1:    column_of = word[9:0];
                2'd2:    column_of = word[19:10];
                default: column_of = word[29:20];
            endcase
        end
    endfunction

    // The frame size compares of a column load are registered in slot cycle
    // 1. Cycle 2 is reached only from cycle 1 of the same slot, with no row
    // start, abort or reset between, so the row, column and frame size are
    // the same in both cycles.
    wire out_row = (row_index >= 12'd3) & (row_index < height + 12'd3);

    reg column_ready;

    always @(posedge clk)
        column_ready <= out_row & (slot_col >= 12'd7) & (slot_col <= width + 12'd8);

    wire column_load = slot_active & (slot_cycle == 3'd2) & column_ready;

    always @(posedge clk) begin
        if (rst)
            bic_step <= 1'b0;
        else
            bic_step <= column_load;
    end

    wire clk_column;

    clock_gate u_gate_column (
        .clk_in      (clk),
        .enable      (column_load),
        .test_enable (scan_en),
        .clk_out     (clk_column)
    );

    always @(posedge clk_column) begin
        bic_first  <= (slot_col == 12'd7);
        bic_edge   <= (slot_col >= width + 12'd7);
        bic_emit   <= (slot_col >= 12'd9);
        bic_pixels <= {column_of(tap4, slot_phase),
                       column_of(tap3, slot_phase),
                       column_of(tap2, slot_phase),
                       column_of(tap1, slot_phase),
                       column_of(tap0, slot_phase)};
    end

endmodule
