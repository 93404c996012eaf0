// Synchronizer from an asynchronous active-low reset pin to a synchronous active-high reset.
module reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst
);

    reg stage1;  // feeds stage2 only
    reg stage2;
    reg stage3;

    // No reset on these flops, because they make the reset. The pin is
    // sampled as data, so metastability is resolved by stage2.
    always @(posedge clk) begin
        stage1 <= rst_n_async;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // Assert from stage2, release from stage3. The reset then rises two
    // edges after the pin falls and the first edge out of reset is the
    // fourth after the pin rises.
    assign rst = ~(stage2 & stage3);

endmodule
