// Requantization of the three layers: bias, rounding shift, saturation and PReLU.
module requant (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,           // holds the bank gates open

    // active parameters
    input  wire [3:0]  act_shift1,
    input  wire [3:0]  act_shift2,
    input  wire [3:0]  act_shift3,
    input  wire [63:0] act_bias1,
    input  wire [63:0] act_bias2,
    input  wire [63:0] act_bias3,
    input  wire [31:0] act_slope1,
    input  wire [31:0] act_slope2,

    // output sums from mac_array
    input  wire        sum_start,
    input  wire [2:0]  sum_tag,
    input  wire [62:0] layer_sum,
    input  wire [62:0] layer_carry,

    // layer 1 and 2 results to feature_store
    output wire        a1_valid,
    output wire [1:0]  a1_tag,
    output wire [31:0] a1_data,
    output wire        a2_valid,
    output wire [1:0]  a2_tag,
    output wire [31:0] a2_data,

    // layer 3 result to output_store
    output reg         res_valid,
    output reg  [31:0] res_data
);

    // CHANNEL STEPS
    // Channel q of every layer is on the sum bus while step[q] is high.
    reg [6:0] step;
    reg [2:0] tag;

    always @(posedge clk) begin
        if (rst)
            step <= 7'd0;
        else
            step <= {step[5:0], sum_start};
        if (sum_start)
            tag <= sum_tag;
    end

    reg feature_valid;                        // both layers finish together

    assign a1_valid = feature_valid;
    assign a2_valid = feature_valid;
    assign a1_tag   = tag[1:0];
    assign a2_tag   = tag[1:0];

    wire [3:0] constant_pick = {step[2:0], sum_start};
    wire [3:0] result_pick   = step[4:1];
    wire [3:0] slope_pick    = step[5:2];
    wire [3:0] store_pick    = step[6:3];

    // PIPELINE CLOCKS
    // Each stage loads only in the four cycles that carry channels 0 to 3 of
    // the slot to the next stage, and holds in the other four.
    wire clk_constant;
    wire clk_value;
    wire clk_level;
    wire clk_product;

    clock_gate u_gate_constant (
        .clk_in      (clk),
        .enable      (|constant_pick),
        .test_enable (scan_en),
        .clk_out     (clk_constant)
    );

    clock_gate u_gate_value (
        .clk_in      (clk),
        .enable      (|step[3:0]),
        .test_enable (scan_en),
        .clk_out     (clk_value)
    );

    clock_gate u_gate_level (
        .clk_in      (clk),
        .enable      (|result_pick),
        .test_enable (scan_en),
        .clk_out     (clk_level)
    );

    clock_gate u_gate_product (
        .clk_in      (clk),
        .enable      (|slope_pick),
        .test_enable (scan_en),
        .clk_out     (clk_product)
    );

    always @(posedge clk) begin
        if (rst) begin
            feature_valid <= 1'b0;
            res_valid     <= 1'b0;
        end else begin
            feature_valid <= step[6];
            res_valid     <= step[4] & tag[2];
        end
    end

    // LAYERS
    wire [3*64-1:0] biases = {act_bias3, act_bias2, act_bias1};
    wire [3*4-1:0]  shifts = {act_shift3, act_shift2, act_shift1};
    wire [2*32-1:0] slopes = {act_slope2, act_slope1};
    wire [3*8-1:0]  saturated_bus;

    genvar layer;
    generate
        for (layer = 0; layer < 3; layer = layer + 1) begin : g_layer
            wire [63:0] bias  = biases[64*layer +: 64];
            wire [3:0]  shift = shifts[4*layer +: 4];

            // Bias, offset and rounding constant
            // The partials carry 2^15 for every product, which is taken
            // off here: 9 products an output in layer 1, 36 in layers 2 and 3.
            localparam [6:0] OFFSET_HIGH = (layer == 0) ? 7'd9 : 7'd36;

            reg  [15:0] bias_word;
            reg  [21:0] constant;
            wire [21:0] bias_offset = {7'd0 - OFFSET_HIGH - {6'd0, bias_word[15]}, bias_word[14:0]};
            wire [21:0] round_bit   = (shift == 4'd0) ? 22'd0 : (22'd1 << (shift - 4'd1));
            integer     channel;

            always @* begin
                bias_word = 16'd0;
                for (channel = 0; channel < 4; channel = channel + 1)
                    bias_word = bias_word | (bias[16*channel +: 16] & {16{constant_pick[channel]}});
            end

            // Loads at the end of sum_start and step[0] to step[2], and the
            // sum below reads it in step[0] to step[3].
            always @(posedge clk_constant)
                constant <= bias_offset + round_bit;

            // Sum
            wire [21:0] term_a = {1'b0, layer_sum[21*layer +: 21]};
            wire [21:0] term_b = {1'b0, layer_carry[21*layer +: 21]};
            wire [21:0] half   = term_a ^ term_b ^ constant;
            wire [20:0] twice  = (term_a[20:0] & term_b[20:0]) | (term_a[20:0] & constant[20:0])
                               | (term_b[20:0] & constant[20:0]);
            reg  [21:0] value;

            // Loads at the end of step[0] to step[3], and res_data and the
            // PReLU level read it in step[1] to step[4].
            always @(posedge clk_value)
                value <= half + {twice, 1'b0};

            // Shift and saturate
            wire [21:0] shifted = $signed(value) >>> shift;
            wire        fits    = (&shifted[21:7]) | ~(|shifted[21:7]);

            assign saturated_bus[8*layer +: 8] = fits ? shifted[7:0] : {shifted[21], {7{~shifted[21]}}};
        end
    endgenerate

    // LAYER 3 RESULT
    integer byte_index;

    always @(posedge clk)
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
            if (result_pick[byte_index])
                res_data[8*byte_index +: 8] <= saturated_bus[16 +: 8];

    // PRELU FOR LAYERS 1 AND 2
    wire [2*32-1:0] activation_bus;

    generate
        for (layer = 0; layer < 2; layer = layer + 1) begin : g_prelu
            wire [31:0] slope = slopes[32*layer +: 32];
            reg  [7:0]  level;
            reg  [7:0]  slope_byte;
            reg  [7:0]  level_delay;
            reg  [15:0] product_sum;
            reg  [15:0] product_carry;
            reg  [31:0] activation;
            wire [15:0] pair_sum;
            wire [15:0] pair_carry;
            integer     channel;

            always @* begin
                slope_byte = 8'd0;
                for (channel = 0; channel < 4; channel = channel + 1)
                    slope_byte = slope_byte | (slope[8*channel +: 8] & {8{slope_pick[channel]}});
            end

            // Loads at the end of step[1] to step[4], and the multiplier and
            // level_delay read it in step[2] to step[5].
            always @(posedge clk_level)
                level <= saturated_bus[8*layer +: 8];

            csa_multiplier u_multiplier (
                .a     (level),
                .b     (slope_byte),
                .sum   (pair_sum),
                .carry (pair_carry)
            );

            // Loads at the end of step[2] to step[5], and the activation
            // word reads the result in step[3] to step[6].
            always @(posedge clk_product) begin
                level_delay   <= level;
                product_sum   <= pair_sum;
                product_carry <= pair_carry;
            end

            // The pair holds v*a + 2^15, so (v*a + 64) >> 7 is the top nine
            // bits of pair + 64 with the offset 256 taken off by inverting
            // the top bit.
            wire [15:0] rounded = product_sum + product_carry + 16'd64;
            wire [8:0]  scaled  = {~rounded[15], rounded[14:7]};
            wire [7:0]  negative_part = (scaled[8] == scaled[7]) ? scaled[7:0] : {scaled[8], {7{~scaled[8]}}};
            wire [7:0]  result  = level_delay[7] ? negative_part : level_delay;

            always @(posedge clk)
                for (channel = 0; channel < 4; channel = channel + 1)
                    if (store_pick[channel])
                        activation[8*channel +: 8] <= result;

            assign activation_bus[32*layer +: 32] = activation;
        end
    endgenerate

    assign a1_data = activation_bus[31:0];
    assign a2_data = activation_bus[63:32];

endmodule
