// APB slave on pclk that passes each access to the clk side by a four-phase handshake.
module apb_bridge (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        rst_n,           // core reset pin, asynchronous here

    // APB
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         irq,

    // request to the clk side, held while req is high
    output reg         req,
    output reg         req_write,
    output reg  [11:0] req_addr,
    output reg  [31:0] req_wdata,
    output reg  [3:0]  req_strb,

    // answer from the clk side, held while ack is high
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_slverr,
    input  wire        busy,
    input  wire        irq_level
);

    // RESETS AND SYNCHRONIZERS
    wire rst;
    wire core_running;
    wire ack_seen;
    wire busy_seen;
    wire irq_seen;

    reset_sync u_reset_sync (
        .clk         (pclk),
        .rst_n_async (presetn),
        .rst         (rst)
    );

    sync_2ff #(.WIDTH(1)) u_core_reset_sync (
        .clk (pclk),
        .rst (1'b0),
        .d   (rst_n),
        .q   (core_running)
    );

    sync_2ff #(.WIDTH(3)) u_clk_side_sync (
        .clk (pclk),
        .rst (1'b0),
        .d   ({ack, busy, irq_level}),
        .q   ({ack_seen, busy_seen, irq_seen})
    );

    // ACCESS CONTROL
    // An access is launched on psel alone, without waiting for penable, so
    // that one whose setup phase fell in this side's reset is still served.
    wire waiting = apb_psel & ~apb_pready;
    wire refuse  = waiting & apb_penable & ~core_running;
    wire finish  = req & ack_seen & core_running;
    wire launch  = waiting & ~req & core_running & ~ack_seen & ~busy_seen;

    always @(posedge pclk) begin
        if (rst) begin
            req         <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready <= refuse | finish;
            if (refuse) begin
                req         <= 1'b0;
                apb_pslverr <= 1'b1;
                apb_prdata  <= 32'd0;
            end else if (finish) begin
                req         <= 1'b0;
                apb_pslverr <= ack_slverr;
                apb_prdata  <= ack_rdata;
            end else begin
                apb_pslverr <= 1'b0;
                if (launch)
                    req <= 1'b1;
            end
        end
    end

    // HELD REQUEST
    always @(posedge pclk) begin
        if (launch) begin
            req_write <= apb_pwrite;
            req_addr  <= apb_paddr;
            req_wdata <= apb_pwdata;
            req_strb  <= apb_pstrb;
        end
    end

    // INTERRUPT
    always @(posedge pclk) begin
        if (rst)
            irq <= 1'b0;
        else
            irq <= irq_seen;
    end

endmodule
