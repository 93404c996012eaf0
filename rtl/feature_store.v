// Rows of the layer 1 and layer 2 maps, and the layer 2 and layer 3 windows.
module feature_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // active parameters
    input  wire         act_full,
    input  wire [10:0]  act_width,
    input  wire [10:0]  act_height,

    // slot
    input  wire         l1_win_valid,
    input  wire [11:0]  l1_win_row,
    input  wire [11:0]  l1_win_col,

    // results from requant, tagged with the slot column [1:0]
    input  wire         a1_valid,
    input  wire [1:0]   a1_tag,
    input  wire [31:0]  a1_data,
    input  wire         a2_valid,
    input  wire [1:0]   a2_tag,
    input  wire [31:0]  a2_data,

    // windows, byte 9n+t is input channel n at tap t
    output wire [287:0] l2_win,
    output wire [287:0] l3_win
);

    // Even rows of a1 are kept in F1A and odd rows in F1B, and a2 likewise in
    // F2A and F2B. A slot reads the next slot's column of the two older rows
    // and then writes the newest row's column over the oldest row, which no
    // window needs any more.

    // SLOT FLAGS
    wire        slot_go = l1_win_valid & act_full;
    wire [11:0] row     = l1_win_row;
    wire [11:0] col     = l1_win_col;
    wire [11:0] height  = {1'b0, act_height};
    wire [11:0] width   = {1'b0, act_width};

    wire [4:1]  row_in;                       // row i-d inside the frame
    wire        col_in3 = (col >= 12'd3) && (col < width + 12'd3);
    wire        col_in4 = (col >= 12'd4) && (col < width + 12'd4);
    wire        col_in7 = (col >= 12'd7) && (col < width + 12'd7);
    wire        col_in8 = (col >= 12'd8) && (col < width + 12'd8);

    genvar lag;
    generate
        for (lag = 1; lag <= 4; lag = lag + 1) begin : g_row
            assign row_in[lag] = (row >= lag) && (row < height + lag);
        end
    endgenerate

    reg  [4:1]  row_ok;
    reg         col_ok4;
    reg         col_ok8;
    reg         odd_row;
    reg  [1:0]  newest;                       // buffer entry of column s-4 and s-8
    reg         load;
    reg         stage;

    always @(posedge clk)
        if (slot_go) begin
            row_ok  <= row_in;
            col_ok4 <= col_in4;
            col_ok8 <= col_in8;
            odd_row <= row[0];
            newest  <= col[1:0] + 2'd1;
        end

    always @(posedge clk) begin
        if (rst) begin
            load  <= 1'b0;
            stage <= 1'b0;
        end else begin
            load  <= slot_go;
            stage <= load;
        end
    end

    // SRAM CONTROL
    // Reads go out in the first cycle of the slot, at column s-3 (F1) and
    // s-7 (F2), and writes follow in the second cycle one column lower.
    wire f1_old_read = row_in[3] & col_in3;
    wire f1_mid_read = row_in[2] & col_in3;
    wire f2_old_read = row_in[4] & col_in7;
    wire f2_mid_read = row_in[3] & col_in7;
    wire f1_write    = row_ok[1] & col_ok4;   // row i-1 over row i-3
    wire f2_write    = row_ok[2] & col_ok8;   // row i-2 over row i-4

    reg         f1a_ce;
    reg         f1b_ce;
    reg         f2a_ce;
    reg         f2b_ce;
    reg         f1_we;
    reg         f2_we;
    reg  [10:0] f1_addr;
    reg  [10:0] f2_addr;

    always @(posedge clk) begin
        if (rst) begin
            f1a_ce <= 1'b0;
            f1b_ce <= 1'b0;
            f2a_ce <= 1'b0;
            f2b_ce <= 1'b0;
            f1_we  <= 1'b0;
            f2_we  <= 1'b0;
        end else if (slot_go) begin
            f1a_ce <= row[0] ? f1_old_read : f1_mid_read;
            f1b_ce <= row[0] ? f1_mid_read : f1_old_read;
            f2a_ce <= row[0] ? f2_mid_read : f2_old_read;
            f2b_ce <= row[0] ? f2_old_read : f2_mid_read;
            f1_we  <= 1'b0;
            f2_we  <= 1'b0;
        end else if (load) begin
            f1a_ce <= odd_row & f1_write;
            f1b_ce <= ~odd_row & f1_write;
            f2a_ce <= ~odd_row & f2_write;
            f2b_ce <= odd_row & f2_write;
            f1_we  <= f1_write;
            f2_we  <= f2_write;
        end else begin
            f1a_ce <= 1'b0;
            f1b_ce <= 1'b0;
            f2a_ce <= 1'b0;
            f2b_ce <= 1'b0;
            f1_we  <= 1'b0;
            f2_we  <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (slot_go) begin
            f1_addr <= col[10:0] - 11'd3;
            f2_addr <= col[10:0] - 11'd7;
        end else if (load) begin
            f1_addr <= f1_addr - 11'd1;
            f2_addr <= f2_addr - 11'd1;
        end
    end

    // SRAMS
    wire [38:0] f1a_rdata;
    wire [38:0] f1b_rdata;
    wire [38:0] f2a_rdata;
    wire [38:0] f2b_rdata;
    wire [31:0] l2_newest_word;
    wire [31:0] l3_newest_word;

    sram_2048x39 u_f1a (
        .clk   (clk),
        .ce    (f1a_ce),
        .we    (f1_we),
        .addr  (f1_addr),
        .wdata ({7'd0, l2_newest_word}),
        .rdata (f1a_rdata)
    );

    sram_2048x39 u_f1b (
        .clk   (clk),
        .ce    (f1b_ce),
        .we    (f1_we),
        .addr  (f1_addr),
        .wdata ({7'd0, l2_newest_word}),
        .rdata (f1b_rdata)
    );

    sram_2048x39 u_f2a (
        .clk   (clk),
        .ce    (f2a_ce),
        .we    (f2_we),
        .addr  (f2_addr),
        .wdata ({7'd0, l3_newest_word}),
        .rdata (f2a_rdata)
    );

    sram_2048x39 u_f2b (
        .clk   (clk),
        .ce    (f2b_ce),
        .we    (f2_we),
        .addr  (f2_addr),
        .wdata ({7'd0, l3_newest_word}),
        .rdata (f2b_rdata)
    );

    // READ STAGING
    // Holds the next slot's column of the two older rows.
    reg [31:0] f1_old_word;
    reg [31:0] f1_mid_word;
    reg [31:0] f2_old_word;
    reg [31:0] f2_mid_word;

    wire clk_stage;

    clock_gate u_gate_stage (
        .clk_in      (clk),
        .enable      (stage),
        .test_enable (scan_en),
        .clk_out     (clk_stage)
    );

    always @(posedge clk_stage) begin
        f1_old_word <= odd_row ? f1a_rdata[31:0] : f1b_rdata[31:0];
        f1_mid_word <= odd_row ? f1b_rdata[31:0] : f1a_rdata[31:0];
        f2_old_word <= odd_row ? f2b_rdata[31:0] : f2a_rdata[31:0];
        f2_mid_word <= odd_row ? f2a_rdata[31:0] : f2b_rdata[31:0];
    end

    // NEWEST ROW BUFFERS
    // Results are kept by slot column until the window three slots later
    // takes them, which keeps the order right across gaps between slots.
    reg [31:0] a1_buffer [0:3];
    reg [31:0] a2_buffer [0:3];

    wire [3:0] clk_a1_buffer;
    wire [3:0] clk_a2_buffer;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_buffer
            clock_gate u_gate_a1_buffer (
                .clk_in      (clk),
                .enable      (a1_valid & (a1_tag == entry)),
                .test_enable (scan_en),
                .clk_out     (clk_a1_buffer[entry])
            );

            clock_gate u_gate_a2_buffer (
                .clk_in      (clk),
                .enable      (a2_valid & (a2_tag == entry)),
                .test_enable (scan_en),
                .clk_out     (clk_a2_buffer[entry])
            );

            always @(posedge clk_a1_buffer[entry])
                a1_buffer[entry] <= a1_data;

            always @(posedge clk_a2_buffer[entry])
                a2_buffer[entry] <= a2_data;
        end
    endgenerate

    // WINDOWS
    // Columns shift by one in the first cycle of every slot. A word outside
    // the frame enters as zero.
    wire [95:0] l2_column = {a1_buffer[newest] & {32{row_ok[1] & col_ok4}},
                             f1_mid_word       & {32{row_ok[2] & col_ok4}},
                             f1_old_word       & {32{row_ok[3] & col_ok4}}};
    wire [95:0] l3_column = {a2_buffer[newest] & {32{row_ok[2] & col_ok8}},
                             f2_mid_word       & {32{row_ok[3] & col_ok8}},
                             f2_old_word       & {32{row_ok[4] & col_ok8}}};

    reg [3*96-1:0] l2_columns;                // dx at [96dx+95:96dx], dy word at [32dy+31:32dy]
    reg [3*96-1:0] l3_columns;

    wire clk_l2_columns;
    wire clk_l3_columns;

    clock_gate u_gate_l2_columns (
        .clk_in      (clk),
        .enable      (load),
        .test_enable (scan_en),
        .clk_out     (clk_l2_columns)
    );

    clock_gate u_gate_l3_columns (
        .clk_in      (clk),
        .enable      (load),
        .test_enable (scan_en),
        .clk_out     (clk_l3_columns)
    );

    always @(posedge clk_l2_columns)
        l2_columns <= {l2_column, l2_columns[287:96]};

    always @(posedge clk_l3_columns)
        l3_columns <= {l3_column, l3_columns[287:96]};

    assign l2_newest_word = l2_columns[2*96+64 +: 32];
    assign l3_newest_word = l3_columns[2*96+64 +: 32];

    genvar channel;
    genvar dy;
    genvar dx;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
            for (dy = 0; dy < 3; dy = dy + 1) begin : g_dy
                for (dx = 0; dx < 3; dx = dx + 1) begin : g_dx
                    assign l2_win[8*(9*channel + 3*dy + dx) +: 8] = l2_columns[96*dx + 32*dy + 8*channel +: 8];
                    assign l3_win[8*(9*channel + 3*dy + dx) +: 8] = l3_columns[96*dx + 32*dy + 8*channel +: 8];
                end
            end
        end
    endgenerate

endmodule
