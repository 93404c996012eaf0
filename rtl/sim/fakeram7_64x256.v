// Plain-write simulation model of the kit's 64x256 single-port SRAM macro.
module fakeram7_64x256 (
    output reg  [255:0]  rd_out,
    input  wire [5:0]    addr_in,
    input  wire          we_in,
    input  wire [255:0]  wd_in,
    input  wire          clk,
    input  wire          ce_in
);

    reg [255:0] mem [0:63];  // starts unknown
    integer index;

    // A write stores the word as given and leaves rd_out unknown, because
    // the port reads nothing in that cycle. With ce_in low rd_out also
    // becomes unknown, so that a design using a stale word fails in
    // four-state simulation. Unknown controls with ce_in not low corrupt
    // the whole array, since the write may have gone anywhere.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {256{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
            rd_out <= {256{1'bx}};
        end else begin
            for (index = 0; index < 64; index = index + 1)
                mem[index] <= {256{1'bx}};
            rd_out <= {256{1'bx}};
        end
    end

endmodule
