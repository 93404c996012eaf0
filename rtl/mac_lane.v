// One MAC lane: operand registers, pipelined multiplier and accumulator.
module mac_lane #(
    parameter RUN   = 7,                      // MACs per slot
    parameter SPLIT = 0                       // first MAC of a second output, 0 if none
) (
    input  wire             clk,
    input  wire             clk_operand,      // gated on the lane group's fetch cycles
    input  wire             clk_pair,         // gated on its multiply cycles
    input  wire             clk_accumulate,   // gated on its accumulate cycles
    input  wire             scan_en,
    input  wire [8*RUN-1:0] operands,         // window byte of MAC k at [8k+7:8k]
    input  wire [7:0]       weight,           // weight SRAM byte, valid after a read
    input  wire [RUN-1:0]   fetch,            // one-hot, operands of MAC k
    input  wire [RUN-1:0]   multiply,         // one-hot, MAC k in the multiplier
    output wire [18:0]      partial_first,
    output wire [18:0]      partial_last
);

    // Products arrive as a*b + 2^15, so a run of at most eight MACs stays
    // below 2^19 and the accumulator needs no sign bit.

    // OPERAND REGISTERS
    // Loaded only in the RUN fetch cycles. The multiplier output is taken
    // into the pair registers one cycle after each fetch and never later.
    reg  [7:0] weight_reg;
    reg  [7:0] activation_reg;
    reg  [7:0] activation;
    integer    k;

    always @* begin
        activation = 8'd0;
        for (k = 0; k < RUN; k = k + 1)
            activation = activation | (operands[8*k +: 8] & {8{fetch[k]}});
    end

    always @(posedge clk_operand) begin
        weight_reg     <= weight;
        activation_reg <= activation;
    end

    // MULTIPLY
    // Loaded only in the RUN multiply cycles. The accumulator adds the pair
    // in the cycle after each of them and holds in every other cycle.
    wire [15:0] product_sum;
    wire [15:0] product_carry;
    reg  [15:0] pair_sum;
    reg  [15:0] pair_carry;

    csa_multiplier u_multiplier (
        .a     (activation_reg),
        .b     (weight_reg),
        .sum   (product_sum),
        .carry (product_carry)
    );

    always @(posedge clk_pair) begin
        pair_sum   <= product_sum;
        pair_carry <= product_carry;
    end

    // ACCUMULATE
    // The restart control is registered here, one cycle ahead, so that the
    // shared phase register does not fan out into every accumulator bit.
    reg  [18:0] accumulator;
    reg         restart;

    always @(posedge clk)
        restart <= (SPLIT > 0) ? (multiply[0] | multiply[SPLIT]) : multiply[0];

    wire [18:0] base    = restart ? 19'd0 : accumulator;
    wire [18:0] add_a   = {3'd0, pair_sum};
    wire [18:0] add_b   = {3'd0, pair_carry};
    wire [18:0] half    = base ^ add_a ^ add_b;
    wire [17:0] twice   = (base[17:0] & add_a[17:0]) | (base[17:0] & add_b[17:0]) | (add_a[17:0] & add_b[17:0]);

    always @(posedge clk_accumulate)
        accumulator <= half + {twice, 1'b0};

    assign partial_last = accumulator;

    // FIRST OUTPUT COPY
    generate
        if (SPLIT > 0) begin : g_split
            reg        split_now;
            reg [18:0] first_copy;
            wire       clk_first;

            always @(posedge clk)
                split_now <= multiply[SPLIT];

            clock_gate u_gate_first (
                .clk_in      (clk),
                .enable      (split_now),
                .test_enable (scan_en),
                .clk_out     (clk_first)
            );

            always @(posedge clk_first)
                first_copy <= accumulator;

            assign partial_first = first_copy;
        end else begin : g_single
            assign partial_first = 19'd0;
        end
    endgenerate

endmodule
