// Behavioural model of the kit's integrated clock gating cell for our own simulations.
module ICGx3_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    // Transparent while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched <= ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
