// Weight SRAMs W0 and W1 with the staging word for APB weight writes.
module weight_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         act_bank,

    // weight writes from regs
    input  wire         wt_req,
    input  wire         wt_sram,
    input  wire [4:0]   wt_row,
    input  wire [2:0]   wt_word,
    input  wire [31:0]  wt_data,
    input  wire [3:0]   wt_strb,
    output reg          wt_ack,
    output reg          wt_pending,

    // reads from mac_array
    input  wire         wt_read0,
    input  wire         wt_read1,
    input  wire [5:0]   wt_read_addr,
    input  wire         wt_free,
    output wire [255:0] w0_rdata,
    output wire [255:0] w1_rdata
);

    // STAGING WORD
    // A request is taken once, and the ack that answers it blocks a second
    // take in the cycle before regs drops wt_req.
    wire        take = wt_req & ~wt_ack & ~wt_pending;
    wire [255:0] staging;
    wire [7:0]   clk_staging;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_word
            localparam [2:0] WORD = index;

            clock_gate u_gate_staging (
                .clk_in      (clk),
                .enable      ((take & (wt_word == WORD)) | rst),
                .test_enable (scan_en),
                .clk_out     (clk_staging[index])
            );
        end

        for (index = 0; index < 32; index = index + 1) begin : g_byte
            localparam integer WORD = index / 4;
            reg [7:0] staged;

            always @(posedge clk_staging[WORD])
                if (rst)
                    staged <= 8'd0;
                else if (take && wt_word == WORD[2:0] && wt_strb[index % 4])
                    staged <= wt_data[8*(index % 4) +: 8];

            assign staging[8*index +: 8] = staged;
        end
    endgenerate

    // SRAM WRITE
    // The write takes a cycle that mac_array has marked free of reads, and
    // word 7 is answered only once it is done.
    wire write_now = wt_pending & wt_free;

    always @(posedge clk) begin
        if (rst) begin
            wt_ack     <= 1'b0;
            wt_pending <= 1'b0;
        end else begin
            wt_ack <= (take & (wt_word != 3'd7)) | write_now;
            if (take & (wt_word == 3'd7))
                wt_pending <= 1'b1;
            else if (write_now)
                wt_pending <= 1'b0;
        end
    end

    wire       write0     = write_now & ~wt_sram;
    wire       write1     = write_now & wt_sram;
    wire [5:0] write_addr = {~act_bank, wt_row};

    // SRAMS
    sram_64x256 u_w0 (
        .clk   (clk),
        .ce    (wt_read0 | write0),
        .we    (write0),
        .addr  (write0 ? write_addr : wt_read_addr),
        .wdata (staging),
        .rdata (w0_rdata)
    );

    sram_64x256 u_w1 (
        .clk   (clk),
        .ce    (wt_read1 | write1),
        .we    (write1),
        .addr  (write1 ? write_addr : wt_read_addr),
        .wdata (staging),
        .rdata (w1_rdata)
    );

endmodule
