// Tree of full-adder rows reducing several operands to a carry-save pair.
module carry_save_tree #(
    parameter COUNT = 8,                      // operands, at least 2
    parameter WIDTH = 16
) (
    input  wire [COUNT*WIDTH-1:0] operands,
    output wire [WIDTH-1:0]       sum,
    output wire [WIDTH-1:0]       carry
);

    // Carries out of the top bit are dropped, so sum + carry equals the total
    // modulo 2^WIDTH. When every operand is non-negative and the total fits in
    // WIDTH bits no carry is ever dropped, and the pair adds up exactly.

    // Rows are taken from a queue three at a time and their two results are
    // appended, which gives the depth of a Wallace tree (four rows for eight
    // operands) and uses every row exactly once.
    localparam ADDERS = COUNT - 2;
    localparam ROWS   = COUNT + 2 * ADDERS;

    wire [ROWS*WIDTH-1:0] queue;

    assign queue[COUNT*WIDTH-1:0] = operands;

    genvar adder;
    generate
        for (adder = 0; adder < ADDERS; adder = adder + 1) begin : g_adder
            wire [WIDTH-1:0] a = queue[(3*adder)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] b = queue[(3*adder+1)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] c = queue[(3*adder+2)*WIDTH +: WIDTH];
            wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                                      | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

            assign queue[(COUNT+2*adder)*WIDTH +: WIDTH]   = a ^ b ^ c;
            assign queue[(COUNT+2*adder+1)*WIDTH +: WIDTH] = {majority, 1'b0};
        end
    endgenerate

    assign sum   = queue[(ROWS-2)*WIDTH +: WIDTH];
    assign carry = queue[(ROWS-1)*WIDTH +: WIDTH];

endmodule
