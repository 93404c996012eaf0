// Root clock gate built from the kit's integrated clock gating cell.
module clock_gate (
    input  wire clk_in,
    input  wire enable,      // from a flop on the free clock
    input  wire test_mode,
    output wire clk_out
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk_in),
        .ENA  (enable),
        .SE   (test_mode),
        .GCLK (clk_out)
    );

endmodule
