// MAC lanes with their schedule, weight reads and per-output partial-sum trees.
module mac_array #(
    parameter LANES = 56                      // 42 to 56
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,            // holds the bank gates open

    // active parameters
    input  wire           act_full,
    input  wire           act_bank,
    input  wire [10:0]    act_width,
    input  wire [10:0]    act_height,

    // layer 1 window and slot
    input  wire           l1_win_valid,
    input  wire [71:0]    l1_win,
    input  wire [11:0]    l1_win_row,
    input  wire [11:0]    l1_win_col,

    // layer 2 and 3 windows
    input  wire [287:0]   l2_win,
    input  wire [287:0]   l3_win,

    // weight SRAM reads
    output reg            wt_read0,
    output reg            wt_read1,
    output reg  [5:0]     wt_read_addr,
    output reg            wt_free,
    input  wire [255:0]   w0_rdata,
    input  wire [255:0]   w1_rdata,

    // output sums, channel 0 to 3 in the four cycles after sum_start
    output wire           sum_start,
    output reg  [2:0]     sum_tag,            // {result wanted, slot column [1:0]}
    output wire [62:0]    layer_sum,          // layer l at [21l+20:21l]
    output wire [62:0]    layer_carry
);

    // SCHEDULE
    localparam CYCLES     = (324 + LANES - 1) / LANES;
    localparam LONG_LANES = 324 - LANES * (CYCLES - 1);
    localparam W1_CYCLES  = (LONG_LANES > 32) ? CYCLES : CYCLES - 1;
    localparam PHASES     = CYCLES + 4;

    function integer run_first;
        input integer lane;
        begin
            if (lane < LONG_LANES)
                run_first = lane * CYCLES;
            else
                run_first = LONG_LANES * CYCLES + (lane - LONG_LANES) * (CYCLES - 1);
        end
    endfunction

    function integer run_length;
        input integer lane;
        begin
            run_length = (lane < LONG_LANES) ? CYCLES : CYCLES - 1;
        end
    endfunction

    function integer output_of;
        input integer mac;
        begin
            if (mac < 36)
                output_of = mac / 9;
            else if (mac < 180)
                output_of = 4 + (mac - 36) / 36;
            else
                output_of = 8 + (mac - 180) / 36;
        end
    endfunction

    // Byte index into {l3_win, l2_win, l1 window}
    function integer source_of;
        input integer mac;
        begin
            if (mac < 36)
                source_of = mac % 9;
            else if (mac < 180)
                source_of = 9 + (mac - 36) % 36;
            else
                source_of = 45 + (mac - 180) % 36;
        end
    endfunction

    function integer output_start;
        input integer out;
        begin
            if (out < 4)
                output_start = 9 * out;
            else if (out < 8)
                output_start = 36 + 36 * (out - 4);
            else
                output_start = 180 + 36 * (out - 8);
        end
    endfunction

    function integer lane_of;
        input integer mac;
        begin
            if (mac < LONG_LANES * CYCLES)
                lane_of = mac / CYCLES;
            else
                lane_of = LONG_LANES + (mac - LONG_LANES * CYCLES) / (CYCLES - 1);
        end
    endfunction

    // Runs are at most eight MACs and outputs at least nine, so a lane
    // covers at most two outputs and the lanes of one output are consecutive.
    function integer split_of;
        input integer lane;
        integer out;
        begin
            out = output_of(run_first(lane));
            if (output_of(run_first(lane) + run_length(lane) - 1) != out)
                split_of = output_start(out + 1) - run_first(lane);
            else
                split_of = 0;
        end
    endfunction

    // Partials of an output in lane order, coded as 2*lane + 1 for the
    // accumulator and 2*lane for the copy taken at a split.
    function integer partial_source;
        input integer out;
        input integer index;
        integer lane;
        begin
            lane = lane_of(output_start(out)) + index;
            if (split_of(lane) > 0 && output_of(run_first(lane)) == out)
                partial_source = 2 * lane;
            else
                partial_source = 2 * lane + 1;
        end
    endfunction

    function integer partial_count;
        input integer out;
        begin
            partial_count = lane_of(output_start(out + 1) - 1) - lane_of(output_start(out)) + 1;
        end
    endfunction

    // Lanes of one run length are gated in groups of four, the long lanes
    // first. The last group of each length may be smaller.
    localparam LONG_GROUPS = (LONG_LANES + 3) / 4;
    localparam GROUPS      = LONG_GROUPS + (LANES - LONG_LANES + 3) / 4;

    function integer group_of;
        input integer lane;
        begin
            if (lane < LONG_LANES)
                group_of = lane / 4;
            else
                group_of = LONG_GROUPS + (lane - LONG_LANES) / 4;
        end
    endfunction

    function integer group_first;
        input integer index;
        begin
            if (index < LONG_GROUPS)
                group_first = 4 * index;
            else
                group_first = LONG_LANES + 4 * (index - LONG_GROUPS);
        end
    endfunction

    // SLOT PHASES
    wire              slot_go = l1_win_valid & act_full;
    reg  [PHASES-1:0] phase;                  // one-hot, cycle 0 follows l1_win_valid

    always @(posedge clk) begin
        if (rst)
            phase <= {PHASES{1'b0}};
        else
            phase <= {phase[PHASES-2:0], slot_go};
    end

    // WEIGHT READS
    wire read_next0 = slot_go | (|phase[CYCLES-2:0]);
    wire read_next1 = slot_go | (|phase[W1_CYCLES-2:0]);

    always @(posedge clk) begin
        if (rst) begin
            wt_read0     <= 1'b0;
            wt_read1     <= 1'b0;
            wt_free      <= 1'b1;
            wt_read_addr <= 6'd0;
        end else begin
            wt_read0 <= read_next0;
            wt_read1 <= read_next1;
            wt_free  <= ~read_next0;
            if (read_next0)
                wt_read_addr <= {act_bank, 2'b00, slot_go ? 3'd0 : wt_read_addr[2:0] + 3'd1};
        end
    end

    // SLOT TAG
    // The tag moves on in cycle 7, before the next slot can replace it, and
    // is held there until requant takes it at sum_start.
    reg  [2:0] slot_tag;
    wire       result_column = (l1_win_col >= 12'd9) && (l1_win_col <= {1'b0, act_width} + 12'd8);
    wire       result_row    = (l1_win_row >= 12'd3) && (l1_win_row <= {1'b0, act_height} + 12'd2);

    always @(posedge clk) begin
        if (slot_go)
            slot_tag <= {result_column & result_row, l1_win_col[1:0]};
        if (phase[7])
            sum_tag <= slot_tag;
    end

    // LAYER 1 WINDOW
    // window_gen holds its window for eight cycles from the pulse, which ends
    // before the last operand fetch, so the lanes read this copy.
    reg [71:0] l1_window;

    always @(posedge clk)
        if (phase[0])
            l1_window <= l1_win;

    wire [81*8-1:0] activations = {l3_win, l2_win, l1_window};

    // LANE GROUP CLOCKS
    // Each enable is registered a cycle ahead from the phase, which shifts
    // by one every cycle, so every gate sees a single flop. After a reset
    // the enables may stay high one cycle longer than the cleared phase,
    // which only opens banks that have no reset.
    wire [GROUPS-1:0] clk_operand;
    wire [GROUPS-1:0] clk_pair;
    wire [GROUPS-1:0] clk_accumulate;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam RUN = run_length(group_first(group));

            reg operand_enable;               // fetch, phase[RUN:1]
            reg pair_enable;                  // multiply, phase[RUN+1:2]
            reg accumulate_enable;            // accumulate, phase[RUN+2:3]

            always @(posedge clk) begin
                operand_enable    <= |phase[RUN-1:0];
                pair_enable       <= |phase[RUN:1];
                accumulate_enable <= |phase[RUN+1:2];
            end

            clock_gate u_gate_operand (
                .clk_in      (clk),
                .enable      (operand_enable),
                .test_enable (scan_en),
                .clk_out     (clk_operand[group])
            );

            clock_gate u_gate_pair (
                .clk_in      (clk),
                .enable      (pair_enable),
                .test_enable (scan_en),
                .clk_out     (clk_pair[group])
            );

            clock_gate u_gate_accumulate (
                .clk_in      (clk),
                .enable      (accumulate_enable),
                .test_enable (scan_en),
                .clk_out     (clk_accumulate[group])
            );
        end
    endgenerate

    // LANES
    wire [2*LANES*19-1:0] lane_partials;

    genvar lane;
    genvar step;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam FIRST = run_first(lane);
            localparam RUN   = run_length(lane);
            localparam SPLIT = split_of(lane);

            wire [8*RUN-1:0] operands;
            wire [7:0]       weight;

            for (step = 0; step < RUN; step = step + 1) begin : g_operand
                localparam SOURCE = source_of(FIRST + step);

                assign operands[8*step +: 8] = activations[8*SOURCE +: 8];
            end

            if (lane < 32) begin : g_w0
                assign weight = w0_rdata[8*lane +: 8];
            end else begin : g_w1
                assign weight = w1_rdata[8*(lane-32) +: 8];
            end

            mac_lane #(
                .RUN   (RUN),
                .SPLIT (SPLIT)
            ) u_lane (
                .clk            (clk),
                .clk_operand    (clk_operand[group_of(lane)]),
                .clk_pair       (clk_pair[group_of(lane)]),
                .clk_accumulate (clk_accumulate[group_of(lane)]),
                .scan_en        (scan_en),
                .operands       (operands),
                .weight         (weight),
                .fetch          (phase[RUN:1]),
                .multiply       (phase[RUN+1:2]),
                .partial_first  (lane_partials[(2*lane)*19 +: 19]),
                .partial_last   (lane_partials[(2*lane+1)*19 +: 19])
            );
        end
    endgenerate

    // OUTPUT TREES
    // Every lane has finished its run in cycle CYCLES+3, and no accumulator
    // is overwritten before the end of cycle 11, so all twelve trees sample
    // in that one cycle.
    assign sum_start = phase[CYCLES+3];

    // OUTPUT SHIFT CLOCKS
    // requant takes channel 0 of each layer in the four cycles after
    // sum_start, so the shift loads at sum_start and in the three cycles
    // after it, and holds from then to the next sum_start. Each layer's
    // enable is registered a cycle ahead, from phase[CYCLES+2] for
    // sum_start and from sum_start and its two delayed copies for the rest.
    reg [1:0] sum_after;                      // sum_start one and two cycles back
    wire [2:0] clk_shift;

    always @(posedge clk)
        sum_after <= {sum_after[0], sum_start};

    genvar layer;
    generate
        for (layer = 0; layer < 3; layer = layer + 1) begin : g_layer
            reg shift_enable;

            always @(posedge clk)
                shift_enable <= phase[CYCLES+2] | sum_start | (|sum_after);

            clock_gate u_gate_shift (
                .clk_in      (clk),
                .enable      (shift_enable),
                .test_enable (scan_en),
                .clk_out     (clk_shift[layer])
            );
        end
    endgenerate

    wire [12*21-1:0] chain_sum;
    wire [12*21-1:0] chain_carry;

    genvar out;
    genvar part;
    generate
        for (out = 0; out < 12; out = out + 1) begin : g_output
            localparam COUNT = partial_count(out);

            wire [21*COUNT-1:0] operands;
            wire [20:0]         tree_sum;
            wire [20:0]         tree_carry;

            for (part = 0; part < COUNT; part = part + 1) begin : g_part
                localparam SOURCE = partial_source(out, part);

                assign operands[21*part +: 21] = {2'b00, lane_partials[19*SOURCE +: 19]};
            end

            carry_save_tree #(
                .COUNT (COUNT),
                .WIDTH (21)
            ) u_tree (
                .operands (operands),
                .sum      (tree_sum),
                .carry    (tree_carry)
            );

            // Four channels of a layer leave in turn through channel 0
            reg [20:0] held_sum;
            reg [20:0] held_carry;

            if (out % 4 == 3) begin : g_last
                always @(posedge clk_shift[out/4])
                    if (sum_start) begin
                        held_sum   <= tree_sum;
                        held_carry <= tree_carry;
                    end
            end else begin : g_shift
                always @(posedge clk_shift[out/4])
                    if (sum_start) begin
                        held_sum   <= tree_sum;
                        held_carry <= tree_carry;
                    end else begin
                        held_sum   <= chain_sum[21*(out+1) +: 21];
                        held_carry <= chain_carry[21*(out+1) +: 21];
                    end
            end

            assign chain_sum[21*out +: 21]   = held_sum;
            assign chain_carry[21*out +: 21] = held_carry;
        end
    endgenerate

    assign layer_sum   = {chain_sum[21*8 +: 21], chain_sum[21*4 +: 21], chain_sum[0 +: 21]};
    assign layer_carry = {chain_carry[21*8 +: 21], chain_carry[21*4 +: 21], chain_carry[0 +: 21]};

endmodule
