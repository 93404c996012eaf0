// Clock gate built from the kit's integrated clock gating cell.
module clock_gate (
    input  wire clk_in,
    input  wire enable,      // from flops on the parent clock
    input  wire test_enable, // holds the gate open
    output wire clk_out
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk_in),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_out)
    );

endmodule
