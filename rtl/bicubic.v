// Separable bicubic interpolator giving the four sub-pixel phases of each input pixel.
module bicubic (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        bic_step,
    input  wire        bic_first,
    input  wire        bic_edge,
    input  wire        bic_emit,
    input  wire [49:0] bic_pixels,

    output reg         base_valid,
    output reg  [39:0] base_data     // TL, TR, BL, BR from the low bits up
);

    // Both passes use -3*a + 29*b + 111*c - 9*d. The forward form takes the
    // samples at offsets -2, -1, 0, +1 and the mirrored form the samples at
    // +2, +1, 0, -1. One vertical engine serves up and down in turn, one
    // horizontal engine the four phases.

    localparam VW = 20;   // vertical sums, two's complement
    localparam HW = 28;   // horizontal sums

    // Each stage's data registers take a gated clock whose enable is their
    // load condition, and the valid flops stay on clk.

    // VERTICAL INPUT
    reg          vin_valid;
    reg          vin_down;
    reg          vin_edge;
    reg          vin_first;
    reg          vin_emit;
    reg  [9:0]   vin_a;
    reg  [9:0]   vin_b;
    reg  [9:0]   vin_c;
    reg  [9:0]   vin_d;

    wire [9:0] row_m2 = bic_pixels[9:0];
    wire [9:0] row_m1 = bic_pixels[19:10];
    wire [9:0] row_0  = bic_pixels[29:20];
    wire [9:0] row_p1 = bic_pixels[39:30];
    wire [9:0] row_p2 = bic_pixels[49:40];

    wire second_half = vin_valid & ~vin_down;

    wire clk_vin;

    clock_gate u_gate_vin (
        .clk_in      (clk),
        .enable      (bic_step | second_half),
        .test_enable (scan_en),
        .clk_out     (clk_vin)
    );

    always @(posedge clk) begin
        if (rst) begin
            vin_valid <= 1'b0;
            vin_down  <= 1'b0;
        end else begin
            vin_valid <= bic_step | second_half;
            vin_down  <= second_half;
        end
    end

    always @(posedge clk_vin) begin
        if (bic_step) begin
            vin_edge  <= bic_edge;
            vin_first <= bic_first;
            vin_emit  <= bic_emit;
        end
        if (bic_step & ~bic_edge) begin
            vin_a <= row_m2;
            vin_b <= row_m1;
            vin_c <= row_0;
            vin_d <= row_p1;
        end
        if (second_half & ~vin_edge) begin
            vin_a <= row_p2;
            vin_b <= row_p1;
            vin_c <= row_0;
            vin_d <= row_m1;
        end
    end

    // VERTICAL PRODUCTS
    reg          v1_valid;
    reg          v1_down;
    reg          v1_edge;
    reg          v1_first;
    reg          v1_emit;
    reg  [VW-1:0] v1_c112;
    reg  [VW-1:0] v1_b30;
    reg  [VW-1:0] v1_bc;
    reg  [VW-1:0] v1_a3;
    reg  [VW-1:0] v1_d9;

    wire [VW-1:0] va = {{(VW-10){1'b0}}, vin_a};
    wire [VW-1:0] vb = {{(VW-10){1'b0}}, vin_b};
    wire [VW-1:0] vc = {{(VW-10){1'b0}}, vin_c};
    wire [VW-1:0] vd = {{(VW-10){1'b0}}, vin_d};

    always @(posedge clk) begin
        if (rst)
            v1_valid <= 1'b0;
        else
            v1_valid <= vin_valid;
    end

    wire clk_v1;

    clock_gate u_gate_v1 (
        .clk_in      (clk),
        .enable      (vin_valid),
        .test_enable (scan_en),
        .clk_out     (clk_v1)
    );

    always @(posedge clk_v1) begin
        v1_down  <= vin_down;
        v1_edge  <= vin_edge;
        v1_first <= vin_first;
        v1_emit  <= vin_emit;
        if (~vin_edge) begin
            v1_c112 <= (vc << 7) - (vc << 4);
            v1_b30  <= (vb << 5) - (vb << 1);
            v1_bc   <= vb + vc;
            v1_a3   <= (va << 1) + va;
            v1_d9   <= (vd << 3) + vd;
        end
    end

    // VERTICAL SUMS
    reg          v2_valid;
    reg          v2_down;
    reg          v2_edge;
    reg          v2_first;
    reg          v2_emit;
    reg  [VW-1:0] v2_plus;
    reg  [VW-1:0] v2_minus;

    always @(posedge clk) begin
        if (rst)
            v2_valid <= 1'b0;
        else
            v2_valid <= v1_valid;
    end

    wire clk_v2;

    clock_gate u_gate_v2 (
        .clk_in      (clk),
        .enable      (v1_valid),
        .test_enable (scan_en),
        .clk_out     (clk_v2)
    );

    always @(posedge clk_v2) begin
        v2_down  <= v1_down;
        v2_edge  <= v1_edge;
        v2_first <= v1_first;
        v2_emit  <= v1_emit;
        if (~v1_edge) begin
            v2_plus  <= v1_c112 + v1_b30 - v1_bc;
            v2_minus <= v1_a3 + v1_d9;
        end
    end

    reg          v3_valid;
    reg          v3_down;
    reg          v3_edge;
    reg          v3_first;
    reg          v3_emit;
    reg  [VW-1:0] v3_sum;

    always @(posedge clk) begin
        if (rst)
            v3_valid <= 1'b0;
        else
            v3_valid <= v2_valid;
    end

    wire clk_v3;

    clock_gate u_gate_v3 (
        .clk_in      (clk),
        .enable      (v2_valid),
        .test_enable (scan_en),
        .clk_out     (clk_v3)
    );

    always @(posedge clk_v3) begin
        v3_down  <= v2_down;
        v3_edge  <= v2_edge;
        v3_first <= v2_first;
        v3_emit  <= v2_emit;
        if (~v2_edge)
            v3_sum <= v2_plus - v2_minus;
    end

    // COLUMN ROWS
    // up0..up4 and down0..down4 hold columns c-2 to c+2. Column 0 fills the
    // whole row and columns past the right edge repeat the newest entry.
    reg [VW-1:0] up0;
    reg [VW-1:0] up1;
    reg [VW-1:0] up2;
    reg [VW-1:0] up3;
    reg [VW-1:0] up4;
    reg [VW-1:0] down0;
    reg [VW-1:0] down1;
    reg [VW-1:0] down2;
    reg [VW-1:0] down3;
    reg [VW-1:0] down4;

    wire shift_up   = v3_valid & ~v3_down;
    wire shift_down = v3_valid & v3_down;

    wire [VW-1:0] up_new   = v3_edge ? up4 : v3_sum;
    wire [VW-1:0] down_new = v3_edge ? down4 : v3_sum;

    wire clk_up_row;
    wire clk_down_row;

    clock_gate u_gate_up_row (
        .clk_in      (clk),
        .enable      (shift_up),
        .test_enable (scan_en),
        .clk_out     (clk_up_row)
    );

    clock_gate u_gate_down_row (
        .clk_in      (clk),
        .enable      (shift_down),
        .test_enable (scan_en),
        .clk_out     (clk_down_row)
    );

    always @(posedge clk_up_row) begin
        up0 <= v3_first ? up_new : up1;
        up1 <= v3_first ? up_new : up2;
        up2 <= v3_first ? up_new : up3;
        up3 <= v3_first ? up_new : up4;
        up4 <= up_new;
    end

    always @(posedge clk_down_row) begin
        down0 <= v3_first ? down_new : down1;
        down1 <= v3_first ? down_new : down2;
        down2 <= v3_first ? down_new : down3;
        down3 <= v3_first ? down_new : down4;
        down4 <= down_new;
    end

    // HORIZONTAL INPUT
    // The phases enter in the order TL, TR, BL, BR, starting in the cycle
    // that the down row shifts, since the up row is complete by then.
    reg       h_run;
    reg [1:0] h_phase;

    wire h_start = shift_down & v3_emit;

    always @(posedge clk) begin
        if (rst) begin
            h_run   <= 1'b0;
            h_phase <= 2'd0;
        end else if (h_start) begin
            h_run   <= 1'b1;
            h_phase <= 2'd1;
        end else if (h_run) begin
            h_run   <= (h_phase != 2'd3);
            h_phase <= h_phase + 2'd1;
        end
    end

    wire       h_load   = h_start | h_run;
    wire [1:0] h_select = h_start ? 2'd0 : h_phase;

    function [HW-1:0] widen;
        input [VW-1:0] value;
        begin
            widen = {{(HW-VW){value[VW-1]}}, value};
        end
    endfunction

    reg          hin_valid;
    reg  [1:0]   hin_phase;
    reg  [HW-1:0] hin_a;
    reg  [HW-1:0] hin_b;
    reg  [HW-1:0] hin_c;
    reg  [HW-1:0] hin_d;

    always @(posedge clk) begin
        if (rst)
            hin_valid <= 1'b0;
        else
            hin_valid <= h_load;
    end

    wire clk_hin;

    clock_gate u_gate_hin (
        .clk_in      (clk),
        .enable      (h_load),
        .test_enable (scan_en),
        .clk_out     (clk_hin)
    );

    always @(posedge clk_hin) begin
        hin_phase <= h_select;
        case (h_select)
            2'd0: begin
                hin_a <= widen(up0);
                hin_b <= widen(up1);
                hin_c <= widen(up2);
                hin_d <= widen(up3);
            end
            2'd1: begin
                hin_a <= widen(up4);
                hin_b <= widen(up3);
                hin_c <= widen(up2);
                hin_d <= widen(up1);
            end
            2'd2: begin
                hin_a <= widen(down0);
                hin_b <= widen(down1);
                hin_c <= widen(down2);
                hin_d <= widen(down3);
            end
            default: begin
                hin_a <= widen(down4);
                hin_b <= widen(down3);
                hin_c <= widen(down2);
                hin_d <= widen(down1);
            end
        endcase
    end

    // HORIZONTAL PRODUCTS
    reg          h1_valid;
    reg  [1:0]   h1_phase;
    reg  [HW-1:0] h1_c112;
    reg  [HW-1:0] h1_b30;
    reg  [HW-1:0] h1_bc;
    reg  [HW-1:0] h1_a3;
    reg  [HW-1:0] h1_d9;

    always @(posedge clk) begin
        if (rst)
            h1_valid <= 1'b0;
        else
            h1_valid <= hin_valid;
    end

    wire clk_h1;

    clock_gate u_gate_h1 (
        .clk_in      (clk),
        .enable      (hin_valid),
        .test_enable (scan_en),
        .clk_out     (clk_h1)
    );

    always @(posedge clk_h1) begin
        h1_phase <= hin_phase;
        h1_c112  <= (hin_c << 7) - (hin_c << 4);
        h1_b30   <= (hin_b << 5) - (hin_b << 1);
        h1_bc    <= hin_b + hin_c;
        h1_a3    <= (hin_a << 1) + hin_a;
        h1_d9    <= (hin_d << 3) + hin_d;
    end

    // HORIZONTAL SUMS
    // The rounding constant of the final shift by 14 rides in the plus sum.
    localparam [HW-1:0] ROUNDING = 28'd8192;

    reg          h2_valid;
    reg  [1:0]   h2_phase;
    reg  [HW-1:0] h2_plus;
    reg  [HW-1:0] h2_minus;

    always @(posedge clk) begin
        if (rst)
            h2_valid <= 1'b0;
        else
            h2_valid <= h1_valid;
    end

    wire clk_h2;

    clock_gate u_gate_h2 (
        .clk_in      (clk),
        .enable      (h1_valid),
        .test_enable (scan_en),
        .clk_out     (clk_h2)
    );

    always @(posedge clk_h2) begin
        h2_phase <= h1_phase;
        h2_plus  <= h1_c112 + h1_b30 - h1_bc + ROUNDING;
        h2_minus <= h1_a3 + h1_d9;
    end

    reg          h3_valid;
    reg  [1:0]   h3_phase;
    reg  [HW-1:0] h3_sum;

    always @(posedge clk) begin
        if (rst)
            h3_valid <= 1'b0;
        else
            h3_valid <= h2_valid;
    end

    wire clk_h3;

    clock_gate u_gate_h3 (
        .clk_in      (clk),
        .enable      (h2_valid),
        .test_enable (scan_en),
        .clk_out     (clk_h3)
    );

    always @(posedge clk_h3) begin
        h3_phase <= h2_phase;
        h3_sum   <= h2_plus - h2_minus;
    end

    // ROUND AND CLAMP
    wire [HW-15:0] shifted = h3_sum[HW-1:14];
    wire [9:0]     clamped = h3_sum[HW-1] ? 10'd0 :
                             (|shifted[HW-15:10]) ? 10'd1023 : shifted[9:0];

    always @(posedge clk) begin
        if (rst)
            base_valid <= 1'b0;
        else
            base_valid <= h3_valid & (h3_phase == 2'd3);
    end

    wire clk_base;

    clock_gate u_gate_base (
        .clk_in      (clk),
        .enable      (h3_valid),
        .test_enable (scan_en),
        .clk_out     (clk_base)
    );

    always @(posedge clk_base) begin
        case (h3_phase)
            2'd0:    base_data[9:0]   <= clamped;
            2'd1:    base_data[19:10] <= clamped;
            2'd2:    base_data[29:20] <= clamped;
            default: base_data[39:30] <= clamped;
        endcase
    end

endmodule
