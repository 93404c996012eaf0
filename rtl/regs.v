// Register file on the free clock, with the clk side of the APB handshake.
module regs #(
    parameter LANES = 56
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // request from the bridge (pclk domain, held while req is high)
    input  wire         req,
    input  wire         req_write,
    input  wire [11:0]  req_addr,
    input  wire [31:0]  req_wdata,
    input  wire [3:0]   req_strb,

    // answer to the bridge
    output reg          ack,
    output reg  [31:0]  ack_rdata,
    output reg          ack_slverr,
    output reg          busy,
    output reg          irq_level,

    // raster and output state
    input  wire         frame_start,
    input  wire         err_sof,
    input  wire         err_lost,
    input  wire         err_pace,
    input  wire         err_blank,
    input  wire         frame_busy,
    input  wire [16:0]  line_period,
    input  wire         output_busy,
    input  wire [31:0]  output_crc,
    input  wire [15:0]  output_frames,

    // weight writes
    output reg          wt_req,
    output wire         wt_sram,
    output wire [4:0]   wt_row,
    output wire [2:0]   wt_word,
    output wire [31:0]  wt_data,
    output wire [3:0]   wt_strb,
    input  wire         wt_ack,
    input  wire         wt_pending,

    // active parameters
    output reg          act_full,
    output reg  [10:0]  act_width,
    output reg  [10:0]  act_height,
    output reg  [3:0]   act_shift1,
    output reg  [3:0]   act_shift2,
    output reg  [3:0]   act_shift3,
    output wire [63:0]  act_bias1,
    output wire [63:0]  act_bias2,
    output wire [63:0]  act_bias3,
    output wire [31:0]  act_slope1,
    output wire [31:0]  act_slope2,
    output reg          act_bank
);

    localparam [10:0] WIDTH_RESET  = 11'd1920;
    localparam [10:0] HEIGHT_RESET = 11'd1080;

    // REQUEST CAPTURE
    wire        req_seen;
    reg         armed;           // request seen low since reset
    reg         decode_step;
    reg         execute_step;
    reg         cmd_write;
    reg  [11:0] cmd_addr;
    reg  [31:0] cmd_wdata;
    reg  [3:0]  cmd_strb;

    sync_2ff #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (req),
        .q   (req_seen)
    );

    wire start = req_seen & armed & ~busy;

    // The request fields are stable while req is high, so they are taken
    // once, in the cycle the synchronized request is first seen.
    wire clk_command;

    clock_gate u_gate_command (
        .clk_in      (clk),
        .enable      (start),
        .test_enable (scan_en),
        .clk_out     (clk_command)
    );

    always @(posedge clk_command) begin
        cmd_write <= req_write;
        cmd_addr  <= req_addr;
        cmd_wdata <= req_wdata;
        cmd_strb  <= req_strb;
    end

    // ADDRESS DECODE
    reg         sel_id;
    reg         sel_control;
    reg         sel_status;
    reg         sel_irq_enable;
    reg         sel_state;
    reg         sel_line_period;
    reg         sel_output_crc;
    reg         sel_output_frames;
    reg         sel_mode;
    reg         sel_size;
    reg         sel_shifts;
    reg  [7:0]  sel_coeff;       // BIAS1_01 to SLOPE2
    reg         sel_weight;
    reg         size_ok;

    reg         shadow_full;
    reg  [10:0] shadow_width;
    reg  [10:0] shadow_height;
    reg  [3:0]  shadow_shift1;
    reg  [3:0]  shadow_shift2;
    reg  [3:0]  shadow_shift3;
    reg  [255:0] shadow_coeff;
    reg  [255:0] active_coeff;

    wire [31:0] size_word = {5'd0, shadow_height, 5'd0, shadow_width};
    wire [10:0] new_width  = {cmd_strb[1] ? cmd_wdata[10:8]  : shadow_width[10:8],
                              cmd_strb[0] ? cmd_wdata[7:0]   : shadow_width[7:0]};
    wire [10:0] new_height = {cmd_strb[3] ? cmd_wdata[26:24] : shadow_height[10:8],
                              cmd_strb[2] ? cmd_wdata[23:16] : shadow_height[7:0]};

    // Residue modulo 3 from two-bit digits, because 4 is 1 modulo 3
    wire [4:0] width_digits = {3'd0, new_width[1:0]} + {3'd0, new_width[3:2]}
                            + {3'd0, new_width[5:4]} + {3'd0, new_width[7:6]}
                            + {3'd0, new_width[9:8]} + {4'd0, new_width[10]};
    wire [2:0] width_fold   = {1'b0, width_digits[1:0]} + {1'b0, width_digits[3:2]}
                            + {2'd0, width_digits[4]};
    wire width_by_three = (width_fold == 3'd0) | (width_fold == 3'd3) | (width_fold == 3'd6);

    wire width_ok  = ~new_width[0] & width_by_three & (new_width >= 11'd24) & (new_width <= 11'd1920);
    wire height_ok = (new_height >= 11'd4) & (new_height <= 11'd1080);

    wire aligned = (cmd_addr[1:0] == 2'd0);
    wire [9:0] word = cmd_addr[11:2];
    wire [2:0] coeff_index = cmd_addr[4:2] ^ 3'd4;

    wire clk_decode;

    clock_gate u_gate_decode (
        .clk_in      (clk),
        .enable      (decode_step),
        .test_enable (scan_en),
        .clk_out     (clk_decode)
    );

    always @(posedge clk_decode) begin
        sel_id          <= aligned & (word == 10'h000);
        sel_control     <= aligned & (word == 10'h001);
        sel_status      <= aligned & (word == 10'h002);
        sel_irq_enable  <= aligned & (word == 10'h003);
        sel_state       <= aligned & (word == 10'h004);
        sel_line_period <= aligned & (word == 10'h005);
        sel_output_crc  <= aligned & (word == 10'h006);
        sel_output_frames <= aligned & (word == 10'h007);
        sel_mode        <= aligned & (word == 10'h008);
        sel_size        <= aligned & (word == 10'h009);
        sel_shifts      <= aligned & (word == 10'h00A);
        sel_coeff       <= {8{aligned & (word >= 10'h00C) & (word <= 10'h013)}} & (8'd1 << coeff_index);
        sel_weight      <= aligned & word[9];
        size_ok         <= width_ok & height_ok;
    end

    // ACCESS
    reg        commit_pending;
    reg [5:0]  status;
    reg [5:0]  irq_enable;

    wire sel_shadow = sel_mode | sel_size | sel_shifts | (|sel_coeff);
    wire sel_any    = sel_id | sel_control | sel_status | sel_irq_enable | sel_state
                    | sel_line_period | sel_shadow | sel_weight;
    wire locked     = cmd_write & (sel_shadow | sel_weight) & commit_pending;
    wire bad_size   = cmd_write & sel_size & ~size_ok;
    wire refused    = ~sel_any | locked | bad_size;
    wire write_done = execute_step & cmd_write & ~refused;
    wire [3:0] byte_write = {4{write_done}} & cmd_strb;

    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        if (sel_id)
            read_word = {16'h4253, 8'h01, LANES[7:0]};
        if (sel_control)
            read_word = {31'd0, commit_pending};
        if (sel_status)
            read_word = {26'd0, status};
        if (sel_irq_enable)
            read_word = {26'd0, irq_enable};
        if (sel_state)
            read_word = {27'd0, act_bank, act_full, wt_pending, output_busy, frame_busy};
        if (sel_line_period)
            read_word = {15'd0, line_period};
        if (sel_mode)
            read_word = {31'd0, shadow_full};
        if (sel_size)
            read_word = size_word;
        if (sel_shifts)
            read_word = {20'd0, shadow_shift3, shadow_shift2, shadow_shift1};
        if (|sel_coeff)
            read_word = shadow_coeff[{coeff_index, 5'd0} +: 32];
    end

    // The CRC registers answer beside the older ones. A write to either is
    // accepted and changes nothing.
    wire sel_output = sel_output_crc | sel_output_frames;
    wire [31:0] output_word = ({32{sel_output_crc}} & output_crc)
                            | ({32{sel_output_frames}} & {16'd0, output_frames});

    // HANDSHAKE
    wire weight_start = write_done & sel_weight;

    always @(posedge clk) begin
        if (rst) begin
            armed        <= 1'b0;
            busy         <= 1'b0;
            decode_step  <= 1'b0;
            execute_step <= 1'b0;
            wt_req       <= 1'b0;
            ack          <= 1'b0;
        end else begin
            if (~req_seen)
                armed <= 1'b1;
            if (start)
                busy <= 1'b1;
            decode_step  <= start;
            execute_step <= decode_step;

            if (weight_start)
                wt_req <= 1'b1;
            else if (wt_ack)
                wt_req <= 1'b0;

            if ((execute_step & ~weight_start) | (wt_req & wt_ack))
                ack <= 1'b1;
            else if (ack & ~req_seen) begin
                ack  <= 1'b0;
                busy <= 1'b0;
            end
        end
    end

    // ANSWER
    // The bridge takes these fields in pclk once it has seen ack, and ack can
    // still be seen there after a core reset has cleared it here. The bank
    // therefore has no reset and loads only outside reset, so that it holds
    // its answer until the bridge has seen ack fall.
    wire clk_answer;

    clock_gate u_gate_answer (
        .clk_in      (clk),
        .enable      (execute_step & ~rst),
        .test_enable (scan_en),
        .clk_out     (clk_answer)
    );

    always @(posedge clk_answer) begin
        ack_slverr <= refused & ~sel_output;
        ack_rdata  <= ((cmd_write | refused) ? 32'd0 : read_word) | (cmd_write ? 32'd0 : output_word);
    end

    assign wt_sram = cmd_addr[10];
    assign wt_row  = cmd_addr[9:5];
    assign wt_word = cmd_addr[4:2];
    assign wt_data = cmd_wdata;
    assign wt_strb = cmd_strb;

    // STATUS AND INTERRUPT
    wire [5:0] status_set   = {frame_start, err_blank, err_pace, err_lost, err_sof, 1'b0};
    wire [5:0] status_clear = (sel_status & byte_write[0]) ? cmd_wdata[5:0] : 6'd0;

    always @(posedge clk) begin
        if (rst) begin
            status     <= 6'h01;
            irq_enable <= 6'h1F;
            irq_level  <= 1'b0;
        end else begin
            status <= (status & ~status_clear) | status_set;
            if (sel_irq_enable & byte_write[0])
                irq_enable <= cmd_wdata[5:0];
            irq_level <= |(status & irq_enable);
        end
    end

    // COMMIT
    // A frame start takes the commit that was pending at its edge. A COMMIT
    // written in that same cycle sets it again, so the write wins over the
    // take and waits for the next frame.
    wire take_commit  = frame_start & commit_pending;
    wire commit_write = sel_control & byte_write[0] & cmd_wdata[0];

    always @(posedge clk) begin
        if (rst)
            commit_pending <= 1'b0;
        else if (commit_write)
            commit_pending <= 1'b1;
        else if (take_commit)
            commit_pending <= 1'b0;
    end

    // SHADOW REGISTERS
    // Every shadow write is an accepted write with COMMIT clear, so the gates
    // open on that and on rst, and each register keeps its own condition.
    wire shadow_open = execute_step & cmd_write & ~commit_pending;
    wire clk_shadow;

    clock_gate u_gate_shadow (
        .clk_in      (clk),
        .enable      (shadow_open | rst),
        .test_enable (scan_en),
        .clk_out     (clk_shadow)
    );

    always @(posedge clk_shadow) begin
        if (rst) begin
            shadow_full   <= 1'b0;
            shadow_width  <= WIDTH_RESET;
            shadow_height <= HEIGHT_RESET;
            shadow_shift1 <= 4'd0;
            shadow_shift2 <= 4'd0;
            shadow_shift3 <= 4'd0;
        end else begin
            if (sel_mode & byte_write[0])
                shadow_full <= cmd_wdata[0];
            if (sel_size & write_done) begin
                shadow_width  <= new_width;
                shadow_height <= new_height;
            end
            if (sel_shifts & byte_write[0]) begin
                shadow_shift1 <= cmd_wdata[3:0];
                shadow_shift2 <= cmd_wdata[7:4];
            end
            if (sel_shifts & byte_write[1])
                shadow_shift3 <= cmd_wdata[11:8];
        end
    end

    wire [7:0] clk_coeff;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_coeff_word
            clock_gate u_gate_coeff (
                .clk_in      (clk),
                .enable      ((sel_coeff[index] & shadow_open) | rst),
                .test_enable (scan_en),
                .clk_out     (clk_coeff[index])
            );
        end

        for (index = 0; index < 32; index = index + 1) begin : g_coeff_byte
            always @(posedge clk_coeff[index/4]) begin
                if (rst)
                    shadow_coeff[8*index+7:8*index] <= 8'd0;
                else if (sel_coeff[index/4] & byte_write[index%4])
                    shadow_coeff[8*index+7:8*index] <= cmd_wdata[8*(index%4)+7:8*(index%4)];
            end
        end
    endgenerate

    // ACTIVE SET
    wire clk_active;

    clock_gate u_gate_active (
        .clk_in      (clk),
        .enable      (take_commit | rst),
        .test_enable (scan_en),
        .clk_out     (clk_active)
    );

    always @(posedge clk_active) begin
        if (rst) begin
            act_full     <= 1'b0;
            act_width    <= WIDTH_RESET;
            act_height   <= HEIGHT_RESET;
            act_shift1   <= 4'd0;
            act_shift2   <= 4'd0;
            act_shift3   <= 4'd0;
            active_coeff <= 256'd0;
            act_bank     <= 1'b0;
        end else begin
            act_full     <= shadow_full;
            act_width    <= shadow_width;
            act_height   <= shadow_height;
            act_shift1   <= shadow_shift1;
            act_shift2   <= shadow_shift2;
            act_shift3   <= shadow_shift3;
            active_coeff <= shadow_coeff;
            act_bank     <= ~act_bank;
        end
    end

    assign act_bias1  = active_coeff[63:0];
    assign act_bias2  = active_coeff[127:64];
    assign act_bias3  = active_coeff[191:128];
    assign act_slope1 = active_coeff[223:192];
    assign act_slope2 = active_coeff[255:224];

endmodule
