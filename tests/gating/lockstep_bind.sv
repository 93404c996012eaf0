`timescale 1ns/1ps

module lockstep_release_1_0 #(
    parameter LANES = 56
) (
    input wire        clk,
    input wire        rst_n,
    input wire        vin_valid,
    input wire        vin_sof,
    input wire        vin_eol,
    input wire [9:0]  vin_data,
    input wire        vout_valid,
    input wire        vout_sof,
    input wire        vout_eol,
    input wire [19:0] vout_data,
    input wire        pclk,
    input wire        presetn,
    input wire        apb_psel,
    input wire        apb_penable,
    input wire        apb_pwrite,
    input wire [11:0] apb_paddr,
    input wire [31:0] apb_pwdata,
    input wire [3:0]  apb_pstrb,
    input wire [31:0] apb_prdata,
    input wire        apb_pready,
    input wire        apb_pslverr,
    input wire        irq,
    input wire        test_mode,
    input wire        scan_en,
    input wire [15:0] scan_in,
    input wire [15:0] scan_out
);

    localparam int WIDEST = 1024;             // widest port or bank compared
    localparam int PRINTED = 100;             // mismatch lines before the count goes on silently

    // RELEASE 1.0 ON THE SAME INPUTS
    wire        release_vout_valid;
    wire        release_vout_sof;
    wire        release_vout_eol;
    wire [19:0] release_vout_data;
    wire [31:0] release_apb_prdata;
    wire        release_apb_pready;
    wire        release_apb_pslverr;
    wire        release_irq;
    wire [15:0] release_scan_out;

    blondin_sr_r10 #(
        .LANES (LANES)
    ) u_release (
        .clk         (clk),
        .rst_n       (rst_n),
        .vin_valid   (vin_valid),
        .vin_sof     (vin_sof),
        .vin_eol     (vin_eol),
        .vin_data    (vin_data),
        .vout_valid  (release_vout_valid),
        .vout_sof    (release_vout_sof),
        .vout_eol    (release_vout_eol),
        .vout_data   (release_vout_data),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_prdata  (release_apb_prdata),
        .apb_pready  (release_apb_pready),
        .apb_pslverr (release_apb_pslverr),
        .irq         (release_irq),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (release_scan_out)
    );

    // START
    // Both resets must have been asserted and released once. Later resets
    // stay inside the comparison.
    bit armed = 1'b0;

    initial begin
        fork
            begin
                wait (rst_n === 1'b0);
                wait (rst_n === 1'b1);
            end
            begin
                wait (presetn === 1'b0);
                wait (presetn === 1'b1);
            end
        join
        armed = 1'b1;
    end

    // COMPARISON
    longint edges = 0;
    longint mismatches = 0;
    longint mismatches_by_name [string];
    longint unknown_samples [string];         // samples with a 1.0 bit unknown, by port or bank

    // A bit takes part only where release 1.0 holds 0 or 1 there.
    function automatic bit differs(logic [WIDEST-1:0] released, logic [WIDEST-1:0] gated);
        if (released === gated)
            return 1'b0;
        for (int i = 0; i < WIDEST; i++)
            if ((released[i] === 1'b0 || released[i] === 1'b1) && gated[i] !== released[i])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void report(string name, string released, string gated);
        mismatches++;
        mismatches_by_name[name]++;
        if (mismatches <= PRINTED)
            $display("LOCKSTEP MISMATCH %s at %0.3f ns: 1.0=%s 1.1=%s", name, $realtime, released, gated);
        if (mismatches == PRINTED)
            $display("lockstep: further mismatches are counted, not printed");
    endfunction

    `define LOCKSTEP_COMPARE(NAME, RELEASED, GATED) \
        if ($isunknown(RELEASED)) \
            unknown_samples[NAME]++; \
        if (differs(RELEASED, GATED)) \
            report(NAME, $sformatf("%h", RELEASED), $sformatf("%h", GATED));

    `define LOCKSTEP_PORT(PORT) `LOCKSTEP_COMPARE(`"PORT`", release_``PORT, PORT)

    `define LOCKSTEP_REGISTER(GATED, RELEASED) `LOCKSTEP_COMPARE(`"GATED`", u_release.RELEASED, GATED)

    // OUTPUT CRC READS
    // Release 1.2 maps OUTPUT_CRC (0x018) and OUTPUT_FRAMES (0x01C), which
    // answer with PSLVERR on release 1.0. From the setup phase of an access to
    // either until the next access elsewhere completes, the read response and
    // the register file's answer register are not compared.
    logic crc_access = 1'b0;
    wire  crc_address = (apb_paddr == 12'h018) || (apb_paddr == 12'h01C);

    always @(posedge pclk)
        if (apb_psel && !apb_penable && crc_address)
            crc_access <= 1'b1;
        else if (apb_psel && apb_penable && apb_pready && !crc_address)
            crc_access <= 1'b0;

    // Sampled in the active region of the edge, before its nonblocking
    // updates, so every value is the one held just before the edge.
    task automatic compare_ports();
        `LOCKSTEP_PORT(vout_valid)
        `LOCKSTEP_PORT(vout_sof)
        `LOCKSTEP_PORT(vout_eol)
        `LOCKSTEP_PORT(vout_data)
        if (!crc_access) begin
            `LOCKSTEP_PORT(apb_prdata)
            `LOCKSTEP_PORT(apb_pslverr)
        end
        `LOCKSTEP_PORT(apb_pready)
        `LOCKSTEP_PORT(irq)
        `LOCKSTEP_PORT(scan_out)
    endtask

    // RELEASE 1.0 HISTORY FOR THE GATE ENABLES
    // The enables of the lane group and output shift gates are registered a
    // cycle ahead from the phase, so after a reset they may be high for one
    // edge where release 1.0's condition is already low. Those gates are
    // compared only at edges whose previous edge saw the reset low.
    logic       reset_before = 1'b1;          // 1.0's rst at the previous clk edge
    logic [2:0] sum_start_before;             // 1.0's sum_start at the three previous clk edges

    always @(posedge clk) begin
        reset_before     <= u_release.u_mac_array.rst;
        sum_start_before <= {sum_start_before[1:0], u_release.u_mac_array.sum_start};
    end

    task automatic compare_registers();
        `include "lockstep_registers.svh"
    endtask

    always @(posedge clk)
        if (armed) begin
            edges++;
            compare_ports();
            compare_registers();
        end

    always @(posedge pclk)
        if (armed) begin
            edges++;
            compare_ports();
        end

    final begin
        foreach (unknown_samples[name])
            $display("lockstep: %s had release 1.0 bits unknown at %0d edges, those bits not compared", name, unknown_samples[name]);
        foreach (mismatches_by_name[name])
            $display("lockstep: %s differed from release 1.0 at %0d edges", name, mismatches_by_name[name]);
        if (edges == 0)
            $display("LOCKSTEP FAIL 0 (no edge compared)");
        else if (mismatches == 0)
            $display("LOCKSTEP PASS %0d", edges);
        else
            $display("LOCKSTEP FAIL %0d", mismatches);
    end

    `undef LOCKSTEP_COMPARE
    `undef LOCKSTEP_PORT
    `undef LOCKSTEP_REGISTER

endmodule

bind blondin_sr lockstep_release_1_0 #(
    .LANES (LANES)
) u_lockstep (
    .clk         (clk),
    .rst_n       (rst_n),
    .vin_valid   (vin_valid),
    .vin_sof     (vin_sof),
    .vin_eol     (vin_eol),
    .vin_data    (vin_data),
    .vout_valid  (vout_valid),
    .vout_sof    (vout_sof),
    .vout_eol    (vout_eol),
    .vout_data   (vout_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);
