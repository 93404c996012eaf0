// Residual add, pixel shuffle, output line memory and output line pacing.
module output_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        frame_abort,
    input  wire        row_start,
    input  wire [11:0] row_index,
    input  wire [15:0] half_period,   // line period / 2
    input  wire        act_full,
    input  wire [10:0] act_width,
    input  wire [10:0] act_height,

    input  wire        base_valid,
    input  wire [39:0] base_data,
    input  wire        res_valid,
    input  wire [31:0] res_data,

    output reg         vout_valid,
    output reg         vout_sof,
    output reg         vout_eol,
    output reg  [19:0] vout_data,
    output wire        output_busy
);

    // Consecutive rows put their lines 1280 words apart in a ring of 2048.
    // The odd line of row r starts at the latest 242 cycles after the row
    // start that arms row r+1 (LINE TIMERS), and row r+1 reaches the words
    // of row r, at word 768, some 9,200 cycles after that row start, so
    // every such write comes after the read of the word it replaces, up to
    // a width of 1920.
    localparam [10:0] LINE_STRIDE = 11'd1280;
    localparam [3:0]  LEAD        = 4'd8;      // cycles from line start to first pair
    localparam [13:0] EVEN_DELAY  = 14'd245;   // plus 4*WIDTH, row start to line start

    wire [11:0] height = {1'b0, act_height};

    wire out_row = row_start & (row_index >= 12'd3) & (row_index < height + 12'd3);

    // WRITE SIDE STATE
    // At minimum blanking and full load the last residuals of a row can
    // arrive after the next row has started, so a new row waits in
    // row_pending until the columns of the current one are all written.
    reg        write_live;     // columns of this frame are accepted
    reg        write_open;     // a row is being written
    reg        row_pending;
    reg [10:0] pending_base;
    reg [10:0] pending_width;
    reg [10:0] ring;
    reg [10:0] write_base;
    reg [10:0] write_width;
    reg [10:0] write_columns;
    reg [10:0] write_words;    // words written to each line of the row
    reg        cut;            // writes stopped by an abort

    // BASE QUEUE
    // At full load each base waits here for the residual of its column. Four
    // entries cover a residual up to 31 cycles behind its base.
    reg [39:0] queue [0:3];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;

    wire queue_push = base_valid & write_live & act_full;
    wire queue_pop  = res_valid & write_live & act_full & (queue_count != 3'd0);

    always @(posedge clk) begin
        if (rst | frame_abort) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push)
                queue_tail <= queue_tail + 2'd1;
            if (queue_pop)
                queue_head <= queue_head + 2'd1;
            if (queue_push & ~queue_pop)
                queue_count <= queue_count + 3'd1;
            else if (queue_pop & ~queue_push)
                queue_count <= queue_count - 3'd1;
        end
    end

    wire [3:0] clk_queue;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            clock_gate u_gate_queue (
                .clk_in      (clk),
                .enable      (queue_push & (queue_tail == entry)),
                .test_enable (scan_en),
                .clk_out     (clk_queue[entry])
            );

            always @(posedge clk_queue[entry])
                queue[entry] <= base_data;
        end
    endgenerate

    // RESIDUAL ADD
    reg        column_valid;
    reg [39:0] column_base;
    reg [31:0] column_res;

    wire column_go = act_full ? queue_pop : (base_valid & write_live);

    always @(posedge clk) begin
        if (rst | frame_abort)
            column_valid <= 1'b0;
        else
            column_valid <= column_go;
    end

    // The gate leaves out the queue count of column_go to stay within two
    // levels, so the registers keep their own condition.
    wire clk_column;

    clock_gate u_gate_column (
        .clk_in      (clk),
        .enable      (write_live & (act_full ? res_valid : base_valid)),
        .test_enable (scan_en),
        .clk_out     (clk_column)
    );

    always @(posedge clk_column) begin
        if (column_go) begin
            column_base <= act_full ? queue[queue_head] : base_data;
            column_res  <= act_full ? res_data : 32'd0;
        end
    end

    function [9:0] add_clamp;
        input [9:0] base;
        input [7:0] residual;
        reg   [11:0] sum;
        begin
            sum = {2'b00, base} + {{2{residual[7]}}, residual, 2'b00};
            if (sum[11])
                add_clamp = 10'd0;
            else if (sum[10])
                add_clamp = 10'd1023;
            else
                add_clamp = sum[9:0];
        end
    endfunction

    reg       sum_valid;
    reg [9:0] pixel_tl;
    reg [9:0] pixel_tr;
    reg [9:0] pixel_bl;
    reg [9:0] pixel_br;

    always @(posedge clk) begin
        if (rst | frame_abort)
            sum_valid <= 1'b0;
        else
            sum_valid <= column_valid;
    end

    wire clk_pixel;

    clock_gate u_gate_pixel (
        .clk_in      (clk),
        .enable      (column_valid),
        .test_enable (scan_en),
        .clk_out     (clk_pixel)
    );

    always @(posedge clk_pixel) begin
        pixel_tl <= add_clamp(column_base[9:0], column_res[7:0]);
        pixel_tr <= add_clamp(column_base[19:10], column_res[15:8]);
        pixel_bl <= add_clamp(column_base[29:20], column_res[23:16]);
        pixel_br <= add_clamp(column_base[39:30], column_res[31:24]);
    end

    // PIXEL SHUFFLE
    // A column brings two pixels to each line, a word holds three, so the
    // fill level cycles 0, 2, 1.
    reg [1:0]  fill;
    reg [19:0] even_part;
    reg [19:0] odd_part;
    reg        write_pending;
    reg [10:0] write_addr;
    reg [29:0] even_word;
    reg [29:0] odd_word;

    wire pack        = sum_valid & write_open;
    wire word_done   = pack & (fill != 2'd0);
    wire row_done    = pack & (write_columns == write_width - 11'd1);
    wire open_next   = row_pending & (~write_open | row_done);

    wire clk_part;
    wire clk_word;

    // Parts load at fill 0 and 2, the upper half at fill 0 only
    clock_gate u_gate_part (
        .clk_in      (clk),
        .enable      (pack & ~fill[0]),
        .test_enable (scan_en),
        .clk_out     (clk_part)
    );

    clock_gate u_gate_word (
        .clk_in      (clk),
        .enable      (word_done),
        .test_enable (scan_en),
        .clk_out     (clk_word)
    );

    always @(posedge clk_part) begin
        if (fill == 2'd0) begin
            even_part <= {pixel_tr, pixel_tl};
            odd_part  <= {pixel_br, pixel_bl};
        end else begin
            even_part[9:0] <= pixel_tr;
            odd_part[9:0]  <= pixel_br;
        end
    end

    always @(posedge clk_word) begin
        write_addr <= write_base + write_words;
        if (fill == 2'd2) begin
            even_word <= {pixel_tl, even_part};
            odd_word  <= {pixel_bl, odd_part};
        end else begin
            even_word <= {pixel_tr, pixel_tl, even_part[9:0]};
            odd_word  <= {pixel_br, pixel_bl, odd_part[9:0]};
        end
    end

    // The pending write always goes out in the next cycle, because writes
    // take the ports ahead of reads and come at most once in 12 cycles.
    always @(posedge clk) begin
        if (rst) begin
            write_live    <= 1'b0;
            write_open    <= 1'b0;
            row_pending   <= 1'b0;
            write_pending <= 1'b0;
            cut           <= 1'b0;
        end else if (frame_abort) begin
            write_live    <= 1'b0;
            write_open    <= 1'b0;
            row_pending   <= 1'b0;
            write_pending <= 1'b0;
            cut           <= write_open;
        end else begin
            write_pending <= word_done;
            if (write_pending)
                write_words <= write_words + 11'd1;
            if (pack) begin
                fill          <= (fill == 2'd0) ? 2'd2 : fill - 2'd1;
                write_columns <= write_columns + 11'd1;
            end
            if (out_row) begin
                write_live  <= 1'b1;
                row_pending <= 1'b1;
            end else if (open_next) begin
                row_pending <= 1'b0;
            end
            if (open_next) begin
                write_open    <= 1'b1;
                write_columns <= 11'd0;
                write_words   <= 11'd0;
                fill          <= 2'd0;
                cut           <= 1'b0;
            end else if (row_done) begin
                write_open <= 1'b0;
            end
        end
    end

    // LINE BASES
    // out_row and open_next are too deep for a gate enable. The gates take
    // row_start and row_pending, which cover them, and the registers keep
    // their own conditions.
    wire clk_pending;
    wire clk_write;

    clock_gate u_gate_pending (
        .clk_in      (clk),
        .enable      (row_start | rst),
        .test_enable (scan_en),
        .clk_out     (clk_pending)
    );

    clock_gate u_gate_write (
        .clk_in      (clk),
        .enable      (row_pending),
        .test_enable (scan_en),
        .clk_out     (clk_write)
    );

    always @(posedge clk_pending) begin
        if (rst) begin
            ring <= 11'd0;
        end else if (out_row & ~frame_abort) begin
            pending_base  <= ring;
            pending_width <= act_width;
            ring          <= ring + LINE_STRIDE;
        end
    end

    always @(posedge clk_write) begin
        if (open_next & ~rst & ~frame_abort) begin
            write_base  <= pending_base;
            write_width <= pending_width;
        end
    end

    // LINE TIMERS
    // Line 2r starts LEAD cycles before its first pair, 4*WIDTH + 245 cycles
    // after the row start of input row r+3, and line 2r+1 half a line period
    // after line 2r, or earlier by its deadline (DEADLINES below). Below a
    // width of 32 line 2r can start after the next row start, so two even
    // timers take rows in turn.
    //
    // HELD STARTS
    // A timer whose wait has run out is due (even_raw). It fires only when
    // no odd line waits for its own start or is leaving short of its last
    // pair, so that the even line starts at the edge that presents the odd
    // line's last pair at the earliest. Until then the timer stays armed at
    // zero and holds its start. When both timers hold a start, the older
    // one, the timer that takes the next row (even_select), fires first.
    // The fire is decided a cycle ahead (START DECISION below): odd_load
    // says that a timer fires and fire_one that it is timer 1, so that no
    // gating stands between the counters and the line start. The odd line's
    // start is decided a cycle ahead too (odd_go).
    reg        even_select;
    reg [1:0]  even_armed;
    reg [13:0] even_wait  [0:1];
    reg [10:0] even_width [0:1];
    reg [10:0] even_base  [0:1];
    reg [15:0] even_gap   [0:1];
    reg [1:0]  even_first;
    reg        odd_armed;
    reg [15:0] odd_wait;
    reg        odd_go;                        // the odd line starts, decided a cycle early
    reg [10:0] odd_width;
    reg [10:0] odd_base;
    reg        odd_load;                      // an even timer fires, decided a cycle early
    reg        send_load;                     // a line starts, decided a cycle early
    reg        fire_one;                      // timer 1 fires, decided a cycle early

    wire [1:0] even_raw  = {even_armed[1] & (even_wait[1] == 14'd0),
                            even_armed[0] & (even_wait[0] == 14'd0)};
    wire [1:0] even_due  = {fire_one, odd_load & ~fire_one};   // the timer that fires
    wire       even_fire = |even_due;
    wire       fired     = even_due[1];
    wire       odd_fire  = odd_go;

    always @(posedge clk) begin
        if (rst) begin
            even_select <= 1'b0;
            even_armed  <= 2'b00;
            odd_armed   <= 1'b0;
        end else if (frame_abort) begin
            even_armed <= 2'b00;
            odd_armed  <= 1'b0;
        end else begin
            if (out_row)
                even_select <= ~even_select;
            even_armed <= (even_armed & ~even_raw) | (even_raw & ~even_due) |
                          ({out_row & even_select, out_row & ~even_select});
            if (even_fire)
                odd_armed <= 1'b1;
            else if (odd_fire)
                odd_armed <= 1'b0;
        end
    end

    // A held timer stays at zero, the odd one too.
    always @(posedge clk) begin
        if (out_row)
            even_wait[even_select] <= {1'b0, act_width, 2'b00} + EVEN_DELAY;
        if (even_armed[0] & ~even_raw[0] & ~(out_row & ~even_select))
            even_wait[0] <= even_wait[0] - 14'd1;
        if (even_armed[1] & ~even_raw[1] & ~(out_row & even_select))
            even_wait[1] <= even_wait[1] - 14'd1;
        if (even_fire)
            odd_wait <= even_gap[fired] - 16'd1;
        else if (odd_armed & ~odd_fire & (odd_wait != 16'd0))
            odd_wait <= odd_wait - 16'd1;
    end

    // DEADLINES
    // Line 2r+2 is due 4*WIDTH + 256 cycles after the row start of input row
    // r+4, and its line starts when line 2r+1's last pair goes out. So the
    // row start that arms row r+1 gives line 2r+1 a deadline: it starts at
    // the latest 242 cycles after that row start, its first pair 4*WIDTH + 4
    // cycles before line 2r+2's. The deadline is set a cycle after the row
    // start (row_armed_q) to the 240 cycles then left, on every row armed
    // before it whose odd line has not started and has no deadline yet: the
    // odd timer's row, or the row of the even timer that the row start did
    // not take (even_select, which has turned by then). An even timer that
    // fires hands its deadline to the odd timer. A deadline counts down to
    // zero and stays there. At constant line periods the half period runs
    // out first, since it is at least 4*WIDTH + 64 cycles shorter than a
    // line period, and nothing changes.
    localparam [7:0] DEADLINE = 8'd240;

    reg        row_armed_q;
    reg [1:0]  limit_on;
    reg [7:0]  limit [0:1];
    reg        odd_limit_on;
    reg [7:0]  odd_limit;

    wire [1:0] catch = {row_armed_q & even_select, row_armed_q & ~even_select};

    always @(posedge clk) begin
        if (rst | frame_abort) begin
            row_armed_q  <= 1'b0;
            odd_limit_on <= 1'b0;
        end else begin
            row_armed_q <= out_row;
            if (even_fire) begin
                odd_limit_on <= limit_on[fired] | catch[fired];
                odd_limit    <= limit_on[fired] ? (limit[fired] - {7'd0, limit[fired] != 8'd0}) : DEADLINE;
            end else if (odd_fire) begin
                odd_limit_on <= 1'b0;
            end else if (row_armed_q & odd_armed & ~odd_limit_on) begin
                odd_limit_on <= 1'b1;
                odd_limit    <= DEADLINE;
            end else if (odd_limit != 8'd0) begin
                odd_limit <= odd_limit - 8'd1;
            end
        end
    end

    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (rst | frame_abort) begin
                limit_on[slot] <= 1'b0;
            end else if ((out_row & (even_select == slot)) | even_due[slot]) begin
                limit_on[slot] <= 1'b0;
            end else if (catch[slot] & even_armed[slot] & ~limit_on[slot]) begin
                limit_on[slot] <= 1'b1;
                limit[slot]    <= DEADLINE;
            end else if (limit[slot] != 8'd0) begin
                limit[slot] <= limit[slot] - 8'd1;
            end
        end
    end

    // An entry's gate opens on row_start in its turn. out_row is too deep
    // for the enable, so the registers keep it as their own condition.
    wire [1:0] clk_even;

    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : g_even
            clock_gate u_gate_even (
                .clk_in      (clk),
                .enable      (row_start & (even_select == entry)),
                .test_enable (scan_en),
                .clk_out     (clk_even[entry])
            );

            always @(posedge clk_even[entry]) begin
                if (out_row) begin
                    even_width[entry] <= act_width;
                    even_base[entry]  <= ring;
                    even_gap[entry]   <= half_period;
                    even_first[entry] <= (row_index == 12'd3);
                end
            end
        end
    endgenerate

    // ODD TIMER ONE CYCLE AHEAD
    // The odd start is formed a cycle early from the timer's next state, as
    // a register (odd_go). The timer is due next cycle when its wait or its
    // deadline reaches zero then: counting down from 1 or held at 0, or
    // reloaded at an even fire from an even_gap of 1 or a deadline at 1 or
    // 0. It fires only when no even line is leaving short of its last pair
    // next cycle (even_busy_next, from odd_ending, which says that the
    // sender's line sends its last pair now or next cycle), so that it never
    // cuts the even line before it.
    wire odd_wait_due = even_fire ? (even_gap[fired] == 16'd1) :
                                    (odd_wait[15:1] == 15'd0);
    wire odd_limit_due = even_fire ? (limit_on[fired] & (limit[fired][7:1] == 7'd0)) :
                                     (odd_limit_on & (odd_limit[7:1] == 7'd0));

    wire clk_odd;

    clock_gate u_gate_odd (
        .clk_in      (clk),
        .enable      (odd_load),
        .test_enable (scan_en),
        .clk_out     (clk_odd)
    );

    always @(posedge clk_odd) begin
        odd_width <= even_width[fired];
        odd_base  <= even_base[fired];
    end

    // SENDER STATE
    reg        send_active;
    reg        send_sram;
    reg [10:0] send_base;
    reg [10:0] send_width;
    reg        send_first;
    reg [11:0] fetch_pixels;
    reg [10:0] fetch_word;
    reg [2:0]  level;          // words queued or on their way
    reg [10:0] pair_count;
    reg [3:0]  tick_wait;
    reg [1:0]  offset;
    reg [10:0] head_word;
    reg [1:0]  fifo_head;
    reg [1:0]  fifo_tail;
    reg [29:0] fifo [0:3];

    wire line_go   = (even_fire | odd_fire) & ~frame_abort;   // a timer due with the abort starts no line
    wire tick      = send_active & (tick_wait == 4'd0);
    wire last_pair = (pair_count == send_width - 11'd1);
    wire pop       = tick & (offset != 2'd0);
    wire cancel    = frame_abort & (pair_count == 11'd0) & ~tick;

    // START DECISION
    // Whether an even timer fires next cycle, from this cycle's state:
    // - due_next: the timer is armed, is not taken by a new row now, and
    //   its wait is 1, or 0 with the timer not firing now (a held start);
    // - start_free: no timer fires now, no odd line waits for its start,
    //   and no odd line is leaving unless its last pair goes out now or
    //   next cycle (odd_ending), so that next cycle is free of it.
    // With both timers due, the older one (even_select) fires first. A reset
    // or an abort now starts nothing next cycle.
    wire [1:0] due_next;
    assign due_next[0] = ~(out_row & ~even_select) & even_armed[0] &
                         (even_wait[0][13:1] == 13'd0) & (even_wait[0][0] | ~even_due[0]);
    assign due_next[1] = ~(out_row & even_select) & even_armed[1] &
                         (even_wait[1][13:1] == 13'd0) & (even_wait[1][0] | ~even_due[1]);

    // The last-pair compare is too deep to reach the timers in the same
    // cycle, so the sender notes a cycle ahead that its line's last pair
    // goes out now or next cycle. Between ticks the compare holds still,
    // and tick_wait never exceeds 7.
    reg odd_ending;

    always @(posedge clk)
        odd_ending <= send_active & last_pair & ~tick_wait[2] & (tick_wait[1] ^ tick_wait[0]);

    wire odd_busy   = send_active & send_sram & ~odd_ending;
    wire start_free = ~even_fire & ~odd_armed & ~odd_busy;
    wire live_next  = ~rst & ~frame_abort;
    wire even_next  = live_next & start_free & (|due_next);

    wire even_busy_next = even_fire | (send_active & ~send_sram & ~odd_ending);
    wire odd_next       = live_next & (even_fire | (odd_armed & ~odd_fire)) &
                          (odd_wait_due | odd_limit_due) & ~even_busy_next;

    always @(posedge clk) begin
        odd_load  <= even_next;
        send_load <= even_next | odd_next;
        fire_one  <= live_next & start_free & due_next[1] & (~due_next[0] | even_select);
    end

    always @(posedge clk) begin
        if (rst)
            odd_go <= 1'b0;
        else
            odd_go <= odd_next;
    end

    wire read_want = send_active & (fetch_pixels < {send_width, 1'b0}) & (level < 3'd4);
    wire read_go   = read_want & ~write_pending;

    // READ PIPELINE
    reg read_access;   // SRAM read this cycle
    reg read_data;     // read word on the SRAM outputs
    reg access_sram;
    reg data_sram;

    always @(posedge clk) begin
        if (rst) begin
            read_access <= 1'b0;
            read_data   <= 1'b0;
        end else begin
            read_access <= read_go;
            read_data   <= read_access;
        end
    end

    always @(posedge clk) begin
        if (read_go)
            access_sram <= send_sram;
        if (read_access)
            data_sram <= access_sram;
    end

    // SRAM PORTS
    reg        o0_ce;
    reg        o1_ce;
    reg        o_we;
    reg [10:0] o0_addr;
    reg [10:0] o1_addr;

    wire [10:0] read_addr = send_base + fetch_word;

    always @(posedge clk) begin
        if (rst) begin
            o0_ce <= 1'b0;
            o1_ce <= 1'b0;
            o_we  <= 1'b0;
        end else begin
            o0_ce <= write_pending | (read_go & ~send_sram);
            o1_ce <= write_pending | (read_go & send_sram);
            o_we  <= write_pending;
        end
    end

    always @(posedge clk) begin
        if (write_pending) begin
            o0_addr <= write_addr;
            o1_addr <= write_addr;
        end else if (read_go) begin
            if (send_sram)
                o1_addr <= read_addr;
            else
                o0_addr <= read_addr;
        end
    end

    reg [29:0] o0_wdata;
    reg [29:0] o1_wdata;

    wire clk_wdata;

    clock_gate u_gate_wdata (
        .clk_in      (clk),
        .enable      (write_pending),
        .test_enable (scan_en),
        .clk_out     (clk_wdata)
    );

    always @(posedge clk_wdata) begin
        o0_wdata <= even_word;
        o1_wdata <= odd_word;
    end

    wire [38:0] o0_rdata;
    wire [38:0] o1_rdata;

    sram_2048x39 u_even (
        .clk   (clk),
        .ce    (o0_ce),
        .we    (o_we),
        .addr  (o0_addr),
        .wdata ({9'd0, o0_wdata}),
        .rdata (o0_rdata)
    );

    sram_2048x39 u_odd (
        .clk   (clk),
        .ce    (o1_ce),
        .we    (o_we),
        .addr  (o1_addr),
        .wdata ({9'd0, o1_wdata}),
        .rdata (o1_rdata)
    );

    // PREFETCH BUFFER
    wire [3:0] clk_fifo;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_fifo
            clock_gate u_gate_fifo (
                .clk_in      (clk),
                .enable      (read_data & (fifo_tail == entry)),
                .test_enable (scan_en),
                .clk_out     (clk_fifo[entry])
            );

            always @(posedge clk_fifo[entry])
                fifo[entry] <= data_sram ? o1_rdata[29:0] : o0_rdata[29:0];
        end
    endgenerate

    // PAIR ASSEMBLY
    // A pixel past the last word written before an abort goes out as 0.
    wire [29:0] word_head = fifo[fifo_head];
    wire [9:0]  next_first = fifo[fifo_head + 2'd1][9:0];

    wire cut_line  = cut & (send_base == write_base);
    wire head_void = cut_line & (head_word >= write_words);
    wire next_void = cut_line & (head_word + 11'd1 >= write_words);

    reg [9:0] pixel_left;
    reg [9:0] pixel_right;

    always @(*) begin
        case (offset)
            2'd0: begin
                pixel_left  = head_void ? 10'd0 : word_head[9:0];
                pixel_right = head_void ? 10'd0 : word_head[19:10];
            end
            2'd1: begin
                pixel_left  = head_void ? 10'd0 : word_head[19:10];
                pixel_right = head_void ? 10'd0 : word_head[29:20];
            end
            default: begin
                pixel_left  = head_void ? 10'd0 : word_head[29:20];
                pixel_right = next_void ? 10'd0 : next_first;
            end
        endcase
    end

    // SENDER
    // The enable is line_go outside reset.
    wire clk_send;

    clock_gate u_gate_send (
        .clk_in      (clk),
        .enable      (send_load & ~frame_abort & ~rst),
        .test_enable (scan_en),
        .clk_out     (clk_send)
    );

    always @(posedge clk_send) begin
        send_base  <= odd_fire ? odd_base : even_base[fired];
        send_width <= odd_fire ? odd_width : even_width[fired];
        send_first <= even_fire & even_first[fired];
    end

    always @(posedge clk) begin
        if (rst) begin
            send_active <= 1'b0;
            level       <= 3'd0;
            fifo_head   <= 2'd0;
            fifo_tail   <= 2'd0;
        end else if (line_go) begin
            send_active  <= 1'b1;
            send_sram    <= odd_fire;
            fetch_pixels <= 12'd0;
            fetch_word   <= 11'd0;
            level        <= 3'd0;
            pair_count   <= 11'd0;
            tick_wait    <= LEAD - 4'd1;
            offset       <= 2'd0;
            head_word    <= 11'd0;
            fifo_head    <= 2'd0;
            fifo_tail    <= 2'd0;
        end else if (cancel) begin
            send_active <= 1'b0;
        end else begin
            if (read_go) begin
                fetch_pixels <= fetch_pixels + 12'd3;
                fetch_word   <= fetch_word + 11'd1;
            end
            if (read_go & ~pop)
                level <= level + 3'd1;
            else if (pop & ~read_go)
                level <= level - 3'd1;
            if (read_data)
                fifo_tail <= fifo_tail + 2'd1;
            if (pop) begin
                fifo_head <= fifo_head + 2'd1;
                head_word <= head_word + 11'd1;
            end
            if (send_active)
                tick_wait <= tick ? 4'd3 : tick_wait - 4'd1;
            if (tick) begin
                offset     <= (offset == 2'd0) ? 2'd2 : offset - 2'd1;
                pair_count <= pair_count + 11'd1;
                if (last_pair)
                    send_active <= 1'b0;
            end
        end
    end

    // OUTPUT PINS
    always @(posedge clk) begin
        if (rst) begin
            vout_valid <= 1'b0;
            vout_sof   <= 1'b0;
            vout_eol   <= 1'b0;
            vout_data  <= 20'd0;
        end else begin
            vout_valid <= tick;
            vout_sof   <= tick & send_first & (pair_count == 11'd0);
            vout_eol   <= tick & last_pair;
            vout_data  <= tick ? {pixel_right, pixel_left} : 20'd0;
        end
    end

    assign output_busy = (|even_armed) | odd_armed | send_active | vout_valid |
                         row_pending | write_open | column_valid | sum_valid |
                         write_pending | o0_ce | o1_ce | read_access | read_data;

endmodule
