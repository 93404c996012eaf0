// CRC-32 and count of every complete output frame.
module output_crc (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        frame_abort,
    input  wire [10:0] act_height,

    input  wire        vout_valid,
    input  wire        vout_sof,
    input  wire        vout_eol,
    input  wire [19:0] vout_data,

    output reg  [31:0] output_crc,
    output reg  [15:0] output_frames
);

    localparam [31:0] POLY = 32'h04C1_1DB7;
    localparam [31:0] INIT = 32'hFFFF_FFFF;

    // CRC STEP
    // Left pixel then right pixel, each most significant bit first.
    function [31:0] crc_step;
        input [31:0] crc;
        input [19:0] pair;
        reg   [19:0] bits;
        integer      index;
        begin
            bits     = {pair[9:0], pair[19:10]};
            crc_step = crc;
            for (index = 19; index >= 0; index = index - 1)
                crc_step = {crc_step[30:0], 1'b0} ^ ({32{crc_step[31] ^ bits[index]}} & POLY);
        end
    endfunction

    reg [31:0] crc;
    reg [11:0] lines_left;
    reg        open;

    wire [31:0] crc_next  = crc_step(vout_sof ? INIT : crc, vout_data);
    wire        last_pair = vout_valid & vout_eol & open & (lines_left == 12'd0) & ~frame_abort;

    // The unit is clocked only for a pair, an abort or reset.
    wire clk_crc;

    clock_gate u_gate_crc (
        .clk_in      (clk),
        .enable      (rst | vout_valid | frame_abort),
        .test_enable (scan_en),
        .clk_out     (clk_crc)
    );

    // RUNNING CRC
    always @(posedge clk_crc) begin
        if (vout_valid)
            crc <= crc_next;
        if (vout_valid & vout_sof)
            lines_left <= {act_height, 1'b0} - 12'd1;
        else if (vout_valid & vout_eol)
            lines_left <= lines_left - 12'd1;
    end

    always @(posedge clk_crc) begin
        if (rst | frame_abort)
            open <= 1'b0;
        else if (vout_valid & vout_sof)
            open <= 1'b1;
        else if (last_pair)
            open <= 1'b0;
    end

    // RESULT
    always @(posedge clk_crc) begin
        if (rst) begin
            output_crc    <= 32'd0;
            output_frames <= 16'd0;
        end else if (last_pair) begin
            output_crc    <= crc_next;
            output_frames <= output_frames + 16'd1;
        end
    end

endmodule
