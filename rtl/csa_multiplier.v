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
    reg [8*16-1:0] rows;
    integer i;
    integer j;

    always @* begin
        rows = {8*16{1'b0}};
        for (i = 0; i < 7; i = i + 1) begin
            for (j = 0; j < 7; j = j + 1)
                rows[16*i + i + j] = a[j] & b[i];
            rows[16*i + 7 + i] = ~(a[7] & b[i]);
        end
        for (j = 0; j < 7; j = j + 1)
            rows[16*7 + 7 + j] = ~(a[j] & b[7]);
        rows[16*7 + 14] = a[7] & b[7];
        rows[8] = 1'b1;
    end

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
