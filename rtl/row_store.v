// Input row memory with six row slots over two SRAMs, three pixels a word.
module row_store (
    input  wire        clk,
    input  wire        rst,

    input  wire [11:0] row_index,
    input  wire [2:0]  row_slot,
    input  wire        slot_start,
    input  wire        slot_active,
    input  wire [11:0] slot_col,
    input  wire [2:0]  slot_cycle,
    input  wire [1:0]  slot_phase,
    input  wire [9:0]  slot_word,
    input  wire [9:0]  slot_pixel,
    input  wire [10:0] act_width,
    input  wire [10:0] act_height,

    // read words, one cycle after the SRAM output
    output reg         read_valid,
    output reg  [2:0]  read_tag,
    output reg  [29:0] read_word
);

    // Access schedule, every three slots. In the slot with phase 0 a read
    // goes out in each of cycles 1 to 7, with tag = cycle - 1:
    //   tag 0, 1   rows i-2 and i-1 at word slot_word (layer 1 window)
    //   tag 2 - 6  rows i-5 to i-1 at word slot_word - 2 (bicubic window)
    // In the slot with phase 2 the word of row i is written in cycle 1.

    // ROW SLOTS
    // Row i lives in slot i mod 6. A slot maps to SRAM slot[0] at base
    // 640 * slot[2:1].
    function [2:0] slot_back;
        input [2:0] current;
        input [2:0] back;
        reg   [3:0] sum;
        begin
            sum = {1'b0, current} + 4'd6 - {1'b0, back};
            slot_back = (sum >= 4'd6) ? sum[2:0] - 3'd6 : sum[2:0];
        end
    endfunction

    function [10:0] slot_base;
        input [1:0] pair;
        begin
            case (pair)
                2'd0:    slot_base = 11'd0;
                2'd1:    slot_base = 11'd640;
                default: slot_base = 11'd1280;
            endcase
        end
    endfunction

    // ACCESS DECODE
    wire [11:0] width  = {1'b0, act_width};
    wire [11:0] height = {1'b0, act_height};

    wire read_slot  = slot_active & (slot_phase == 2'd0);
    wire write_slot = slot_start & (slot_phase == 2'd2);

    // Tag of the read that goes out in the next cycle.
    wire [2:0] tag      = slot_cycle;
    wire       lead     = (tag < 3'd2);
    wire [2:0] back     = lead ? (3'd2 - tag) : (3'd7 - tag);
    wire [11:0] row     = row_index - {9'd0, back};
    wire       row_ok   = (row_index >= {9'd0, back}) & (row < height);
    wire       out_row  = (row_index >= 12'd3) & (row_index < height + 12'd3);
    wire       lead_ok  = slot_col < width;
    wire       bic_ok   = (slot_col >= 12'd6) & (slot_col < width + 12'd6);
    wire       read_go  = read_slot & (slot_cycle != 3'd7) & row_ok &
                          (lead ? lead_ok : (out_row & bic_ok));
    wire [9:0] word     = lead ? slot_word : slot_word - 10'd2;
    wire [2:0] slot     = slot_back(row_slot, back);

    wire write_go = write_slot & (row_index < height) & (slot_col < width);

    // PIXEL PACKING
    reg [9:0]  pixel0;
    reg [9:0]  pixel1;
    reg [38:0] wdata;

    always @(posedge clk) begin
        if (slot_start & (slot_phase == 2'd0))
            pixel0 <= slot_pixel;
        if (slot_start & (slot_phase == 2'd1))
            pixel1 <= slot_pixel;
        if (write_go)
            wdata <= {9'd0, slot_pixel, pixel1, pixel0};
    end

    // SRAM PORTS
    reg        ce0;
    reg        ce1;
    reg        we;
    reg [10:0] addr;
    reg        access_read;   // a read is in progress this cycle
    reg        access_from;
    reg [2:0]  access_tag;

    // Reads never fall in a phase 2 slot, so the address source follows the
    // phase alone and stays off the frame size compares.
    wire [10:0] access_addr = slot_base(write_slot ? row_slot[2:1] : slot[2:1]) + {1'b0, write_slot ? slot_word : word};
    wire        access_sram = write_slot ? row_slot[0] : slot[0];

    always @(posedge clk) begin
        if (rst) begin
            ce0         <= 1'b0;
            ce1         <= 1'b0;
            we          <= 1'b0;
            access_read <= 1'b0;
        end else begin
            ce0         <= (read_go | write_go) & ~access_sram;
            ce1         <= (read_go | write_go) & access_sram;
            we          <= write_go;
            access_read <= read_go;
        end
    end

    always @(posedge clk) begin
        if (read_go | write_go)
            addr <= access_addr;
        if (read_go) begin
            access_from <= access_sram;
            access_tag  <= tag;
        end
    end

    wire [38:0] rdata0;
    wire [38:0] rdata1;

    sram_2048x39 u_rows0 (
        .clk   (clk),
        .ce    (ce0),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata0)
    );

    sram_2048x39 u_rows1 (
        .clk   (clk),
        .ce    (ce1),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata1)
    );

    // READ DATA
    reg       data_ready;   // read word on the SRAM outputs this cycle
    reg       data_from;
    reg [2:0] data_tag;

    always @(posedge clk) begin
        if (rst) begin
            data_ready <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            data_ready <= access_read;
            read_valid <= data_ready;
        end
    end

    always @(posedge clk) begin
        if (access_read) begin
            data_from <= access_from;
            data_tag  <= access_tag;
        end
        if (data_ready) begin
            read_tag  <= data_tag;
            read_word <= data_from ? rdata1[29:0] : rdata0[29:0];
        end
    end

endmodule
