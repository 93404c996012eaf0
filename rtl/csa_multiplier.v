// Signed 8x8 multiplier up to a carry-save pair, with the product offset by 2^15.
module csa_multiplier (
    input  wire [7:0]  a,
    input  wire [7:0]  b,
    output wire [15:0] sum,
    output wire [15:0] carry
);

    // The rows are in Baugh-Wooley form, with the sign terms inverted and a
    // single constant 2^8. Their total is exactly a*b + 32768, which is never
    // negative and stays below 2^16, so sum + carry needs no sign extension
    // and the offset is taken out once per output after all partials.

    // PARTIAL PRODUCT ROWS
    wire [8*16-1:0] rows;

    assign rows[15:0] = {7'd0, 1'b1, ~(a[7] & b[0]), a[6:0] & {7{b[0]}}};

    genvar i;
    generate
        for (i = 1; i < 7; i = i + 1) begin : g_row
            assign rows[16*i +: 16] = {8'd0, ~(a[7] & b[i]), a[6:0] & {7{b[i]}}} << i;
        end
    endgenerate

    assign rows[16*7 +: 16] = {1'b0, a[7] & b[7], ~(a[6:0] & {7{b[7]}}), 7'd0};

    // REDUCTION
    carry_save_tree #(
        .COUNT (8),
        .WIDTH (16)
    ) u_tree (
        .operands (rows),
        .sum      (sum),
        .carry    (carry)
    );

endmodule
