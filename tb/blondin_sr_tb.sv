`timescale 1ns/1ps

module blondin_sr_tb;
  import sr_model::*;

  // REGISTER MAP
  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_CONTROL     = 12'h004;
  localparam bit [11:0] A_STATUS      = 12'h008;
  localparam bit [11:0] A_IRQ_ENABLE  = 12'h00C;
  localparam bit [11:0] A_STATE       = 12'h010;
  localparam bit [11:0] A_LINE_PERIOD = 12'h014;
  localparam bit [11:0] A_OUTPUT_CRC  = 12'h018;
  localparam bit [11:0] A_OUTPUT_FRAMES = 12'h01C;
  localparam bit [11:0] A_MODE        = 12'h020;
  localparam bit [11:0] A_FRAME_SIZE  = 12'h024;
  localparam bit [11:0] A_SHIFTS      = 12'h028;
  localparam bit [11:0] A_BIAS1_01    = 12'h030;
  localparam bit [11:0] A_SLOPE1      = 12'h048;
  localparam bit [11:0] A_SLOPE2      = 12'h04C;
  localparam bit [11:0] A_WEIGHTS     = 12'h800;

  localparam bit [5:0] CORE_RESET  = 6'h01;
  localparam bit [5:0] ERR_SOF     = 6'h02;
  localparam bit [5:0] ERR_LOST    = 6'h04;
  localparam bit [5:0] ERR_PACE    = 6'h08;
  localparam bit [5:0] ERR_BLANK   = 6'h10;
  localparam bit [5:0] FRAME_START = 6'h20;

  localparam int REGISTER_WAITS = 12;
  localparam int MAX_ROWS = 64;
  localparam int RESET_STOP = 5;             // edges for a line to stop after rst_n falls
  localparam int STARTED_WITHIN = 2;         // a line due this many edges after the abandoning edge has started
  localparam int HOLD_LIMIT = 10;            // edges after G(r) at which a held even line may still start
  localparam int RING_WORDS = 2048;          // line store words, 3 pixels each
  localparam int LINE_STRIDE = 1280;         // words between the lines of consecutive rows
  localparam int SEEN_FULL = 118;            // column's input pixel to the first pair that reads its word, full load
  localparam int SEEN_BICUBIC = 112;         // the same in bicubic-only mode

  // CLOCKS AND RESETS
  real clk_period_ns = 0.84175;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint clk_edge = 0;                      // index of the latest rising edge of clk

  initial begin
    real half;
    longint k;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    half = clk_period_ns / 2.0;
    k = 0;
    forever begin
      k = k + 1;
      #(k * half - $realtime);
      if (k % 2 == 1) begin
        clk_edge = clk_edge + 1;
        clk = 1'b1;
      end else begin
        clk = 1'b0;
      end
    end
  end

  // pclk starts at a phase that no multiple of the clk period repeats
  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // DUT
  logic        vin_valid = 1'b0;
  logic        vin_sof = 1'b0;
  logic        vin_eol = 1'b0;
  logic [9:0]  vin_data = 10'd0;
  wire         vout_valid;
  wire         vout_sof;
  wire         vout_eol;
  wire  [19:0] vout_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [3:0]  apb_pstrb = 4'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [15:0] scan_out;

  blondin_sr dut (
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // RESULT
  string test_name = "workload";
  int failures = 0;
  int unsigned seed = 32'h2545_F491;
  int unsigned noise_state = 32'h9E37_79B9;

  task automatic fail(string message);
    failures = failures + 1;
    if (failures <= 20)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, clk_edge, message);
    if (failures >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in run %s", failures, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic int unsigned random_value();
    return next_random(seed);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_value() % (high - low + 1));
  endfunction

  // STREAM STATE
  class out_line;
    sr_frame frame;
    int index;
    longint start;
    longint source_start;
    bit prefix;
    int lower;
    int zero_from;
    longint stop_at;
    longint first_pair;
    longint last_pair;
  endclass

  // One output row of the late-line schedule
  class row_plan;
    sr_frame frame;
    int row;
    int width;
    int period;                              // P that places the odd line
    longint count;                           // edge of the input row that places the row
    longint nominal;                         // F(r)
    longint even;                            // A(r)
    longint deadline = -1;                   // m(r) + 252, once row m(r) is known
    int counted;                             // rows counted after count, for G(r)
    out_line lines [2];
  endclass

  out_line lines [$];
  row_plan rows_held [$];                    // rows not yet past G(r), oldest first
  row_plan last_sent;                        // null once an error or a core reset ends the recurrence
  longint flush_counts [$];                  // flush row starts, which count for G(r)
  sr_frame planned [longint];
  bit in_flight = 1'b0;
  bit rows_done = 1'b0;
  int row = 0;
  int column = 0;
  longint last_pixel = 0;
  longint last_eol = 0;
  longint flight_end = 0;
  longint row_start [$];
  longint row_end [$];
  int measured_period = 17600;
  sr_frame current;
  int lines_cut = 0;
  int lines_planned = 0;                     // output lines of every frame queued whole
  int lines_whole = 0;                       // output lines checked to their last pair, no prefix or stop
  longint last_line_end = 0;
  longint workload_first_pair [$];
  longint workload_last_pair [$];

  // APB STATE
  bit output_checks = 1'b0;
  bit workload_figures = 1'b0;
  realtime access_setup = 0.0;
  int access_waits = 0;
  bit access_aborted = 1'b0;
  bit apb_start_now = 1'b0;
  bit apb_checks = 1'b0;
  int weight_word_waits = 16;

  // REGISTER MODEL
  int lanes = 48;
  bit [31:0] shadow [bit [11:0]];
  sr_params active;
  bit active_bank = 1'b0;
  bit commit_pending = 1'b0;
  bit commit_in_flight = 1'b0;
  bit [255:0] staging = '0;
  bit [255:0] bank_rows [2][2][32];
  bit bank_known [2][2][32];
  bit [5:0] irq_enable = 6'h1F;
  bit [5:0] status = CORE_RESET;
  bit [5:0] status_unknown = 6'h00;
  realtime status_set_time [6];
  realtime landing_time = -1.0;
  realtime period_time = -1.0;
  realtime flight_time = -1.0;
  bit irq_hold = 1'b1;
  realtime irq_free_after = 0.0;
  bit core_in_reset = 1'b1;
  bit apb_in_reset = 1'b1;
  longint rise_edge = 0;                     // clk edge before rst_n rose
  sr_frame ambiguous_frame;
  bit [31:0] output_crc = 0;
  bit [15:0] output_frames = 0;
  bit [31:0] crc_before = 0;                 // values before the latest load
  bit [15:0] frames_before = 0;
  realtime crc_load_time = -1.0;
  longint crc_load_edge = 0;
  bit crc_unread = 1'b0;                     // latest load not yet read back
  bit crc_reads_held = 1'b0;

  function automatic bit [31:0] register_mask(bit [11:0] address);
    case (address)
      A_MODE:       return 32'h0000_0001;
      A_FRAME_SIZE: return 32'h07FF_07FF;
      A_SHIFTS:     return 32'h0000_0FFF;
      default:      return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit is_shadow(bit [11:0] address);
    return address == A_MODE || address == A_FRAME_SIZE || address == A_SHIFTS ||
           (address >= A_BIAS1_01 && address <= A_SLOPE2 && address[1:0] == 2'b00);
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    return address <= A_OUTPUT_FRAMES || is_shadow(address) || address >= A_WEIGHTS;
  endfunction

  function automatic bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobes);
    bit [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  function automatic bit size_ok(bit [31:0] value);
    int width;
    int height;
    width = value[10:0];
    height = value[26:16];
    return width % 6 == 0 && width >= 24 && width <= 1920 && height >= 4 && height <= 1080;
  endfunction

  task automatic reset_registers();
    shadow.delete();
    shadow[A_MODE] = 0;
    shadow[A_FRAME_SIZE] = 32'h0438_0780;
    shadow[A_SHIFTS] = 0;
    for (int i = 0; i < 8; i++)
      shadow[A_BIAS1_01 + 12'(4 * i)] = 0;
    active = decode_shadow();
    active_bank = 1'b0;
    commit_pending = 1'b0;
    staging = '0;
    irq_enable = 6'h1F;
    status = CORE_RESET;
    status_unknown = 6'h00;
    measured_period = 17600;
    output_crc = 0;
    output_frames = 0;
    crc_before = 0;
    frames_before = 0;
    crc_unread = 1'b0;
  endtask

  function automatic sr_params decode_shadow();
    sr_params p;
    p = new();
    p.full = shadow[A_MODE][0];
    p.width = shadow[A_FRAME_SIZE][10:0];
    p.height = shadow[A_FRAME_SIZE][26:16];
    p.shifts[0] = shadow[A_SHIFTS][3:0];
    p.shifts[1] = shadow[A_SHIFTS][7:4];
    p.shifts[2] = shadow[A_SHIFTS][11:8];
    for (int layer = 0; layer < 3; layer++)
      for (int c = 0; c < 4; c++)
        p.biases[layer][c] = sext(int'(shadow[A_BIAS1_01 + 12'(8 * layer + 4 * (c / 2))] >> (16 * (c % 2))), 16);
    for (int layer = 0; layer < 2; layer++)
      for (int c = 0; c < 4; c++)
        p.slopes[layer][c] = sext(int'(shadow[A_SLOPE1 + 12'(4 * layer)] >> (8 * c)), 8);
    return p;
  endfunction

  function automatic bit [255:0] bank_row(sr_params p, int sram, int row);
    int s;
    int k;
    int b;
    bit [255:0] word;
    word = '0;
    for (int m = 0; m < MACS; m++) begin
      mac_slot(m, lanes, s, k, b);
      if (s == sram && k == row)
        word[8 * b +: 8] = 8'(p.weights[m]);
    end
    return word;
  endfunction

  function automatic bit bank_weights(int bank, sr_params p);
    int s;
    int k;
    int b;
    for (int m = 0; m < MACS; m++) begin
      mac_slot(m, lanes, s, k, b);
      if (!bank_known[bank][s][k])
        return 0;
      p.weights[m] = sext(int'(bank_rows[bank][s][k][8 * b +: 8]), 8);
    end
    return 1;
  endfunction

  task automatic irq_quiet();
    realtime deadline;
    deadline = $realtime + 30.0 + 3.0 * clk_period_ns + 25.0;
    if (deadline > irq_free_after)
      irq_free_after = deadline;
  endtask

  task automatic set_status(bit [5:0] bits);
    status = status | bits;
    for (int i = 0; i < 6; i++)
      if (bits[i])
        status_set_time[i] = $realtime;
    irq_quiet();
  endtask

  // STREAM MODEL
  task automatic place_line(out_line line);
    int position;
    position = lines.size();
    while (position > 0 && lines[position - 1].start > line.start)
      position = position - 1;
    if (position > 0 && lines[position - 1].start + 4 * lines[position - 1].frame.width > line.start)
      fail($sformatf("bench: output line %0d overlaps the line before", line.index));
    lines.insert(position, line);
  endtask

  task automatic remove_line(out_line line);
    for (int i = lines.size() - 1; i >= 0; i--)
      if (lines[i] == line)
        lines.delete(i);
  endtask

  // A(r) from B of the last row sent before it
  function automatic longint earliest_start(row_plan previous, row_plan plan);
    longint start;
    start = plan.nominal;
    if (previous != null && previous.lines[1].start + 4 * previous.width + 4 > start)
      start = previous.lines[1].start + 4 * previous.width + 4;
    return start;
  endfunction

  // B(r) from A(r)
  function automatic longint odd_start(row_plan plan, longint start);
    longint odd;
    odd = start + plan.period / 2;
    if (plan.deadline >= 0 && plan.deadline < odd)
      odd = plan.deadline;
    if (odd < start + 4 * plan.width + 4)
      odd = start + 4 * plan.width + 4;
    return odd;
  endfunction

  // The row start at m gives every row scheduled before it a deadline, once
  task automatic set_deadline(row_plan plan, longint m);
    longint odd;
    if (plan == null || plan.deadline >= 0)
      return;
    plan.deadline = m + 252;
    odd = odd_start(plan, plan.even);
    if (odd == plan.lines[1].start)
      return;
    if (plan.lines[1].first_pair >= 0)
      fail($sformatf("bench: output line %0d moved after it started", plan.lines[1].index));
    $display("output line %0d moved by the deadline from edge %0d to edge %0d", plan.lines[1].index,
             plan.lines[1].start, odd);
    remove_line(plan.lines[1]);
    plan.lines[1].start = odd;
    place_line(plan.lines[1]);
  endtask

  task automatic set_start(row_plan plan, longint start);
    plan.even = start;
    plan.lines[0].start = start;
    plan.lines[1].start = odd_start(plan, start);
    if (start > plan.nominal) begin
      plan.frame.late[plan.row] = int'(start - plan.nominal);
      $display("output row %0d of the %0dx%0d frame due at edge %0d, held to edge %0d (%0d late)",
               plan.row, plan.frame.width, plan.frame.height, plan.nominal, start, start - plan.nominal);
    end else if (plan.frame.late.exists(plan.row)) begin
      plan.frame.late.delete(plan.row);
    end
  endtask

  task automatic schedule_row(int output_row, longint source_start, int period);
    row_plan plan;
    set_deadline(last_sent, source_start);
    foreach (rows_held[i])
      set_deadline(rows_held[i], source_start);
    plan = new();
    plan.frame = current;
    plan.row = output_row;
    plan.width = current.width;
    plan.period = period;
    plan.count = source_start;
    plan.nominal = source_start + 4 * current.width + 256;
    plan.counted = 0;
    current.row_count[output_row] = source_start;
    for (int k = 0; k < 2; k++) begin
      plan.lines[k] = new();
      plan.lines[k].frame = current;
      plan.lines[k].index = 2 * output_row + k;
      plan.lines[k].source_start = source_start;
      plan.lines[k].prefix = 0;
      plan.lines[k].lower = current.width;
      plan.lines[k].zero_from = -1;
      plan.lines[k].stop_at = 0;
      plan.lines[k].first_pair = -1;
      plan.lines[k].last_pair = -1;
    end
    set_start(plan, earliest_start(rows_held.size() > 0 ? rows_held[$] : last_sent, plan));
    place_line(plan.lines[0]);
    place_line(plan.lines[1]);
    rows_held.push_back(plan);
  endtask

  // An input row that counts for an output row decides every held row whose
  // second such row it is
  task automatic count_row(longint e);
    row_plan plan;
    int i;
    i = 0;
    while (i < rows_held.size()) begin
      plan = rows_held[i];
      if (plan.count < e)
        plan.counted = plan.counted + 1;
      if (plan.counted < 2) begin
        i = i + 1;
        continue;
      end
      if (plan.even > plan.nominal) begin
        plan.frame.hold_margin[plan.row] = int'(e + HOLD_LIMIT - plan.even);
        $display("output row %0d: A(r) at edge %0d, G(r) + 10 at edge %0d", plan.row, plan.even, e + HOLD_LIMIT);
      end
      if (plan.even <= e + HOLD_LIMIT) begin
        last_sent = plan;
        rows_held.delete(i);
      end else begin
        drop_row(i, e);
      end
    end
  endtask

  // Lines 2r and 2r+1 are never sent, and the rows after them are placed
  // again from the last row sent
  task automatic drop_row(int i, longint e);
    row_plan plan;
    plan = rows_held[i];
    rows_held.delete(i);
    plan.frame.rows_dropped = plan.frame.rows_dropped + 1;
    plan.frame.late.delete(plan.row);
    $display("output row %0d held past G(r) + 10: lines %0d and %0d are not sent", plan.row, 2 * plan.row, 2 * plan.row + 1);
    for (int k = 0; k < 2; k++) begin
      if (plan.lines[k].first_pair >= 0)
        fail($sformatf("bench: output line %0d dropped after it started", plan.lines[k].index));
      remove_line(plan.lines[k]);
    end
    for (int k = i; k < rows_held.size(); k++) begin
      remove_line(rows_held[k].lines[0]);
      remove_line(rows_held[k].lines[1]);
      set_start(rows_held[k], earliest_start(k > 0 ? rows_held[k - 1] : last_sent, rows_held[k]));
      if (rows_held[k].even <= e + STARTED_WITHIN)
        fail($sformatf("bench: output row %0d placed again at edge %0d", rows_held[k].row, rows_held[k].even));
      place_line(rows_held[k].lines[0]);
      place_line(rows_held[k].lines[1]);
    end
  endtask

  task automatic end_schedule();
    rows_held.delete();
    last_sent = null;
    flush_counts.delete();
  endtask

  task automatic abandon(bit [5:0] bits, longint e);
    int w;
    set_status(bits);

    // Every output frame still open is abandoned too, whichever frame the abort belongs to
    if (current.abandoned_at < 0)
      current.abandoned_at = e;
    foreach (lines[i])
      if (lines[i].frame.abandoned_at < 0)
        lines[i].frame.abandoned_at = e;

    // Every line not yet started ends, of any frame
    for (int i = lines.size() - 1; i >= 0; i--) begin
      w = lines[i].frame.width;
      if (lines[i].start + 4 * w <= e)
        continue;
      if (lines[i].start > e + STARTED_WITHIN) begin
        $display("abandon %02h at edge %0d: line %0d due at edge %0d (%0d), dropped", bits, e, lines[i].index, lines[i].start, lines[i].start - e);
        lines.delete(i);
        continue;
      end
      $display("abandon %02h at edge %0d: line %0d due at edge %0d (%0d), sent whole", bits, e, lines[i].index, lines[i].start, lines[i].start - e);
      lines[i].prefix = 1;
      if (e >= lines[i].source_start + 8 * w + 200)
        lines[i].lower = w;
      else
        lines[i].lower = int'((e - lines[i].source_start) / 8) - 32;
      if (lines[i].lower < 0)
        lines[i].lower = 0;
    end
    end_schedule();
    in_flight = 0;
    flight_time = $realtime;
  endtask

  // OUTPUT_CRC and OUTPUT_FRAMES take a complete frame at the edge after its last pair
  task automatic load_crc(sr_frame f, longint e);
    if (crc_unread)
      fail($sformatf("bench: OUTPUT_FRAMES %0d was never read back before the next load", output_frames));
    crc_before = output_crc;
    frames_before = output_frames;
    output_crc = f.signature();
    output_frames = output_frames + 1;
    crc_load_time = $realtime;
    crc_load_edge = e + 1;
    crc_unread = 1'b1;
    $display("%0dx%0d frame loads OUTPUT_CRC %08h, OUTPUT_FRAMES %0d at edge %0d", f.width, f.height, output_crc, output_frames, e + 1);
  endtask

  task automatic land_commit();
    active = decode_shadow();
    active_bank = !active_bank;
    commit_pending = 1'b0;
    landing_time = $realtime;
  endtask

  task automatic prepare_frame(sr_frame f);
    sr_params p;
    if (f.partial)
      return;
    p = active.copy();
    if (p.full && !bank_weights(active_bank, p))
      fail("bench: a full-load frame starts on a bank that was never loaded");
    f.compute(p);
  endtask

  task automatic start_frame(longint e, bit [9:0] data);
    sr_frame f;
    set_status(FRAME_START);
    if (!planned.exists(e)) begin
      fail($sformatf("bench: no frame planned for the vin_sof at edge %0d", e));
      f = new(active.width, active.height);
    end else begin
      f = planned[e];
      planned.delete(e);
    end
    if (commit_pending) begin
      land_commit();
    end else if (commit_in_flight) begin
      ambiguous_frame = f;
      landing_time = $realtime;
    end
    if (f.width != active.width || f.height != active.height)
      if (ambiguous_frame != f)
        fail($sformatf("bench: frame planned as %0dx%0d, active size %0dx%0d", f.width, f.height, active.width, active.height));
    current = f;
    if (ambiguous_frame != f)
      prepare_frame(f);
    in_flight = 1;
    rows_done = 0;
    row = 0;
    column = 0;
    row_start.delete();
    row_end.delete();
    flight_time = $realtime;
    accept(e, 1'b0, data);
  endtask

  task automatic accept(longint e, bit eol, bit [9:0] data);
    int w;
    int h;
    w = current.width;
    h = current.height;
    if (data != current.luma[row * w + column])
      fail($sformatf("bench: row %0d column %0d was sent as %0d, planned %0d", row, column, data, current.luma[row * w + column]));
    if (column == 0) begin
      row_start.push_back(e);
      if (row >= 1) begin
        measured_period = int'(e - row_start[row - 1]);
        period_time = $realtime;
      end
      if (row >= 3) begin
        count_row(e);
        schedule_row(row - 3, e, measured_period);
      end
      if (row == h - 1)
        for (int k = 1; k <= 3; k++) begin
          schedule_row(h - 4 + k, e + longint'(k) * measured_period, measured_period);
          flush_counts.push_back(e + longint'(k) * measured_period);
        end
    end
    last_pixel = e;
    column = column + 1;
    if (column == w) begin
      row_end.push_back(e);
      last_eol = e;
      column = 0;
      row = row + 1;
      if (row == h) begin
        rows_done = 1;
        flight_end = row_start[h - 1] + 4 * longint'(measured_period);
      end
    end
  endtask

  always @(posedge clk) begin : stream_model
    longint e;
    bit valid;
    bit [5:0] bits;
    e = clk_edge;
    valid = vin_valid === 1'b1;
    if (!core_in_reset && e > rise_edge + 3) begin
      while (flush_counts.size() > 0 && flush_counts[0] <= e) begin
        if (flush_counts[0] == e)
          count_row(e);
        void'(flush_counts.pop_front());
      end
      if (in_flight && rows_done && e >= flight_end) begin
        in_flight = 0;
        flight_time = $realtime;
      end

      // A missing pixel abandons the frame on the edge it was due, and a lost
      // source on the edge 2P after vin_eol, where a pixel would still be taken
      if (in_flight && !rows_done && !valid) begin
        if (column > 0 && e == last_pixel + 8)
          abandon(ERR_PACE, e);
        else if (column == 0 && e == last_eol + 2 * longint'(measured_period))
          abandon(ERR_LOST, e);
      end
      if (valid) begin
        if (vin_sof === 1'b1) begin
          if (in_flight)
            abandon(ERR_SOF, e);
          start_frame(e, vin_data);
        end else if (in_flight && !rows_done) begin
          if (column > 0) begin
            if (e - last_pixel < 8 || vin_eol !== (column == current.width - 1))
              abandon(ERR_PACE, e);
            else
              accept(e, vin_eol, vin_data);
          end else begin
            bits = 0;
            if (e - last_eol < 136)
              bits = bits | ERR_BLANK;
            if (vin_eol === 1'b1)
              bits = bits | ERR_PACE;
            if (bits != 0)
              abandon(bits, e);
            else
              accept(e, 1'b0, vin_data);
          end
        end
      end
    end
  end

  // VIDEO DRIVER
  typedef struct packed {
    longint    at;
    bit        sof;
    bit        eol;
    bit [9:0]  data;
  } pixel_t;

  pixel_t video_queue [$];

  always @(posedge clk) begin : video_driver
    pixel_t pixel;
    int unsigned noise;
    while (video_queue.size() > 0 && video_queue[0].at <= clk_edge) begin
      fail($sformatf("bench: pixel for edge %0d queued too late", video_queue[0].at));
      void'(video_queue.pop_front());
    end
    if (video_queue.size() > 0 && video_queue[0].at == clk_edge + 1) begin
      pixel = video_queue.pop_front();
      vin_valid <= 1'b1;
      vin_sof <= pixel.sof;
      vin_eol <= pixel.eol;
      vin_data <= pixel.data;
    end else begin
      noise = next_random(noise_state);
      vin_valid <= 1'b0;
      vin_sof <= noise[0];
      vin_eol <= noise[1];
      vin_data <= noise[11:2];
    end
  end

  task automatic push_pixels(pixel_t pixels [$]);
    foreach (pixels[i]) begin
      if (pixels[i].at <= clk_edge + 1 || (video_queue.size() > 0 && pixels[i].at <= video_queue[$].at))
        fail($sformatf("bench: pixel at edge %0d out of order", pixels[i].at));
      video_queue.push_back(pixels[i]);
    end
  endtask

  task automatic build_rows(sr_frame f, longint first, int period, int first_row, int rows, ref pixel_t pixels [$]);
    pixel_t p;
    for (int y = first_row; y < first_row + rows; y++)
      for (int x = 0; x < f.width; x++) begin
        p.at = first + longint'(y) * period + 8 * x;
        p.sof = y == 0 && x == 0;
        p.eol = x == f.width - 1;
        p.data = 10'(f.luma[y * f.width + x]);
        pixels.push_back(p);
      end
  endtask

  // OUTPUT CHECKER
  // A later row of the frame writes its lines at the same words of the line
  // store as this one when the ring brings it round. Each word is read once,
  // for the first pair that needs it, so a word that is read after such a
  // write carries the later row's pixels, and the sent frame's CRC covers them.
  function automatic bit [19:0] pair_sent(out_line line, int x, longint e);
    sr_frame f;
    int r;
    int words;
    int pixel;
    int later_word;
    int later_pixel;
    longint seen_from;
    bit [19:0] data;
    f = line.frame;
    r = line.index / 2;
    words = 2 * f.width / 3;
    data = 20'(f.pair(line.index, x));
    for (int side = 0; side < 2; side++) begin
      pixel = 2 * x + side;
      for (int j = 1; j <= 8; j++) begin
        if (!f.row_count.exists(r + j))
          continue;
        later_word = ((pixel / 3 - LINE_STRIDE * j) % RING_WORDS + RING_WORDS) % RING_WORDS;
        if (later_word >= words)
          continue;
        seen_from = f.row_count[r + j] + 8 * ((3 * later_word + 2) / 2) + (f.params.full ? SEEN_FULL : SEEN_BICUBIC);
        if (line.start + 4 * ((3 * (pixel / 3)) / 2) >= seen_from) begin
          later_pixel = 3 * later_word + pixel % 3;
          data[10 * side +: 10] = 10'(f.pair(2 * (r + j) + line.index % 2, later_pixel / 2) >> (10 * (later_pixel % 2)));
        end
      end
    end
    if (data != 20'(f.pair(line.index, x))) begin
      $display("line %0d pair %0d at edge %0d carries a later row's pixels", line.index, x, e);
      f.set_pair(line.index, x, int'(data));
    end
    return data;
  endfunction

  always @(negedge clk) begin : output_checker
    longint e;
    longint d;
    int x;
    int w;
    out_line line;
    bit expect_valid;
    bit expect_sof;
    bit expect_eol;
    bit [19:0] expect_data;
    bit zero_allowed;
    bit observed_zero;
    e = clk_edge;
    expect_valid = 0;
    expect_sof = 0;
    expect_eol = 0;
    expect_data = 0;
    zero_allowed = 0;
    observed_zero = vout_valid === 1'b0 && vout_sof === 1'b0 && vout_eol === 1'b0 && vout_data === 20'd0;
    while (lines.size() > 0) begin
      line = lines[0];
      if (line.stop_at != 0 && e > line.stop_at) begin
        void'(lines.pop_front());
        continue;
      end
      break;
    end
    if (lines.size() > 0 && e >= lines[0].start) begin
      line = lines[0];
      w = line.frame.width;
      d = e - line.start;
      x = int'(d / 4);
      if (d % 4 == 0) begin
        expect_valid = 1;
        expect_sof = line.index == 0 && x == 0;
        expect_eol = x == w - 1;
        if (!line.frame.ready)
          fail("bench: output line of a frame whose parameters were never resolved");
        else
          expect_data = pair_sent(line, x, e);
        if (line.stop_at != 0) begin
          zero_allowed = 1;
        end else if (line.prefix) begin
          if (line.zero_from < 0 && vout_valid === 1'b1 && vout_data !== expect_data) begin
            line.zero_from = x;

            // The prefix may end inside a pair, after its left pixel
            if (vout_data[9:0] === expect_data[9:0] && vout_data[19:10] === 10'd0) begin
              line.zero_from = x + 1;
              expect_data[19:10] = 0;
            end
            $display("abandoned line %0d carries %0d computed pixels of %0d", line.index, x + line.zero_from, 2 * w);
            if (x < line.lower)
              fail($sformatf("abandoned line %0d: zeros from pair %0d, computed pixels reach at least %0d", line.index, x, line.lower));
          end
          if (line.zero_from >= 0 && x >= line.zero_from)
            expect_data = 0;
        end
        if (x == 0) begin
          line.first_pair = e;
          if (line.index % 2 == 1)
            line.frame.odd_first[line.index / 2] = e;
        end
        if (x == w - 1) begin
          line.last_pair = e;
          last_line_end = e;
          if (line.index == 2 * line.frame.height - 1 && line.stop_at == 0 && line.frame.ready &&
              line.frame.rows_dropped == 0 && (line.frame.abandoned_at < 0 || line.frame.abandoned_at >= e))
            load_crc(line.frame, e);
          if (!line.prefix && line.stop_at == 0)
            lines_whole = lines_whole + 1;
          if (workload_figures) begin
            workload_first_pair.push_back(line.first_pair);
            workload_last_pair.push_back(line.last_pair);
          end
          void'(lines.pop_front());
        end
      end
    end
    if (output_checks && !(zero_allowed && observed_zero)) begin
      if (vout_valid !== expect_valid || vout_sof !== expect_sof || vout_eol !== expect_eol || vout_data !== expect_data) begin
        if (expect_valid)
          fail($sformatf("line %0d pair %0d: expected valid %b sof %b eol %b data %05h (%0d, %0d), seen %b %b %b %05h (%0d, %0d)",
                         lines.size() > 0 ? line.index : -1, x, expect_valid, expect_sof, expect_eol, expect_data,
                         expect_data[9:0], expect_data[19:10], vout_valid, vout_sof, vout_eol, vout_data,
                         vout_data[9:0], vout_data[19:10]));
        else
          fail($sformatf("no pair expected, seen valid %b sof %b eol %b data %05h", vout_valid, vout_sof, vout_eol, vout_data));
      end
    end
  end

  // APB BUS FUNCTIONAL MODEL
  task automatic apb_cycle(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobes, bit now,
                           output bit [31:0] read_data, output bit error);
    if (!now)
      @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_value();
    apb_pstrb = write ? strobes : 4'h0;
    access_setup = $realtime;
    access_aborted = 1'b0;
    if (write && address == A_CONTROL && strobes[0] && data[0])
      commit_in_flight = 1'b1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    access_waits = 0;
    read_data = 0;
    error = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        access_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready unknown in an access phase");
      access_waits = access_waits + 1;
      if (access_waits > 4000) begin
        fail($sformatf("APB access to %03h never completed", address));
        access_aborted = 1'b1;
        break;
      end
    end
    if (!access_aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
        fail("apb_pslverr unknown when apb_pready is high");
      if (!write && !error && $isunknown(apb_prdata))
        fail($sformatf("read of %03h returned unknown bits", address));
      @(posedge pclk);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(random_value());
    apb_pwdata = random_value();
  endtask

  always @(negedge pclk) begin : apb_idle_check
    if (apb_checks && !apb_in_reset && apb_psel !== 1'b1)
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail($sformatf("apb_pready %b apb_pslverr %b outside an access", apb_pready, apb_pslverr));
  end

  always @(negedge pclk) begin : irq_check
    bit expected;
    if (apb_checks && !irq_hold && $realtime > irq_free_after) begin
      if (apb_in_reset) begin
        if (irq !== 1'b0)
          fail("irq high while the APB side is in reset");
      end else if ((status_unknown & irq_enable) == 0) begin
        expected = |(status & irq_enable);
        if (irq !== expected)
          fail($sformatf("irq %b, STATUS %02h with IRQ_ENABLE %02h", irq, status, irq_enable));
      end
    end
  end

  // REGISTER ACCESS
  function automatic bit expect_error(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobes);
    if (!is_mapped(address))
      return 1;
    if (write && (is_shadow(address) || address >= A_WEIGHTS) && commit_pending)
      return 1;
    if (write && address == A_FRAME_SIZE && !size_ok(merge(shadow[A_FRAME_SIZE], data, strobes)))
      return 1;
    return 0;
  endfunction

  task automatic apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes, realtime setup);
    int sram;
    int row;
    int word;
    if (address == A_CONTROL && strobes[0] && data[0]) begin
      commit_in_flight = 1'b0;
      if (ambiguous_frame == null)
        commit_pending = 1'b1;
    end else if (address == A_STATUS && strobes[0]) begin
      for (int i = 0; i < 6; i++)
        if (data[i]) begin
          if (status[i] && status_set_time[i] >= setup - 2.0 * clk_period_ns)
            status_unknown[i] = 1'b1;
          else
            status[i] = 1'b0;
        end
    end else if (address == A_IRQ_ENABLE && strobes[0]) begin
      irq_enable = data[5:0];
    end else if (is_shadow(address)) begin
      shadow[address] = merge(shadow[address], data, strobes) & register_mask(address);
    end else if (address >= A_WEIGHTS) begin
      sram = address[10];
      row = address[9:5];
      word = address[4:2];
      for (int b = 0; b < 4; b++)
        if (strobes[b])
          staging[32 * word + 8 * b +: 8] = data[8 * b +: 8];
      if (word == 7) begin
        bank_rows[!active_bank][sram][row] = staging;
        bank_known[!active_bank][sram][row] = 1'b1;
      end
    end
  endtask

  task automatic finish_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes, bit predicted, bit error);
    int limit;
    limit = address >= A_WEIGHTS && address[4:2] == 3'd7 ? weight_word_waits : REGISTER_WAITS;
    if (access_waits > limit)
      fail($sformatf("write to %03h took %0d wait states, limit %0d", address, access_waits, limit));
    if (error !== predicted)
      fail($sformatf("write %08h strobes %h to %03h: PSLVERR %b, expected %b", data, strobes, address, error, predicted));
    if (!error)
      apply_write(address, data, strobes, access_setup);
    else if (address == A_CONTROL)
      commit_in_flight = 1'b0;
    irq_hold = 1'b0;
    irq_quiet();
  endtask

  function automatic bit changed_during(realtime when, realtime setup);
    return when >= setup - 4.0 * clk_period_ns;
  endfunction

  task automatic finish_read(bit [11:0] address, bit [31:0] data, bit predicted, bit error, longint setup_edge);
    bit [31:0] expected;
    bit [31:0] mask;
    if (access_waits > REGISTER_WAITS)
      fail($sformatf("read of %03h took %0d wait states", address, access_waits));
    if (error !== predicted)
      fail($sformatf("read of %03h: PSLVERR %b, expected %b", address, error, predicted));
    mask = 32'hFFFF_FFFF;
    expected = 0;
    if (!predicted) begin
      case (address)
        A_ID:          expected = {16'h4253, 8'h01, 8'(lanes)};
        A_CONTROL: begin
          expected = {31'd0, commit_pending};
          if (changed_during(landing_time, access_setup) || commit_in_flight || ambiguous_frame != null)
            mask[0] = 1'b0;
        end
        A_STATUS: begin
          expected = {26'd0, status};
          for (int i = 0; i < 6; i++)
            if (status_unknown[i] || changed_during(status_set_time[i], access_setup))
              mask[i] = 1'b0;
        end
        A_IRQ_ENABLE:  expected = {26'd0, irq_enable};
        A_STATE: begin
          expected = {27'd0, active_bank, active.full, 1'b0, 1'b0, in_flight};
          if (changed_during(flight_time, access_setup))
            mask[0] = 1'b0;
          mask[1] = 1'b0;
          if (output_idle_since(setup_edge))
            mask[1] = 1'b1;
          else if (output_busy_through(setup_edge)) begin
            mask[1] = 1'b1;
            expected[1] = 1'b1;
          end
          if (changed_during(landing_time, access_setup) || ambiguous_frame != null)
            mask[4:3] = 2'b00;
        end
        A_LINE_PERIOD: begin
          expected = measured_period;
          if (changed_during(period_time, access_setup))
            mask = 0;
        end

        // A read that meets a load returns the whole old or the whole new value
        A_OUTPUT_CRC: begin
          expected = output_crc;
          if (changed_during(crc_load_time, access_setup) && data === crc_before)
            expected = crc_before;
        end
        A_OUTPUT_FRAMES: begin
          expected = {16'd0, output_frames};
          if (changed_during(crc_load_time, access_setup) && data === {16'd0, frames_before})
            expected = {16'd0, frames_before};
        end
        default: begin
          if (is_shadow(address))
            expected = shadow[address];
          else
            expected = 0;
        end
      endcase
    end
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %03h: %08h, expected %08h (mask %08h)", address, data, expected, mask));
    if (address == A_STATUS && !error)
      for (int i = 0; i < 6; i++)
        if (status_unknown[i]) begin
          status[i] = data[i];
          status_unknown[i] = 1'b0;
        end
  endtask

  function automatic bit output_idle_since(longint setup_edge);
    return lines.size() == 0 && !in_flight && last_line_end < setup_edge - 20 && planned.size() == 0 &&
           !changed_during(flight_time, access_setup);
  endfunction

  function automatic bit output_busy_through(longint setup_edge);
    return lines.size() > 0 && lines[0].start < setup_edge - 20 && !lines[0].prefix && lines[0].stop_at == 0 &&
           lines[0].start + 4 * lines[0].frame.width > clk_edge + 20;
  endfunction

  // APB AGENT
  // Every access runs in this one process, so that the access and its checks are
  // compiled once rather than at every call.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobes;
    bit        raw;
    bit        now;
  } apb_request_t;

  apb_request_t apb_requests [$];
  event apb_request_event;
  int apb_issued = 0;
  int apb_done = 0;
  bit [31:0] apb_read_data = 0;
  bit apb_error = 1'b0;

  initial begin : apb_agent
    apb_request_t request;
    bit predicted;
    longint setup_edge;
    forever begin
      if (apb_requests.size() == 0)
        @(apb_request_event);
      request = apb_requests[0];
      predicted = 1'b0;
      setup_edge = clk_edge;
      if (!request.raw) begin
        predicted = expect_error(request.write, request.address, request.data, request.strobes);
        if (request.write && (request.address == A_STATUS || request.address == A_IRQ_ENABLE))
          irq_hold = 1'b1;
      end
      apb_cycle(request.write, request.address, request.data, request.strobes, request.now, apb_read_data, apb_error);
      if (!request.raw) begin
        if (request.write)
          finish_write(request.address, request.data, request.strobes, predicted, apb_error);
        else
          finish_read(request.address, apb_read_data, predicted, apb_error, setup_edge);
      end
      void'(apb_requests.pop_front());
      apb_done = apb_done + 1;
    end
  end

  // CRC READ-BACK
  // Both registers are read through the agent after every load. The reads wait
  // 8 edges, so that only the new values pass, and leave apb_start_now alone.
  initial begin : crc_monitor
    apb_request_t request;
    bit [11:0] addresses [2];
    int ticket;
    addresses[0] = A_OUTPUT_FRAMES;
    addresses[1] = A_OUTPUT_CRC;
    forever begin
      wait (crc_unread);
      while (clk_edge < crc_load_edge + 8)
        @(posedge clk);
      while (crc_reads_held || apb_requests.size() != 0)
        @(posedge pclk);
      if (crc_unread && !core_in_reset) begin
        foreach (addresses[i]) begin
          request.write = 1'b0;
          request.address = addresses[i];
          request.data = 0;
          request.strobes = 4'h0;
          request.raw = 1'b0;
          request.now = 1'b0;
          ticket = apb_issued;
          apb_issued = apb_issued + 1;
          apb_requests.push_back(request);
          -> apb_request_event;
          wait (apb_done > ticket);
        end
      end
      crc_unread = 1'b0;
    end
  end

  // RESETS
  task automatic core_reset_fall();
    longint e;
    e = clk_edge;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    irq_hold = 1'b1;
    for (int i = lines.size() - 1; i >= 0; i--) begin
      if (lines[i].start + 4 * lines[i].frame.width <= e)
        continue;
      if (lines[i].start > e + RESET_STOP) begin
        lines.delete(i);
      end else begin
        lines[i].stop_at = e + RESET_STOP;
        lines_cut = lines_cut + 1;
      end
    end
    end_schedule();
    in_flight = 1'b0;
    current = null;
    flight_time = $realtime;
    video_queue.delete();
    planned.delete();
    ambiguous_frame = null;
    commit_in_flight = 1'b0;
    reset_registers();
    landing_time = $realtime;
    period_time = $realtime;
    for (int i = 0; i < 6; i++)
      status_set_time[i] = $realtime;
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    rise_edge = clk_edge;
    core_in_reset = 1'b0;
    for (int i = 0; i < 6; i++)
      status_set_time[i] = $realtime;
    irq_hold = 1'b0;
    irq_quiet();
  endtask

  task automatic apb_reset_fall();
    presetn = 1'b0;
    irq_hold = 1'b1;
  endtask

  task automatic apb_reset_rise();
    presetn = 1'b1;
    irq_hold = 1'b0;
    irq_quiet();
  endtask

  always @(posedge pclk) begin : apb_reset_view
    if (!presetn)
      apb_in_reset <= 1'b1;
  end

  // Marks the APB side as out of reset three pclk edges after presetn rises
  initial begin : apb_reset_tracker
    forever begin
      @(posedge presetn);
      repeat (3) @(posedge pclk);
      if (presetn)
        apb_in_reset = 1'b0;
    end
  end

  always @(negedge presetn) begin : apb_reset_hold
    irq_hold = 1'b1;
    #30;
    if (!presetn) begin
      irq_hold = 1'b0;
      irq_quiet();
    end
  end

  // SEQUENCES
  // Sequences are static methods, which the simulator compiles once each instead
  // of expanding them at every call.
  class bench;

    // Queues a whole frame and returns the edge of its last row's first pixel
    static task send_frame(sr_frame f, longint first, int period, output longint last_row);
      pixel_t pixels [$];
      planned[first] = f;
      lines_planned = lines_planned + 2 * f.height;
      build_rows(f, first, period, 0, f.height, pixels);
      push_pixels(pixels);
      last_row = first + longint'(f.height - 1) * period;
    endtask

    static task wait_edge(longint e);
      while (clk_edge < e)
        @(posedge clk);
    endtask

    static function longint soon(int cycles);
      return clk_edge + cycles;
    endfunction

    static task read_expect(bit [11:0] address, bit [31:0] expected);
      bit [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("read of %03h: %08h, the test expects %08h", address, data, expected));
    endtask

    // Both registers against the model, once the latest load has been read back
    static task check_output_crc();
      bit [31:0] data;
      wait (!crc_unread);
      reg_read(A_OUTPUT_FRAMES, data);
      reg_read(A_OUTPUT_CRC, data);
    endtask

    static task clear_status();
      reg_write(A_STATUS, 32'h3F);
    endtask

    static task expect_status(bit [5:0] bits);
      bit [31:0] data;
      reg_read(A_STATUS, data);
      if (data[5:0] !== bits)
        fail($sformatf("STATUS %02h, the test expects %02h", data[5:0], bits));
    endtask

    static task apb_request(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobes, bit raw);
      apb_request_t request;
      int ticket;
      request.write = write;
      request.address = address;
      request.data = data;
      request.strobes = strobes;
      request.raw = raw;
      request.now = apb_start_now;
      apb_start_now = 1'b0;
      ticket = apb_issued;
      apb_issued = apb_issued + 1;
      apb_requests.push_back(request);
      -> apb_request_event;
      wait (apb_done > ticket);
    endtask

    static task reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF);
      apb_request(1'b1, address, data, strobes, 1'b0);
    endtask

    static task reg_read(bit [11:0] address, output bit [31:0] data);
      apb_request(1'b0, address, 0, 0, 1'b0);
      data = apb_read_data;
    endtask

    // Unchecked access, for resets that make the outcome open
    static task apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobes,
                              output bit [31:0] read_data, output bit error);
      apb_request(write, address, data, strobes, 1'b1);
      read_data = apb_read_data;
      error = apb_error;
    endtask

    // PARAMETERS AND WEIGHTS
    static function sr_params random_params(bit full, int width, int height, int weight_limit = 24);
      sr_params p;
      p = new();
      p.full = full;
      p.width = width;
      p.height = height;
      p.shifts[0] = 6;
      p.shifts[1] = 7;
      p.shifts[2] = 7;
      foreach (p.weights[m])
        p.weights[m] = random_range(-weight_limit, weight_limit);
      foreach (p.biases[i, j])
        p.biases[i][j] = random_range(-400, 400);
      foreach (p.slopes[i, j])
        p.slopes[i][j] = random_range(-128, 127);
      return p;
    endfunction

    static task write_params(sr_params p);
      reg_write(A_MODE, p.full);
      reg_write(A_FRAME_SIZE, {5'd0, 11'(p.height), 5'd0, 11'(p.width)});
      reg_write(A_SHIFTS, {20'd0, 4'(p.shifts[2]), 4'(p.shifts[1]), 4'(p.shifts[0])});
      for (int layer = 0; layer < 3; layer++)
        for (int pair_index = 0; pair_index < 2; pair_index++)
          reg_write(A_BIAS1_01 + 12'(8 * layer + 4 * pair_index),
                    {16'(p.biases[layer][2 * pair_index + 1]), 16'(p.biases[layer][2 * pair_index])});
      for (int layer = 0; layer < 2; layer++)
        reg_write(A_SLOPE1 + 12'(4 * layer), {8'(p.slopes[layer][3]), 8'(p.slopes[layer][2]),
                                              8'(p.slopes[layer][1]), 8'(p.slopes[layer][0])});
    endtask

    // Loads the inactive bank, a word at a time, or with split strobes
    static task load_bank(sr_params p, bit split_strobes = 0);
      bit [255:0] word;
      bit [31:0] data;
      bit [31:0] lanes_on;
      bit [3:0] strobes;
      for (int sram = 0; sram < 2; sram++)
        for (int k = 0; k < cycles_per_pixel(lanes); k++) begin
          word = bank_row(p, sram, k);
          for (int d = 0; d < 8; d++) begin
            data = word[32 * d +: 32];
            if (split_strobes && d != 7) begin
              // Each half carries inverted bytes in its masked lanes, so a
              // byte written without its strobe spoils the weight
              strobes = 4'(random_value());
              for (int b = 0; b < 4; b++)
                lanes_on[8 * b +: 8] = {8{strobes[b]}};
              reg_write(A_WEIGHTS + 12'(12'h400 * sram + 12'h20 * k + 4 * d), data ^ ~lanes_on, strobes);
              reg_write(A_WEIGHTS + 12'(12'h400 * sram + 12'h20 * k + 4 * d), data ^ lanes_on, ~strobes);
            end else begin
              reg_write(A_WEIGHTS + 12'(12'h400 * sram + 12'h20 * k + 4 * d), data);
            end
          end
        end
    endtask

    static task commit();
      reg_write(A_CONTROL, 32'h1);
    endtask

    // Settles a COMMIT that met a frame start, from what CONTROL reads
    static task resolve_commit();
      bit [31:0] data;
      sr_frame f;
      if (ambiguous_frame == null)
        return;
      f = ambiguous_frame;
      reg_read(A_CONTROL, data);
      ambiguous_frame = null;
      if (data[0] == 1'b0) begin
        land_commit();
        $display("COMMIT near vin_sof landed at that frame");
      end else begin
        commit_pending = 1'b1;
        $display("COMMIT near vin_sof waits for the next frame");
      end
      if (f.width != active.width || f.height != active.height)
        fail("bench: frame size differs from the one settled by COMMIT");
      prepare_frame(f);
    endtask

    // FRAMES
    static function sr_frame noise_frame(int width, int height);
      sr_frame f;
      f = new(width, height);
      for (int i = 0; i < width * height; i++)
        f.luma[i] = random_range(0, 1023);
      return f;
    endfunction

    static function int min_period(int width);
      return 8 * width + 128;
    endfunction

    static task wait_quiet();
      while (in_flight || lines.size() > 0 || video_queue.size() > 0)
        @(posedge clk);
      repeat (20) @(posedge clk);
    endtask

    static task check_stimulus(sr_frame f);
      int pixels;
      pixels = 4 * f.width * f.height;
      if (!f.params.full)
        return;
      if (f.changed < pixels / 2 || f.saturated > pixels / 5)
        fail($sformatf("bench: residual stimulus is weak (%0d of %0d moved, %0d saturated)", f.changed, pixels, f.saturated));
    endtask

    static task start_up();
      bit [31:0] data;
      bit [31:0] crc;
      bit error;
      reset_registers();

      // CRC model on the check string 123456789
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 9; i++)
        crc = crc_step(crc, 32'h31 + i, 8);
      if (crc !== 32'h0376_E6E7)
        fail($sformatf("bench: CRC model gives %08h for 123456789, expected 0376E6E7", crc));
      foreach (bank_known[b, s, k]) begin
        bank_known[b][s][k] = 1'b0;
        bank_rows[b][s][k] = '0;
      end
      #15;
      output_checks = 1'b1;
      #45;
      presetn = 1'b1;
      core_reset_rise();
      irq_hold = 1'b1;
      repeat (4) @(posedge pclk);
      apb_checks = 1'b1;
      apb_access(1'b0, A_ID, 0, 0, data, error);
      lanes = data[7:0];
      if (error || data[31:8] !== 24'h4253_01 || lanes < 42 || lanes > 56) begin
        fail($sformatf("ID reads %08h", data));
        lanes = 48;
      end
      weight_word_waits = lanes >= 47 ? 16 : 2400;
      irq_hold = 1'b0;
      irq_quiet();
    endtask

    // TESTS
    // HELPERS FOR RUNS

    // Pixel list of a frame with its rows at the given pitch
    static task frame_pixels(sr_frame f, longint first, int period, ref pixel_t pixels [$]);
      build_rows(f, first, period, 0, f.height, pixels);
    endtask

    static task cut_from(ref pixel_t pixels [$], input longint at);
      while (pixels.size() > 0 && pixels[$].at >= at)
        void'(pixels.pop_back());
    endtask

    static task shift_rows(ref pixel_t pixels [$], input int width, input int from_row, input int delta);
      for (int i = from_row * width; i < pixels.size(); i++)
        pixels[i].at = pixels[i].at + delta;
    endtask

    static task send_pixels(sr_frame f, ref pixel_t pixels [$]);
      planned[pixels[0].at] = f;
      push_pixels(pixels);
    endtask

    static function longint next_start(longint last_row, int period);
      longint earliest;
      earliest = last_row + 5 * longint'(period);
      return earliest > clk_edge + 200 ? earliest : clk_edge + 200;
    endfunction

    static task wait_frame_start(longint first);
      wait_edge(first + 2);
      if (current == null || row_start.size() == 0 || row_start[0] != first)
        fail($sformatf("the frame planned at edge %0d did not start", first));
    endtask

    static task prepare(sr_params p, bit load = 1);
      if (load)
        load_bank(p);
      write_params(p);
      commit();
    endtask

    // STATE without OUTPUT_BUSY, which the register model judges on its own
    static task check_state(bit [4:0] expected);
      bit [31:0] data;
      reg_read(A_STATE, data);
      if ((data[4:0] & 5'h1D) !== (expected & 5'h1D))
        fail($sformatf("STATE %02h, the test expects %02h apart from OUTPUT_BUSY", data[4:0], expected));
    endtask

    static task frame_pixels_at(sr_frame f, longint starts [$], ref pixel_t pixels [$]);
      pixel_t p;
      for (int y = 0; y < f.height; y++)
        for (int x = 0; x < f.width; x++) begin
          p.at = starts[y] + 8 * x;
          p.sof = y == 0 && x == 0;
          p.eol = x == f.width - 1;
          p.data = 10'(f.luma[y * f.width + x]);
          pixels.push_back(p);
        end
    endtask

    // WORKLOAD
    static task test_workload();
      sr_params p;
      sr_frame f;
      longint first;
      longint last_row;
      bit [31:0] data;
      real input_rate;
      real output_rate;
      real lag;
      real value;
      int height;
      int w;
      height = 6;
      w = 1920;
      clear_status();
      p = random_params(1, w, height);
      prepare(p);
      read_expect(A_CONTROL, 32'h1);
      f = noise_frame(w, height);
      first = soon(300);
      workload_figures = 1;
      send_frame(f, first, 17600, last_row);

      // State in mid-frame, during output line 2
      wait_edge(first + 4 * 17600 + 4 * w + 256 + 3000);
      reg_read(A_STATE, data);
      if (data[4:0] !== 5'b11011)
        fail($sformatf("STATE %02h in mid-frame, expected 1B", data[4:0]));
      read_expect(A_LINE_PERIOD, 17600);
      read_expect(A_CONTROL, 32'h0);
      expect_status(FRAME_START);
      wait_quiet();
      check_stimulus(f);
      check_state(5'h18);

      // Figures from the port activity
      input_rate = 0.0;
      for (int r = 0; r < height; r++) begin
        value = real'(row_end[r] - row_start[r]) / real'(w - 1);
        if (value > input_rate)
          input_rate = value;
      end
      output_rate = 0.0;
      lag = 0.0;
      if (workload_first_pair.size() != 2 * height)
        fail($sformatf("workload: %0d output lines seen, expected %0d", workload_first_pair.size(), 2 * height));
      for (int line = 0; line < workload_first_pair.size(); line++) begin
        value = real'(workload_last_pair[line] - workload_first_pair[line]) / real'(2 * (w - 1));
        if (value > output_rate)
          output_rate = value;
        if (line % 2 == 0) begin
          value = real'(workload_first_pair[line] - row_start[line / 2]) / 17600.0;
          if (value > lag)
            lag = value;
        end
      end
      $display("FIGURE cycles_per_input_pixel %0.3f", input_rate);
      $display("FIGURE cycles_per_output_pixel %0.3f", output_rate);
      $display("FIGURE output_line_lag %0.4f", lag);
      if (input_rate > 8.0 || output_rate > 2.0 || lag > 4.0)
        fail("workload figures over their limits");
    endtask

    // BICUBIC-ONLY AND MODE SWITCHES
    static task test_bicubic();
      sr_params full_params;
      sr_params bicubic_params;
      sr_frame f;
      longint first;
      longint last_row;
      int period;
      int sizes [5][2] = '{'{96, 6}, '{96, 6}, '{48, 5}, '{96, 6}, '{96, 6}};
      bit modes [5] = '{0, 1, 0, 1, 0};
      clear_status();
      full_params = random_params(1, 96, 6);
      bicubic_params = random_params(0, 96, 6);
      write_params(bicubic_params);
      commit();
      first = soon(300);
      for (int i = 0; i < 5; i++) begin
        f = noise_frame(sizes[i][0], sizes[i][1]);
        period = min_period(sizes[i][0]) + random_range(0, 40);
        send_frame(f, first, period, last_row);
        wait_frame_start(first);
        if (f.params.full !== modes[i])
          fail($sformatf("frame %0d runs with mode %0d", i, f.params.full));
        if (i == 0)
          load_bank(full_params);
        if (i < 4) begin
          if (modes[i + 1]) begin
            full_params.width = sizes[i + 1][0];
            full_params.height = sizes[i + 1][1];
            write_params(full_params);
          end else begin
            reg_write(A_MODE, 0);
            reg_write(A_FRAME_SIZE, {5'd0, 11'(sizes[i + 1][1]), 5'd0, 11'(sizes[i + 1][0])});
          end
          commit();
        end
        read_expect(A_CONTROL, i < 4 ? 32'h1 : 32'h0);
        first = next_start(last_row, period);
      end
      wait_quiet();
    endtask

    // IDLE
    static task test_idle();
      pixel_t pixels [$];
      pixel_t p;
      sr_frame f;
      longint first;
      longint last_row;
      bit [31:0] data;
      read_expect(A_ID, {16'h4253, 8'h01, 8'(lanes)});
      read_expect(A_STATUS, 32'h01);
      check_state(5'h00);
      read_expect(A_LINE_PERIOD, 17600);
      read_expect(A_CONTROL, 32'h0);
      read_expect(A_IRQ_ENABLE, 32'h1F);
      repeat (1000) @(posedge pclk);

      // Pixels without vin_sof are ignored
      first = soon(100);
      for (int i = 0; i < 400; i++) begin
        p.at = first + 8 * i;
        p.sof = 0;
        p.eol = i % 24 == 23;
        p.data = 10'(random_value());
        pixels.push_back(p);
      end
      push_pixels(pixels);
      wait_quiet();
      read_expect(A_STATUS, 32'h01);
      check_state(5'h00);
      clear_status();
      read_expect(A_STATUS, 32'h0);

      // One frame, then idle again with pixels after its last row ignored
      reg_write(A_FRAME_SIZE, {5'd0, 11'd5, 5'd0, 11'd48});
      commit();
      f = noise_frame(48, 5);
      first = soon(200);
      send_frame(f, first, 600, last_row);
      pixels.delete();
      for (int i = 0; i < 48; i++) begin
        p.at = last_row + 600 + 8 * i;
        p.sof = 0;
        p.eol = i == 47;
        p.data = 10'(random_value());
        pixels.push_back(p);
      end
      push_pixels(pixels);
      wait_quiet();
      read_expect(A_STATUS, {26'd0, FRAME_START});
      check_state(5'h10);
      read_expect(A_LINE_PERIOD, 600);
      clear_status();
      repeat (2000) @(posedge pclk);
      reg_read(A_STATE, data);
      read_expect(A_STATUS, 32'h0);
    endtask

    // WEIGHT LOADING IN IDLE AND BICUBIC-ONLY
    static task test_weights_idle();
      sr_params first_params;
      sr_params second_params;
      sr_frame f;
      longint first;
      longint last_row;
      int period;
      bit [255:0] word;
      int k;
      clear_status();
      period = 600;

      // Idle load with split strobes, then a full-load frame
      first_params = random_params(1, 48, 6);
      load_bank(first_params, 1);
      write_params(first_params);
      commit();
      f = noise_frame(48, 6);
      first = soon(200);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      reg_write(A_MODE, 0);
      commit();
      first = next_start(last_row, period);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      if (f.params.full)
        fail("second frame should be bicubic-only");

      // Bicubic-only load of bank 1, where some rows keep staging words from the row before
      second_params = random_params(1, 48, 6);
      for (int sram = 0; sram < 2; sram++)
        for (k = 0; k < cycles_per_pixel(lanes); k++) begin
          word = bank_row(second_params, sram, k);
          for (int d = 0; d < 8; d++)
            if (k % 3 != 2 || d == 0 || d == 7)
              reg_write(A_WEIGHTS + 12'(12'h400 * sram + 12'h20 * k + 4 * d), word[32 * d +: 32]);
        end
      reg_write(A_MODE, 1);
      commit();
      first = next_start(last_row, period);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      if (!f.params.full)
        fail("third frame should be full load");
      wait_quiet();
      check_stimulus(f);

      // Idle load of bank 0 and a full-load frame on it
      second_params = random_params(1, 48, 6);
      load_bank(second_params);
      commit();
      first = soon(200);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_quiet();
      check_state({active_bank, 4'b1000});
    endtask

    // WEIGHT LOADING IN MID-STREAM
    static task test_weights_stream();
      sr_params p;
      sr_params q;
      sr_frame f;
      longint first;
      longint last_row;
      bit [31:0] data;
      int period;
      clear_status();
      period = min_period(48) + 24;
      p = random_params(1, 48, 6);
      prepare(p);

      // Frame 1 on bank 1 while bank 0 loads
      first = soon(200);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      q = random_params(1, 48, 6);
      q.shifts[2] = 6;
      load_bank(q);
      write_params(q);
      commit();
      first = next_start(last_row, period);
      if (clk_edge > last_row + 3 * period)
        $display("note: bank 0 load outlasted frame 1");

      // Frame 2 on bank 0, then a COMMIT whose write meets the next vin_sof
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      if (f.params.shifts[2] != 6)
        fail("frame 2 does not run on the committed parameters");
      reg_write(A_SHIFTS, 32'h0000_0766);
      first = next_start(last_row, period);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);

      // The read-back of frame 2 waits, or it would push the COMMIT past vin_sof
      crc_reads_held = 1'b1;
      wait_edge(first - 40);
      commit();
      wait_edge(first + 4);
      resolve_commit();
      crc_reads_held = 1'b0;

      // Writes refused while COMMIT is pending
      if (!commit_pending)
        commit();
      read_expect(A_CONTROL, 32'h1);
      reg_write(A_MODE, 0);
      reg_write(A_SHIFTS, 32'h0000_0111);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd6, 5'd0, 11'd48});
      reg_write(A_BIAS1_01 + 12'h14, 32'h1234_5678);
      reg_write(A_SLOPE2, 32'h8080_8080);
      reg_write(A_WEIGHTS, 32'hFFFF_FFFF);
      reg_write(A_WEIGHTS + 12'h1C, 32'hFFFF_FFFF);
      reg_write(A_WEIGHTS + 12'h41C, 32'hFFFF_FFFF);
      reg_write(A_IRQ_ENABLE, 32'h3F);
      reg_write(A_IRQ_ENABLE, 32'h1F);
      reg_write(A_STATUS, FRAME_START);
      commit();
      read_expect(A_CONTROL, 32'h1);
      read_expect(A_SHIFTS, 32'h0000_0766);

      // The pending COMMIT lands at the next frame
      wait_quiet();
      first = soon(200);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      read_expect(A_CONTROL, 32'h0);

      // A COMMIT whose setup phase begins after vin_sof waits for the frame after
      reg_write(A_SHIFTS, 32'h0000_0676);
      first = next_start(last_row, period);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_edge(first + 1);
      commit();
      if (f.params.shifts[1] == 7 && f.params.shifts[2] == 6)
        fail("COMMIT after vin_sof landed at that frame");
      read_expect(A_CONTROL, 32'h1);
      first = next_start(last_row, period);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      read_expect(A_CONTROL, 32'h0);
      wait_quiet();
      check_stimulus(f);
    endtask

    // CORE RESET ALONE
    static task test_core_reset();
      sr_params p;
      sr_params q;
      sr_frame f;
      pixel_t pixels [$];
      pixel_t pixel;
      longint first;
      longint last_row;
      bit [31:0] data;
      bit [255:0] word;
      bit error;
      int period;
      int row_index;
      clear_status();
      period = 560;
      p = random_params(1, 48, 6);
      q = random_params(1, 48, 6);
      prepare(p);

      // Frame 0 on bank 1, then bank 0 loaded in idle
      first = soon(200);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_quiet();
      load_bank(q);

      // Frame 1 on bank 1. One row of bank 0 is written again with the same words,
      // and the core is reset in mid-handshake of its last word while a line is sent.
      first = soon(200);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_edge(first + 3 * period);
      row_index = 3;
      word = bank_row(q, 0, row_index);
      for (int d = 0; d < 7; d++)
        reg_write(A_WEIGHTS + 12'(12'h20 * row_index + 4 * d), word[32 * d +: 32]);
      while (lines.size() == 0 || clk_edge != lines[0].start + 5)
        @(posedge clk);
      fork
        apb_access(1'b1, A_WEIGHTS + 12'(12'h20 * row_index + 28), word[255:224], 4'hF, data, error);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #3.1;
          core_reset_fall();
        end
      join
      $display("weight write met by the core reset ended with PSLVERR %b", error);
      if (lines_cut == 0)
        fail("bench: the core reset missed the output lines");

      // Accesses during the reset end with PSLVERR
      repeat (2) @(posedge pclk);
      apb_access(1'b0, A_STATUS, 0, 0, data, error);
      if (error !== 1'b1 || data !== 0)
        fail($sformatf("read during core reset: PSLVERR %b data %08h", error, data));
      apb_access(1'b1, A_IRQ_ENABLE, 32'h0, 4'hF, data, error);
      if (error !== 1'b1)
        fail("write during core reset did not end with PSLVERR");
      #20;
      core_reset_rise();

      // A vin_sof on the third edge after the reset is ignored with its frame
      for (int i = 0; i < 96; i++) begin
        pixel.at = rise_edge + 3 + 8 * i;
        pixel.sof = i == 0;
        pixel.eol = i % 48 == 47;
        pixel.data = 10'(random_value());
        pixels.push_back(pixel);
      end
      push_pixels(pixels);

      // Access in the first pclk cycle after the reset
      @(posedge pclk);
      apb_start_now = 1'b1;
      apb_access(1'b0, A_IRQ_ENABLE, 0, 0, data, error);
      if (!error && data !== 32'h1F)
        fail($sformatf("IRQ_ENABLE reads %08h just after the core reset", data));
      $display("read in the first cycle after the core reset: PSLVERR %b", error);

      // Reset values
      repeat (4) @(posedge pclk);
      read_expect(A_STATUS, 32'h01);
      check_state(5'h00);
      read_expect(A_CONTROL, 32'h0);
      read_expect(A_LINE_PERIOD, 17600);
      read_expect(A_IRQ_ENABLE, 32'h1F);
      read_expect(A_MODE, 32'h0);
      read_expect(A_FRAME_SIZE, 32'h0438_0780);
      read_expect(A_SHIFTS, 32'h0);
      for (int i = 0; i < 8; i++)
        read_expect(A_BIAS1_01 + 12'(4 * i), 32'h0);
      clear_status();

      // The staging word is clear: a last word alone writes zeros elsewhere
      reg_write(A_WEIGHTS + 12'h1C, 32'h0102_0304);
      for (int k = 1; k < cycles_per_pixel(lanes); k++) begin
        word = bank_row(p, 0, k);
        for (int d = 0; d < 8; d++)
          reg_write(A_WEIGHTS + 12'(12'h20 * k + 4 * d), word[32 * d +: 32]);
      end
      for (int k = 0; k < cycles_per_pixel(lanes); k++) begin
        word = bank_row(p, 1, k);
        for (int d = 0; d < 8; d++)
          reg_write(A_WEIGHTS + 12'(12'h400 + 12'h20 * k + 4 * d), word[32 * d +: 32]);
      end
      write_params(p);
      commit();
      wait_quiet();
      first = soon(200);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);

      // Frame 3 on bank 0 shows the interrupted row written at most once
      commit();
      first = next_start(last_row, period);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_quiet();
      check_state(5'h08);

      // Core resets alone in mid-frame clear OUTPUT_CRC and OUTPUT_FRAMES
      check_output_crc();
      read_expect(A_OUTPUT_FRAMES, 32'h2);
      reset_in_line_zero(period, A_OUTPUT_CRC);
      read_expect(A_OUTPUT_FRAMES, 32'h0);
      read_expect(A_OUTPUT_CRC, 32'h0);
      clear_status();
      reg_write(A_FRAME_SIZE, {5'd0, 11'd6, 5'd0, 11'd48});
      commit();
      first = soon(200);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_quiet();
      check_output_crc();
      read_expect(A_OUTPUT_FRAMES, 32'h1);
      read_expect(A_OUTPUT_CRC, f.signature());
      reset_in_line_zero(period, A_OUTPUT_FRAMES);
      read_expect(A_OUTPUT_CRC, 32'h0);
      read_expect(A_OUTPUT_FRAMES, 32'h0);
    endtask

    // Sends a 48x6 frame on the active parameters, resets the core 40 edges
    // into its output line 0, and reads one register in the first cycle after
    static task reset_in_line_zero(int period, bit [11:0] address);
      sr_frame f;
      longint first;
      longint last_row;
      bit [31:0] data;
      bit error;
      first = soon(200);
      f = noise_frame(48, 6);
      send_frame(f, first, period, last_row);
      wait_edge(first + 3 * period + 4 * 48 + 256 + 40);
      core_reset_fall();
      #50;
      core_reset_rise();
      @(posedge pclk);
      apb_start_now = 1'b1;
      apb_access(1'b0, address, 0, 0, data, error);
      $display("read of %03h in the first cycle after the core reset: PSLVERR %b data %08h", address, error, data);
      if (!error && data !== 0)
        fail($sformatf("%03h reads %08h just after the core reset", address, data));
      repeat (4) @(posedge pclk);
    endtask

    // APB RESET ALONE
    static task test_apb_reset();
      sr_params p;
      sr_params q;
      sr_frame f;
      longint first;
      longint last_row;
      bit [31:0] data;
      bit [255:0] word;
      bit error;
      int period;
      period = 1000;
      p = random_params(1, 96, 8);
      q = random_params(1, 96, 8);
      prepare(p);
      first = soon(200);
      f = noise_frame(96, 8);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);

      // IRQ_ENABLE write cut by presetn in mid-handshake, then an access in the first cycle after
      wait_edge(first + 4 * period + 200);
      fork
        apb_access(1'b1, A_IRQ_ENABLE, 32'h1B, 4'hF, data, error);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #2.0;
          apb_reset_fall();
        end
      join
      irq_enable = 6'h1B;
      #50;
      apb_reset_rise();
      @(posedge pclk);
      apb_start_now = 1'b1;
      apb_access(1'b0, A_IRQ_ENABLE, 0, 0, data, error);
      if (error !== 1'b0 || data !== 32'h1B)
        fail($sformatf("IRQ_ENABLE after the APB reset: PSLVERR %b data %08h, expected 0000001B", error, data));
      if (access_waits > REGISTER_WAITS)
        fail($sformatf("first access after the APB reset took %0d wait states", access_waits));

      // Weight write cut the same way, then a write in the first cycle after
      wait_edge(first + 5 * period + 300);
      word = bank_row(q, 1, 2) ^ {32{8'h5A}};
      for (int d = 0; d < 7; d++)
        reg_write(A_WEIGHTS + 12'(12'h400 + 12'h40 + 4 * d), word[32 * d +: 32]);
      fork
        apb_access(1'b1, A_WEIGHTS + 12'(12'h400 + 12'h40 + 28), word[255:224], 4'hF, data, error);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #1.3;
          apb_reset_fall();
        end
      join
      apply_write(A_WEIGHTS + 12'(12'h400 + 12'h40 + 28), word[255:224], 4'hF, access_setup);
      #45;
      apb_reset_rise();
      @(posedge pclk);
      apb_start_now = 1'b1;
      apb_access(1'b1, A_IRQ_ENABLE, 32'h1F, 4'hF, data, error);
      if (error !== 1'b0)
        fail("write in the first cycle after the APB reset ended with PSLVERR");
      irq_enable = 6'h1F;
      irq_quiet();

      // Core state kept, and the rest of bank 0 around the interrupted row
      read_expect(A_STATUS, {26'd0, FRAME_START | CORE_RESET});
      read_expect(A_MODE, 32'h1);
      read_expect(A_FRAME_SIZE, {5'd0, 11'd8, 5'd0, 11'd96});
      read_expect(A_SHIFTS, 32'h0000_0776);
      for (int sram = 0; sram < 2; sram++)
        for (int k = 0; k < cycles_per_pixel(lanes); k++)
          if (sram == 0 || k != 2) begin
            word = bank_row(q, sram, k);
            for (int d = 0; d < 8; d++)
              reg_write(A_WEIGHTS + 12'(12'h400 * sram + 12'h20 * k + 4 * d), word[32 * d +: 32]);
          end
      write_params(q);
      commit();
      first = next_start(last_row, period);
      f = noise_frame(96, 8);
      send_frame(f, first, period, last_row);

      // APB resets alone in mid-frame keep frame 1's OUTPUT_CRC and OUTPUT_FRAMES
      wait_edge(first + 3 * period);
      check_output_crc();
      read_expect(A_OUTPUT_FRAMES, 32'h1);
      apb_reset_in_frame(A_OUTPUT_CRC, output_crc);
      wait_edge(first + 4 * period);
      apb_reset_in_frame(A_OUTPUT_FRAMES, 32'h1);
      wait_quiet();
      check_stimulus(f);
      check_output_crc();
      read_expect(A_OUTPUT_FRAMES, 32'h2);
      read_expect(A_OUTPUT_CRC, f.signature());
    endtask

    // APB reset with no access in flight, and a read in the first cycle after
    static task apb_reset_in_frame(bit [11:0] address, bit [31:0] expected);
      bit [31:0] data;
      bit error;
      apb_reset_fall();
      #50;
      apb_reset_rise();
      @(posedge pclk);
      apb_start_now = 1'b1;
      apb_access(1'b0, address, 0, 0, data, error);
      if (error !== 1'b0 || data !== expected)
        fail($sformatf("%03h after the APB reset: PSLVERR %b data %08h, expected %08h", address, error, data, expected));
    endtask

    // STREAM ERRORS
    static task error_frame(int width, int height, int period, int kind, bit [5:0] bits);
      sr_frame f;
      sr_frame g;
      pixel_t pixels [$];
      pixel_t second [$];
      longint first;
      longint cut;
      int index;
      f = noise_frame(width, height);
      first = soon(200);
      frame_pixels(f, first, period, pixels);
      case (kind)
        0: begin                                   // vin_sof in row 4, during a sent line
          cut = first + 4 * period + 8 * 30;
          cut_from(pixels, cut);
          g = noise_frame(width, height);
          frame_pixels(g, cut, period, second);
          send_pixels(f, pixels);
          send_pixels(g, second);
        end
        1: begin                                   // vin_sof in the second flush row
          cut = first + longint'(height + 1) * period + 100;
          g = noise_frame(width, height);
          frame_pixels(g, cut, period, second);
          send_pixels(f, pixels);
          send_pixels(g, second);
        end
        2: begin                                   // a pixel 7 cycles after the one before
          index = 4 * width + 30;
          pixels[index].at = pixels[index].at - 1;
          send_pixels(f, pixels);
        end
        3: begin                                   // a pixel missing in a line
          index = 2 * width + 10;
          pixels.delete(index);
          send_pixels(f, pixels);
        end
        4: begin                                   // vin_eol on an inner column
          pixels[width + 20].eol = 1;
          send_pixels(f, pixels);
        end
        5: begin                                   // no vin_eol on the last column
          pixels[4 * width - 1].eol = 0;
          send_pixels(f, pixels);
        end
        6: begin                                   // 135 cycles of blanking
          shift_rows(pixels, width, 4, -(period - 8 * (width - 1) - 135));
          send_pixels(f, pixels);
        end
        7: begin                                   // short blanking with vin_eol on column 0
          shift_rows(pixels, width, 3, -(period - 8 * (width - 1) - 100));
          pixels[3 * width].eol = 1;
          send_pixels(f, pixels);
        end
        8: begin                                   // 136 cycles of blanking is legal
          for (int r = 1; r < height; r++)
            shift_rows(pixels, width, r, -(period - 8 * (width - 1) - 136));
          send_pixels(f, pixels);
        end
        9: begin                                   // a pixel missing while its line is sent
          index = 3 * width + 400;
          pixels.delete(index);
          send_pixels(f, pixels);
        end
      endcase
      wait_quiet();
      expect_status(bits | FRAME_START);
      clear_status();
    endtask

    // Weight row write at an abort
    // Word 7 reaches the clk side just after a missing pixel abandons a
    // full-load frame in mid-slot. Its SRAM write must still come within two
    // slots, so it may take at most three wait states more than word 6 (two
    // pclk cycles for 16 clk cycles, one for synchronizer phase).
    static task abort_weight_write(sr_params p, int period);
      sr_frame f;
      pixel_t pixels [$];
      longint first;
      longint lost;
      bit [255:0] word;
      bit [11:0] address;
      int index;
      int reference;
      f = noise_frame(p.width, p.height);
      first = soon(200);
      frame_pixels(f, first, period, pixels);
      index = 2 * p.width + 10;
      lost = pixels[index].at;
      pixels.delete(index);
      send_pixels(f, pixels);
      word = bank_row(p, 1, 2);
      address = A_WEIGHTS + 12'h400 + 12'h40;
      for (int d = 0; d < 6; d++)
        reg_write(address + 12'(4 * d), word[32 * d +: 32]);
      wait_edge(lost - 200);
      reg_write(address + 12'h18, word[223:192]);
      reference = access_waits;
      wait_edge(lost - 16);
      reg_write(address + 12'h1C, word[255:224]);
      if (lanes >= 47 && access_waits > reference + 3)
        fail($sformatf("weight row write at an abort took %0d wait states, word 6 took %0d", access_waits, reference));
      wait_quiet();
      expect_status(ERR_PACE | FRAME_START);
      clear_status();
    endtask

    // Aborts around the first pair of a line
    // Each offset gets a frame of its own, aborted from a number of edges
    // before the first pair of the line up to its edge. Line 0 is cut by an
    // early row 4 (ERR_BLANK), line 1 by an early or missing pixel of row 4
    // (ERR_PACE). A pixel goes missing where the abort falls on its column.
    static task abort_near_line(int width, int height, int period, int index, int earliest);
      sr_frame f;
      pixel_t pixels [$];
      out_line line;
      longint first;
      longint row_four;
      longint due;
      longint e;
      int column;
      bit sent;
      bit [5:0] bits;
      string cause;
      string outcome;
      for (int offset = -earliest; offset <= 0; offset++) begin
        f = noise_frame(width, height);
        first = soon(200);
        row_four = first + 4 * longint'(period);
        due = first + 3 * longint'(period) + 4 * width + 256 + (index == 1 ? period / 2 : 0);
        e = due + offset;
        pixels.delete();
        frame_pixels(f, first, period, pixels);

        // Abort at edge e
        if (index == 0) begin
          if (e <= row_four - period + 8 * (width - 1) || e - (row_four - period + 8 * (width - 1)) >= 136)
            fail("bench: line 0 is not due in the short blanking before row 4");
          shift_rows(pixels, width, 4, int'(e - row_four));
          bits = ERR_BLANK;
          cause = "early row";
        end else begin
          column = int'((e - row_four + 7) / 8);
          if (e <= row_four || column >= width - 1)
            fail("bench: line 1 is not due inside row 4");
          if (row_four + 8 * column == e) begin
            pixels.delete(4 * width + column);
            cause = "missing pixel";
          end else begin
            pixels[4 * width + column].at = e;
            cause = "early pixel";
          end
          bits = ERR_PACE;
        end
        cut_from(pixels, e + 64);
        send_pixels(f, pixels);

        // The line as scheduled at the start of row 3
        wait_edge(row_four - period + 2);
        line = null;
        foreach (lines[i])
          if (lines[i].frame == f && lines[i].index == index)
            line = lines[i];
        if (line == null || line.start != due) begin
          fail($sformatf("bench: line %0d not scheduled at edge %0d", index, due));
          return;
        end
        wait_quiet();
        expect_status(bits | FRAME_START);
        clear_status();

        // Outcome at this offset
        sent = line.first_pair >= 0;
        if (sent)
          outcome = "sent";
        else
          outcome = "not sent";
        $display("abort %0d edges before the first pair of line %0d (%s): line %s", -offset, index, cause, outcome);
        if (sent && line.last_pair != due + 4 * (width - 1))
          fail($sformatf("line %0d, abort %0d edges before its first pair: line ended at edge %0d", index, -offset, line.last_pair));
        if (sent != (-offset <= STARTED_WITHIN))
          fail($sformatf("line %0d, abort %0d edges before its first pair: line %s", index, -offset, outcome));
      end
    endtask

    // Aborts around the last pair of a frame
    // A vin_sof abandons each of three 24x4 frames on the edge before, at and
    // after the last pair of its last line, and starts the next frame. A line
    // period of 1000 cycles keeps that pair inside the frame's flight. The
    // frame must load from the edge of its last pair on, and the fourth frame
    // ends normally.
    static task abort_near_last_pair();
      sr_frame frames [4];
      pixel_t pixels [$];
      out_line line;
      longint first [4];
      longint last_pair [4];
      int offsets [3] = '{-1, 0, 1};
      string names [3] = '{"1 edge before", "at", "1 edge after"};
      string outcome;
      int period;
      int count;
      bit [31:0] data;
      period = 1000;
      reg_write(A_MODE, 0);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd4, 5'd0, 11'd24});
      commit();
      count = output_frames;
      first[0] = soon(200);
      for (int k = 0; k < 4; k++) begin
        frames[k] = noise_frame(24, 4);
        last_pair[k] = first[k] + 6 * period + 4 * 24 + 256 + period / 2 + 4 * 23;
        if (k < 3)
          first[k + 1] = last_pair[k] + offsets[k];
        pixels.delete();
        frame_pixels(frames[k], first[k], period, pixels);
        send_pixels(frames[k], pixels);
      end
      for (int k = 0; k < 4; k++) begin
        wait_edge(first[k] + 3 * period + 2);
        line = null;
        foreach (lines[i])
          if (lines[i].frame == frames[k] && lines[i].index == 7)
            line = lines[i];
        if (line == null || line.start + 4 * 23 != last_pair[k])
          fail($sformatf("bench: last pair of frame %0d not scheduled at edge %0d", k, last_pair[k]));
        wait_edge(last_pair[k] + 24);
        reg_read(A_OUTPUT_FRAMES, data);
        outcome = data == count ? "not loaded" : (data == count + 1 ? "loaded" : "wrong count");
        if (k == 3 || offsets[k] >= 0)
          count = count + 1;
        if (k == 3) begin
          if (data !== count)
            fail($sformatf("frame without abort: OUTPUT_FRAMES %0d, the test expects %0d", data, count));
        end else begin
          $display("abort %s the last pair: OUTPUT_FRAMES %0d, frame %s", names[k], data, outcome);
          if (data !== count)
            fail($sformatf("abort %s the last pair: OUTPUT_FRAMES %0d, the test expects %0d", names[k], data, count));
        end
        reg_read(A_OUTPUT_CRC, data);
      end
      wait_quiet();
      expect_status(ERR_SOF | FRAME_START);
      clear_status();
    endtask

    static task test_stream_errors();
      sr_params p;
      int period;
      clear_status();
      p = random_params(1, 48, 6);
      prepare(p);
      period = 560;
      error_frame(48, 6, period, 0, ERR_SOF);
      error_frame(48, 6, period, 1, ERR_SOF);
      error_frame(48, 6, period, 2, ERR_PACE);
      error_frame(48, 6, period, 3, ERR_PACE);
      error_frame(48, 6, period, 4, ERR_PACE);
      error_frame(48, 6, period, 5, ERR_PACE);
      error_frame(48, 6, period, 6, ERR_BLANK);
      error_frame(48, 6, period, 7, ERR_BLANK | ERR_PACE);
      error_frame(48, 6, period, 8, 6'h00);
      abort_weight_write(p, period);
      abort_near_line(48, 6, min_period(48) + 1, 0, 12);
      abort_near_line(48, 6, min_period(48) + 1, 1, 12);

      // Periods that put a missing pixel 3 and 2 edges before line 1
      abort_near_line(48, 6, min_period(48) + 10, 1, 4);
      abort_near_line(48, 6, min_period(48) + 12, 1, 4);
      abort_near_last_pair();

      // A wide frame for a line cut in mid-send
      p.width = 480;
      p.height = 4;
      load_bank(p);
      write_params(p);
      commit();
      error_frame(480, 4, 8 * 480 + 200, 9, ERR_PACE);
    endtask

    // LOST SOURCE
    static task test_lost_source();
      sr_params p;
      sr_frame f;
      sr_frame g;
      pixel_t pixels [$];
      pixel_t second [$];
      longint first;
      longint last_row;
      longint lost_at;
      longint starts [$];
      bit [31:0] data;
      int period;
      int long_period;
      clear_status();

      // Rows held back one cycle short of 2P, so that the period grows past 16 bits
      reg_write(A_FRAME_SIZE, {5'd0, 11'd4, 5'd0, 11'd24});
      commit();
      f = noise_frame(24, 4);
      starts.delete();
      starts.push_back(soon(200));
      long_period = 17600;
      for (int r = 1; r < 3; r++) begin
        long_period = 8 * 23 + 2 * long_period - 1;
        starts.push_back(starts[r - 1] + long_period);
      end
      starts.push_back(starts[2] + 1000);
      frame_pixels_at(f, starts, pixels);
      send_pixels(f, pixels);
      wait_edge(starts[2] + 400);
      read_expect(A_LINE_PERIOD, long_period);
      wait_quiet();
      expect_status(FRAME_START);
      clear_status();
      pixels.delete();

      period = 600;
      p = random_params(1, 48, 8);
      prepare(p);

      // Frame 0 on bank 1, then bank 0 loaded in idle
      f = noise_frame(48, 8);
      first = soon(200);
      send_frame(f, first, period, last_row);
      wait_quiet();
      load_bank(p);
      clear_status();

      // The source stops after row 4 with a COMMIT pending
      f = noise_frame(48, 8);
      first = soon(200);
      frame_pixels(f, first, period, pixels);
      cut_from(pixels, first + 5 * period);
      send_pixels(f, pixels);
      wait_frame_start(first);
      reg_write(A_SHIFTS, 32'h0000_0667);
      commit();
      lost_at = first + 4 * period + 8 * 47 + 2 * period;
      wait_edge(lost_at - 400);
      check_state({active_bank, 4'b1001});
      wait_edge(lost_at + 400);
      check_state({active_bank, 4'b1000});
      expect_status(ERR_LOST | FRAME_START);
      clear_status();
      read_expect(A_CONTROL, 32'h1);

      // A source that comes back, with a row gap one cycle short of 2P and
      // the longer pitch kept, so that output lines keep their order
      f = noise_frame(48, 8);
      first = soon(200);
      pixels.delete();
      starts.delete();
      for (int r = 0; r < 3; r++)
        starts.push_back(first + r * period);
      long_period = 8 * 47 + 2 * period - 1;
      for (int r = 3; r < 8; r++)
        starts.push_back(starts[2] + longint'(r - 2) * long_period);
      frame_pixels_at(f, starts, pixels);
      send_pixels(f, pixels);
      wait_frame_start(first);
      read_expect(A_CONTROL, 32'h0);
      wait_quiet();
      expect_status(FRAME_START);
      clear_status();

      // A source that stops and comes back early with a new frame
      f = noise_frame(48, 8);
      g = noise_frame(48, 8);
      first = soon(200);
      pixels.delete();
      frame_pixels(f, first, period, pixels);
      cut_from(pixels, first + 3 * period);
      frame_pixels(g, first + 2 * period + 8 * 47 + 2 * period - 30, period, second);
      send_pixels(f, pixels);
      send_pixels(g, second);
      wait_quiet();
      expect_status(ERR_SOF | FRAME_START);
      clear_status();

      // Row 4 one cycle short of a lost source, then a shorter period from
      // row 5. Line 3 meets its deadline, S(5) + 252, wherever that comes
      // before half the long period after line 2, so line 4 is on time,
      // every line goes out whole, and every frame loads.
      long_period = 8 * 47 + 2 * period - 1;
      late_row_frame(period, long_period, long_period / 2 + 4 * 48 + 4);
      late_row_frame(period, long_period, long_period / 2 + 4 * 48 + 3);
      late_row_frame(period, long_period, 1000);
      late_row_frame(period, long_period, period);
      late_row_frame(period, long_period, 1000);
      late_row_frame(period, long_period, 900);
      late_row_frame(period, long_period, 1000);
    endtask

    // A 48x8 frame with rows 0 to 4 at the given periods and rows 5 to 7 at
    // short_period
    static task late_row_frame(int period, int long_period, int short_period);
      sr_frame f;
      pixel_t pixels [$];
      longint starts [$];
      int frames;
      int offset;
      f = noise_frame(48, 8);
      starts.push_back(soon(200));
      for (int r = 1; r < 8; r++)
        starts.push_back(starts[r - 1] + (r < 4 ? period : (r == 4 ? long_period : short_period)));
      frame_pixels_at(f, starts, pixels);
      frames = output_frames;
      send_pixels(f, pixels);
      wait_quiet();
      offset = short_period + 252 - 4 * 48 - 256;
      if (offset > long_period / 2)
        offset = long_period / 2;
      $display("48x8 frame with a period of %0d after %0d: line 3 at F(1) + %0d, line 4 %0d late, OUTPUT_FRAMES %0d to %0d",
               short_period, long_period, f.odd_first.exists(1) ? f.odd_first[1] - starts[4] - 4 * 48 - 256 : -1,
               f.late.exists(2) ? f.late[2] : 0, frames, output_frames);
      check_odd(f, starts, 1, offset);
      if (f.late.size() != 0)
        fail($sformatf("bench: a row of the frame with a period of %0d after %0d is held", short_period, long_period));
      if (f.rows_dropped != 0 || output_frames != 16'(frames + 1))
        fail($sformatf("bench: the frame with a period of %0d after %0d loads %0d times, the test expects 1",
                       short_period, long_period, 16'(output_frames - frames)));
      check_output_crc();
      expect_status(FRAME_START);
      clear_status();
    endtask

    // SHORT ROWS AND HELD STARTS
    // A 960x8 frame at the shortest period but for row 4, and the pairs of
    // line 3 that carry a later row's pixels (none since the deadlines)
    static task wide_frame(bit full, int long_period, int rewritten);
      sr_params p;
      sr_frame f;
      sr_frame reference;
      pixel_t pixels [$];
      longint starts [$];
      int periods [$];
      int frames;
      int changed;
      p = random_params(full, 960, 8);
      prepare(p);
      for (int r = 1; r < 8; r++)
        periods.push_back(r == 4 ? long_period : 8 * 960 + 128);
      f = noise_frame(960, 8);
      periods_frame(f, periods, starts, pixels);
      frames = output_frames;
      send_pixels(f, pixels);
      wait_frame_start(starts[0]);
      reference = new(960, 8);
      reference.luma = f.luma;
      reference.compute(f.params);
      wait_quiet();
      changed = 0;
      for (int x = 0; x < 960; x++)
        if (f.pair(3, x) != reference.pair(3, x))
          changed = changed + 1;
      $display("960x8 frame, full %0d, row 4 at %0d: line 3 starts at edge %0d, row 6 at %0d, %0d pairs rewritten",
               full, long_period, starts[4] + 4 * 960 + 256 + long_period / 2, starts[6], changed);
      if (changed != rewritten)
        fail($sformatf("bench: line 3 of the 960x8 frame has %0d pairs of row 3, the test expects %0d", changed, rewritten));
      if (output_frames != 16'(frames + 1))
        fail("bench: the 960x8 frame did not load");
      check_output_crc();
    endtask

    // Row starts from the periods between rows
    static task periods_frame(sr_frame f, int periods [$], output longint starts [$], ref pixel_t pixels [$]);
      starts.delete();
      starts.push_back(soon(200));
      foreach (periods[i])
        starts.push_back(starts[i] + periods[i]);
      frame_pixels_at(f, starts, pixels);
    endtask

    // Lateness of every output row against figures worked out by hand
    static task check_late(sr_frame f, int expected [$], string name);
      int seen;
      foreach (expected[r]) begin
        seen = f.late.exists(r) ? f.late[r] : 0;
        if (seen != expected[r])
          fail($sformatf("bench: %s frame, output row %0d held %0d edges, the test expects %0d", name, r, seen, expected[r]));
      end
    endtask

    // HELD STARTS ACROSS FRAMES
    // Within a frame that keeps the input rules no start is held. A 48x13
    // frame at a period of 600 that starts 4P + delta after the last row of a
    // 960x4 frame at 7,808 (no ERR_SOF) finds that frame's line 7 still
    // leaving, so its row 0 is held by 1,788 - delta edges and each later row
    // by 208 fewer. The held frame is bicubic-only, because the weight bank
    // cannot be loaded in the time the frame before is in flight.
    static task held_pair(int delta, output sr_frame a, output sr_frame b, output longint starts [$],
                          ref pixel_t pixels [$]);
      sr_params p;
      longint first;
      longint last_row;
      p = random_params(1, 960, 4);
      prepare(p);
      a = noise_frame(960, 4);
      first = soon(200);
      send_frame(a, first, min_period(960), last_row);
      wait_frame_start(first);
      p = random_params(0, 48, 13);
      prepare(p, 0);
      b = noise_frame(48, 13);
      starts.delete();
      starts.push_back(last_row + 4 * longint'(min_period(960)) + delta);
      for (int r = 1; r < 13; r++)
        starts.push_back(starts[r - 1] + 600);
      pixels.delete();
      frame_pixels_at(b, starts, pixels);
    endtask

    // Waits for the edge, which must fall while line 0 of frame b is held and
    // the last line of frame a is leaving
    static task wait_held(sr_frame a, sr_frame b, longint starts [$], int offset);
      longint nominal;
      bit held;
      nominal = starts[3] + 4 * b.width + 256;
      wait_edge(nominal + offset);
      held = 0;
      foreach (lines[i])
        if (lines[i].frame == b && lines[i].index == 0 && lines[i].start > clk_edge + RESET_STOP && i > 0 &&
            lines[0].frame == a && lines[0].index == 2 * a.height - 1 && lines[0].start <= clk_edge)
          held = 1;
      if (!held)
        fail($sformatf("bench: line 0 of the 48x13 frame is not held at edge %0d", clk_edge));
    endtask

    static task test_short_rows();
      sr_params p;
      sr_frame a;
      sr_frame f;
      sr_frame g;
      pixel_t pixels [$];
      pixel_t pixel;
      longint starts [$];
      longint cut;
      bit [31:0] data;
      bit error;
      int short_rows [$];
      int limit_rows [$];
      int beyond_rows [$];
      int on_time [$];
      int late_held [$];
      int late_limit [$];
      int late_beyond [$];
      int frames;
      clear_status();

      // Row 4 at 2300 after 1000, then eight rows at 600. Line 3 meets its
      // deadline at S(5) + 252, F(1) + 404, so no row is held.
      short_rows = '{600, 600, 1000, 2300, 600, 600, 600, 600, 600, 600, 600, 600};
      limit_rows = '{600, 600, 600, 1575, 2333, 600, 600, 600, 600, 600, 600, 600};
      beyond_rows = '{600, 600, 600, 1575, 2334, 600, 600, 600, 600, 600, 600, 600};
      on_time = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      late_held = '{746, 538, 330, 122, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      late_limit = '{762, 554, 346, 138, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      late_beyond = '{0, 163, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      p = random_params(1, 48, 13);
      prepare(p);

      f = noise_frame(48, 13);
      periods_frame(f, short_rows, starts, pixels);
      frames = output_frames;
      send_pixels(f, pixels);
      wait_quiet();
      check_late(f, on_time, "short row");
      check_odd(f, starts, 0, 500);
      check_odd(f, starts, 1, 404);
      check_odd(f, starts, 2, 300);
      if (f.rows_dropped != 0 || output_frames != 16'(frames + 1))
        fail("bench: the frame of short rows did not load");
      check_output_crc();

      // A frame on time after it
      f = noise_frame(48, 13);
      pixels.delete();
      periods_frame(f, '{600, 600, 600, 600, 600, 600, 600, 600, 600, 600, 600, 600}, starts, pixels);
      send_pixels(f, pixels);
      wait_quiet();
      check_late(f, on_time, "steady");
      check_output_crc();
      expect_status(FRAME_START);
      clear_status();

      // A frame 4P + 1,042 after a 960x4 frame: rows 0 and 1 are held at once
      frames = output_frames;
      held_pair(1042, a, f, starts, pixels);
      send_pixels(f, pixels);
      wait_quiet();
      check_late(f, late_held, "held");
      if (f.rows_dropped != 0 || output_frames != 16'(frames + 2))
        fail("bench: the held frame or the frame before it did not load");
      check_output_crc();
      expect_status(FRAME_START);
      clear_status();

      // Early vin_sof while line 0 is held and the 960x4 frame's line 7 is
      // leaving. The abort abandons both output frames, and only the new frame
      // loads.
      frames = output_frames;
      held_pair(1042, a, f, starts, pixels);
      g = noise_frame(48, 13);
      cut = starts[3] + 4 * 48 + 256 + 680;
      cut_from(pixels, cut);
      send_pixels(f, pixels);
      pixels.delete();
      build_rows(g, cut, 600, 0, 13, pixels);
      send_pixels(g, pixels);
      wait_held(a, f, starts, 650);
      wait_quiet();
      if (output_frames != 16'(frames + 1) || f.late.exists(0) == 0)
        fail("bench: after the abort of a held line only the new frame may load");
      check_output_crc();
      expect_status(ERR_SOF | FRAME_START);
      clear_status();

      // APB reset alone while line 0 is held, which the video path must not
      // notice. It comes before the 960x4 frame loads.
      frames = output_frames;
      held_pair(1042, a, f, starts, pixels);
      send_pixels(f, pixels);
      wait_held(a, f, starts, 100);
      apb_reset_in_frame(A_OUTPUT_FRAMES, 32'(frames));
      wait_quiet();
      check_late(f, late_held, "APB reset");
      if (output_frames != 16'(frames + 2))
        fail("bench: the frames with an APB reset while a line is held did not load");
      check_output_crc();
      expect_status(FRAME_START);
      clear_status();

      // Core reset while line 0 is held and the 960x4 frame's line 7 is leaving
      held_pair(1042, a, f, starts, pixels);
      send_pixels(f, pixels);
      wait_held(a, f, starts, 650);
      lines_cut = 0;
      core_reset_fall();
      if (lines_cut != 1)
        fail($sformatf("bench: the core reset met %0d lines in progress, the test expects line 7 alone", lines_cut));
      #50;
      core_reset_rise();

      // The first pixel after the reset starts a frame, which a missing pixel ends
      g = new(1920, 1080);
      g.partial = 1;
      pixels.delete();
      for (int i = 0; i < 6; i++) begin
        pixel.at = rise_edge + 4 + 8 * i;
        pixel.sof = i == 0;
        pixel.eol = 0;
        pixel.data = 10'd0;
        pixels.push_back(pixel);
      end
      send_pixels(g, pixels);

      // Access in the first pclk cycle after the reset
      @(posedge pclk);
      apb_start_now = 1'b1;
      apb_access(1'b0, A_OUTPUT_FRAMES, 0, 0, data, error);
      $display("read of OUTPUT_FRAMES in the first cycle after the core reset: PSLVERR %b data %08h", error, data);
      if (!error && data !== 0)
        fail($sformatf("OUTPUT_FRAMES reads %08h just after the core reset", data));
      wait_quiet();
      expect_status(CORE_RESET | FRAME_START | ERR_PACE);
      clear_status();

      // The recurrence starts again from the reset
      frames = output_frames;
      held_pair(1042, a, f, starts, pixels);
      send_pixels(f, pixels);
      wait_quiet();
      check_late(f, late_held, "after the core reset");
      if (output_frames != 16'(frames + 2))
        fail("bench: the frames after the core reset did not load");
      check_output_crc();
      expect_status(FRAME_START);
      clear_status();

      // Row 0 held one edge past G(r) + 10, where lines 0 and 1 are never
      // sent and the frame does not load
      frames = output_frames;
      held_pair(1025, a, f, starts, pixels);
      send_pixels(f, pixels);
      wait_quiet();
      check_late(f, late_beyond, "beyond the limit");
      $display("beyond the hold limit: row 0 margin %0d, rows dropped %0d, OUTPUT_FRAMES %0d to %0d",
               f.hold_margin.exists(0) ? f.hold_margin[0] : 99, f.rows_dropped, frames, output_frames);
      if (!f.hold_margin.exists(0) || f.hold_margin[0] != -1 || f.rows_dropped != 1 || output_frames != 16'(frames + 1))
        fail("bench: the frame one edge past the hold limit must drop row 0 and not load");
      check_output_crc();
      expect_status(FRAME_START);
      clear_status();

      // The periods that held row 3 one edge past the limit before the
      // deadlines: every row on time
      p = random_params(1, 48, 13);
      prepare(p);
      f = noise_frame(48, 13);
      pixels.delete();
      periods_frame(f, beyond_rows, starts, pixels);
      frames = output_frames;
      send_pixels(f, pixels);
      wait_quiet();
      check_late(f, on_time, "former beyond the limit");
      if (f.rows_dropped != 0 || output_frames != 16'(frames + 1))
        fail("bench: the frame of the former beyond-the-limit periods did not load");
      check_output_crc();
      expect_status(FRAME_START);
      clear_status();

      // 960-wide frames with a long period before row 4, whose line 3 was
      // still leaving when row 3 wrote its words. Line 3 now leaves at its
      // deadline and carries row 1's pixels.
      wide_frame(1, 17146, 0);
      wide_frame(1, 17148, 0);
      wide_frame(0, 17134, 0);
      wide_frame(0, 17136, 0);
      expect_status(FRAME_START);
      clear_status();

      // Row 0 held to exactly G(r) + 10, where every line goes out whole
      frames = output_frames;
      held_pair(1026, a, f, starts, pixels);
      send_pixels(f, pixels);
      wait_quiet();
      check_late(f, late_limit, "hold limit");
      $display("hold limit: row 0 margin %0d, rows dropped %0d, OUTPUT_FRAMES %0d to %0d",
               f.hold_margin.exists(0) ? f.hold_margin[0] : 99, f.rows_dropped, frames, output_frames);
      if (!f.hold_margin.exists(0) || f.hold_margin[0] != 0 || f.rows_dropped != 0 || output_frames != 16'(frames + 2))
        fail("bench: the frame at the hold limit must hold row 0 to G(r) + 10 and load");
      check_output_crc();
      expect_status(FRAME_START);
      clear_status();

      // The periods that held row 3 to exactly the limit before the deadlines
      p = random_params(1, 48, 13);
      prepare(p);
      f = noise_frame(48, 13);
      pixels.delete();
      periods_frame(f, limit_rows, starts, pixels);
      frames = output_frames;
      send_pixels(f, pixels);
      wait_quiet();
      check_late(f, on_time, "former hold limit");
      if (f.rows_dropped != 0 || output_frames != 16'(frames + 1))
        fail("bench: the frame of the former hold-limit periods did not load");
      check_output_crc();
    endtask

    // SMALL FRAMES AND GOLDEN VECTORS
    static task golden_frame(string path, output sr_params p, output sr_frame f, output int expected [$]);
      int words [0:20000];
      int width;
      int height;
      int base;
      foreach (words[i])
        words[i] = -1;
      $readmemh(path, words);
      width = words[0];
      height = words[1];
      p = new();
      p.full = words[2][0];
      p.width = width;
      p.height = height;
      for (int i = 0; i < 3; i++)
        p.shifts[i] = (words[3] >> (4 * i)) & 15;
      for (int i = 0; i < 12; i++)
        p.biases[i / 4][i % 4] = sext(words[4 + i], 16);
      for (int i = 0; i < 8; i++)
        p.slopes[i / 4][i % 4] = sext(words[16 + i], 8);
      for (int m = 0; m < MACS; m++)
        p.weights[m] = sext(words[24 + m], 8);
      f = new(width, height);
      base = 24 + MACS;
      foreach (f.luma[i])
        f.luma[i] = words[base + i];
      base = base + width * height;
      expected.delete();
      for (int i = 0; i < 2 * width * height; i++)
        expected.push_back(words[base + i]);
      if (width < 24 || height < 4 || expected[$] < 0)
        fail($sformatf("golden file %s is short or unreadable", path));
    endtask

    static task check_golden(sr_frame f, int expected [$], string path);
      int mismatches;
      mismatches = 0;
      foreach (expected[i])
        if (f.pairs[i] != expected[i])
          mismatches++;
      if (mismatches != 0)
        fail($sformatf("testbench model differs from %s in %0d pairs", path, mismatches));
      else
        $display("testbench model matches %s", path);
    endtask

    static task test_small_frames();
      sr_params noise_params;
      sr_params extreme_params;
      sr_params p;
      sr_frame noise_case;
      sr_frame extreme_case;
      sr_frame f;
      int noise_expected [$];
      int extreme_expected [$];
      longint first;
      longint last_row;
      int period;
      int planned_before;
      int whole_before;
      clear_status();
      planned_before = lines_planned;
      whole_before = lines_whole;
      golden_frame("tests/cases/golden_noise.hex", noise_params, noise_case, noise_expected);
      golden_frame("tests/cases/golden_extreme.hex", extreme_params, extreme_case, extreme_expected);

      // Golden frames, each on its own bank
      prepare(noise_params);
      period = min_period(48) + 7;
      first = soon(200);
      send_frame(noise_case, first, period, last_row);
      wait_frame_start(first);
      check_golden(noise_case, noise_expected, "golden_noise.hex");
      load_bank(extreme_params);
      write_params(extreme_params);
      commit();

      // Each frame is spaced from the line period of the frame before, which
      // holds that frame in flight for four of its own periods after its last row
      first = next_start(last_row, period);
      period = min_period(24);
      send_frame(extreme_case, first, period, last_row);
      wait_frame_start(first);
      check_golden(extreme_case, extreme_expected, "golden_extreme.hex");

      // Several sizes on bank 1
      p = random_params(1, 24, 4);
      load_bank(p);
      write_params(p);
      commit();
      first = next_start(last_row, period);
      period = min_period(24);
      f = noise_frame(24, 4);
      send_frame(f, first, period, last_row);
      first = next_start(last_row, period);
      f = noise_frame(24, 4);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      load_bank(p);
      p.width = 96;
      p.height = 5;
      write_params(p);
      commit();
      first = next_start(last_row, period);
      period = min_period(96) + 33;
      f = noise_frame(96, 5);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      p.width = 30;
      p.height = 7;
      write_params(p);
      commit();
      first = next_start(last_row, period);
      period = min_period(30) + 1;
      f = noise_frame(30, 7);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      p.width = 42;
      p.height = 9;
      p.full = 0;
      write_params(p);
      commit();
      first = next_start(last_row, period);
      period = min_period(42) + 3;
      f = noise_frame(42, 9);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);

      // At the shortest spacing the size swap comes just after the 30x7 frame's last pair
      $display("FRAME_SIZE swaps to 42x9 %0d edges after the last pair of the 30x7 frame", first - crc_load_edge + 1);
      if (crc_load_edge < first - 100)
        fail("bench: the 30x7 frame did not load just before the size swap");
      check_output_crc();

      // A tall frame for the upper bits of the row count
      p.width = 24;
      p.height = 70;
      write_params(p);
      commit();
      first = next_start(last_row, period);
      period = min_period(24);
      f = noise_frame(24, 70);
      send_frame(f, first, period, last_row);
      wait_quiet();

      // Every line of every frame sent whole, and no stream error
      if (lines_whole - whole_before != lines_planned - planned_before)
        fail($sformatf("small_frames: %0d output lines checked whole, %0d planned",
                       lines_whole - whole_before, lines_planned - planned_before));
      expect_status(FRAME_START);
    endtask

    // SHALLOW LAYER 2 SHIFT
    // Layer 1 shifts by 8 and layer 2 weights stay small, so that most layer 2
    // values fit in 8 bits and their low bits reach the residual.
    static function sr_params shallow_params(int shift, int weight_limit, int bias_limit);
      sr_params p;
      p = random_params(1, 96, 6);
      p.shifts[0] = 8;
      p.shifts[1] = shift;
      p.shifts[2] = 4;
      for (int m = 36; m < 180; m++)
        p.weights[m] = random_range(-weight_limit, weight_limit);
      for (int m = 180; m < MACS; m++)
        p.weights[m] = random_range(-4, 4);
      for (int c = 0; c < 4; c++) begin
        p.biases[1][c] = random_range(-bias_limit, bias_limit);
        p.biases[2][c] = random_range(-100, 100);
      end
      return p;
    endfunction

    static task test_shallow_shift();
      sr_params p;
      sr_frame frames [2];
      int shifts [2] = '{3, 0};
      int weight_limits [2] = '{8, 1};
      int bias_limits [2] = '{60, 20};
      longint first;
      longint last_row;
      int period;
      int values;
      clear_status();
      period = min_period(96) + 11;
      for (int i = 0; i < 2; i++) begin
        p = shallow_params(shifts[i], weight_limits[i], bias_limits[i]);
        if (i == 0) begin
          prepare(p);
          first = soon(200);
        end else begin
          load_bank(p);
          write_params(p);
          commit();
          first = next_start(last_row, period);
        end
        frames[i] = noise_frame(96, 6);
        send_frame(frames[i], first, period, last_row);
        wait_frame_start(first);
      end
      wait_quiet();

      // Layer 2 clipping and residual spread
      foreach (frames[i]) begin
        values = 4 * frames[i].width * frames[i].height;
        $display("shallow_shift: S2 %0d, layer 2 clipped %0d of %0d, residual moved %0d, saturated %0d",
                 frames[i].params.shifts[1], frames[i].clipped[1], values, frames[i].changed, frames[i].saturated);
        if (frames[i].clipped[1] > values / 10)
          fail($sformatf("shallow_shift: %0d of %0d layer 2 values clipped", frames[i].clipped[1], values));
        check_stimulus(frames[i]);
      end
      expect_status(FRAME_START);
    endtask

    // REGISTERS
    static task test_regs();
      bit [31:0] data;
      bit [31:0] crc;
      sr_frame f;
      sr_params p;
      longint first;
      longint last_row;
      bit [11:0] unmapped [8] = '{12'h01E, 12'h054, 12'h02C, 12'h050, 12'h07C, 12'h100, 12'h400, 12'h7FC};

      // Reset values
      read_expect(A_ID, {16'h4253, 8'h01, 8'(lanes)});
      read_expect(A_CONTROL, 32'h0);
      read_expect(A_STATUS, 32'h01);
      read_expect(A_IRQ_ENABLE, 32'h1F);
      read_expect(A_STATE, 32'h0);
      read_expect(A_LINE_PERIOD, 17600);
      read_expect(A_OUTPUT_CRC, 32'h0);
      read_expect(A_OUTPUT_FRAMES, 32'h0);
      read_expect(A_MODE, 32'h0);
      read_expect(A_FRAME_SIZE, 32'h0438_0780);
      read_expect(A_SHIFTS, 32'h0);
      for (int i = 0; i < 8; i++)
        read_expect(A_BIAS1_01 + 12'(4 * i), 32'h0);
      read_expect(A_WEIGHTS, 32'h0);
      read_expect(12'hBFC, 32'h0);
      read_expect(12'hC00, 32'h0);
      read_expect(12'hFFC, 32'h0);

      // Interrupt enable and level
      reg_write(A_IRQ_ENABLE, 32'h0000_0000);
      repeat (8) @(posedge pclk);
      reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
      read_expect(A_IRQ_ENABLE, 32'h3F);
      repeat (8) @(posedge pclk);
      reg_write(A_IRQ_ENABLE, 32'h0000_003E);
      repeat (8) @(posedge pclk);
      reg_write(A_IRQ_ENABLE, 32'h0000_0001, 4'h0);
      read_expect(A_IRQ_ENABLE, 32'h3E);
      reg_write(A_IRQ_ENABLE, 32'h0000_0001);
      reg_write(A_STATUS, 32'h0000_0001, 4'h0);
      read_expect(A_STATUS, 32'h01);
      reg_write(A_STATUS, 32'h0000_003E);
      read_expect(A_STATUS, 32'h01);
      reg_write(A_STATUS, 32'hFFFF_FFFF);
      read_expect(A_STATUS, 32'h00);
      repeat (8) @(posedge pclk);
      reg_write(A_IRQ_ENABLE, 32'h0000_003F);

      // Shadow registers with byte strobes
      reg_write(A_MODE, 32'hFFFF_FFFF);
      read_expect(A_MODE, 32'h1);
      reg_write(A_MODE, 32'h0000_0000, 4'hE);
      read_expect(A_MODE, 32'h1);
      reg_write(A_MODE, 32'h0000_0000, 4'h1);
      read_expect(A_MODE, 32'h0);
      reg_write(A_SHIFTS, 32'hFFFF_FFFF);
      read_expect(A_SHIFTS, 32'h0000_0FFF);
      reg_write(A_SHIFTS, 32'h0000_0000, 4'h2);
      read_expect(A_SHIFTS, 32'h0000_00FF);
      for (int i = 0; i < 8; i++) begin
        data = random_value();
        reg_write(A_BIAS1_01 + 12'(4 * i), data);
        reg_write(A_BIAS1_01 + 12'(4 * i), random_value(), 4'(1 << (i % 4)));
        reg_write(A_BIAS1_01 + 12'(4 * i), random_value(), 4'(random_value()));
        reg_read(A_BIAS1_01 + 12'(4 * i), data);
      end

      // FRAME_SIZE limits, judged after the byte strobes
      reg_write(A_FRAME_SIZE, {5'd0, 11'd4, 5'd0, 11'd24});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1080, 5'd0, 11'd1920});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1080, 5'd0, 11'd18});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1080, 5'd0, 11'd25});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1080, 5'd0, 11'd1926});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1080, 5'd0, 11'd2046});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1080, 5'd0, 11'd0});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd3, 5'd0, 11'd960});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1081, 5'd0, 11'd960});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd2047, 5'd0, 11'd960});
      reg_write(A_FRAME_SIZE, {5'd31, 11'd5, 5'd31, 11'd966});
      read_expect(A_FRAME_SIZE, {5'd0, 11'd5, 5'd0, 11'd966});
      reg_write(A_FRAME_SIZE, {5'd0, 11'd0, 5'd0, 11'd1020}, 4'h3);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd0, 5'd0, 11'd2040}, 4'h1);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd0, 5'd0, 11'd0}, 4'h2);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1080, 5'd0, 11'd0}, 4'h4);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1024, 5'd0, 11'd0}, 4'h8);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd1024, 5'd0, 11'd0}, 4'hC);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd6, 5'd0, 11'd0}, 4'h0);
      reg_read(A_FRAME_SIZE, data);

      // Unmapped addresses and read-only registers
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_read(unmapped[i], data);
      end
      reg_write(A_ID, 32'h0);
      reg_write(A_STATE, 32'hFFFF_FFFF);
      reg_write(A_LINE_PERIOD, 32'h0);
      reg_write(A_OUTPUT_CRC, 32'hFFFF_FFFF);
      reg_write(A_OUTPUT_FRAMES, 32'hFFFF_FFFF, 4'h3);
      read_expect(A_ID, {16'h4253, 8'h01, 8'(lanes)});
      check_state(5'h00);
      read_expect(A_LINE_PERIOD, 17600);
      read_expect(A_OUTPUT_CRC, 32'h0);
      read_expect(A_OUTPUT_FRAMES, 32'h0);
      read_expect(A_STATUS, 32'h0);

      // COMMIT, writes refused while it is pending, and its landing
      reg_write(A_CONTROL, 32'h0);
      read_expect(A_CONTROL, 32'h0);
      reg_write(A_CONTROL, 32'h1, 4'hE);
      read_expect(A_CONTROL, 32'h0);
      p = random_params(0, 24, 4);
      write_params(p);
      commit();
      read_expect(A_CONTROL, 32'h1);
      reg_write(A_MODE, 32'h1);
      reg_write(A_FRAME_SIZE, {5'd0, 11'd4, 5'd0, 11'd48});
      reg_write(A_SHIFTS, 32'h0);
      for (int i = 0; i < 8; i++)
        reg_write(A_BIAS1_01 + 12'(4 * i), 32'h0);
      reg_write(A_WEIGHTS + 12'h41C, 32'h0);
      reg_write(A_CONTROL, 32'h1);
      reg_write(A_IRQ_ENABLE, 32'h3F);
      check_state(5'h00);
      f = noise_frame(24, 4);
      first = soon(200);
      send_frame(f, first, min_period(24), last_row);
      wait_frame_start(first);
      read_expect(A_CONTROL, 32'h0);
      check_state(5'h11);
      read_expect(A_SHIFTS, {20'd0, 4'(p.shifts[2]), 4'(p.shifts[1]), 4'(p.shifts[0])});
      wait_quiet();
      check_state(5'h10);
      read_expect(A_LINE_PERIOD, min_period(24));
      expect_status(FRAME_START);
      reg_write(A_IRQ_ENABLE, 32'h1F);
      repeat (8) @(posedge pclk);
      reg_write(A_STATUS, FRAME_START);
      read_expect(A_STATUS, 32'h0);

      // Writes to OUTPUT_CRC and OUTPUT_FRAMES after a load change nothing
      check_output_crc();
      crc = output_crc;
      read_expect(A_OUTPUT_FRAMES, 32'h1);
      reg_write(A_OUTPUT_CRC, ~crc);
      reg_write(A_OUTPUT_CRC, 32'h0, 4'h5);
      reg_write(A_OUTPUT_FRAMES, 32'hFFFF_FFFE);
      reg_write(A_OUTPUT_FRAMES, 32'h0, 4'h1);
      read_expect(A_OUTPUT_CRC, crc);
      read_expect(A_OUTPUT_FRAMES, 32'h1);

      crc_read_cases();
    endtask

    // Reads that meet a load
    // A train of 24x4 frames gives one load every 2567 edges, 7 more than the
    // shortest spacing, so that each load moves about one clk edge against
    // pclk. Single reads of OUTPUT_FRAMES and OUTPUT_CRC, one a frame, are set
    // up from 30 to 7 edges before the load, and then software's sequence of
    // OUTPUT_FRAMES, OUTPUT_CRC and OUTPUT_FRAMES steps across it.
    static task crc_read_cases();
      localparam int SINGLE = 24;
      localparam int SEQUENCES = 6;
      sr_frame frames [SINGLE + SEQUENCES];
      longint starts [SINGLE + SEQUENCES];
      out_line line;
      longint first;
      longint last_row;
      longint load;
      longint setup_offset;
      bit [11:0] address;
      bit [31:0] previous;
      bit [31:0] data;
      bit [31:0] count;
      bit [31:0] recount;
      bit [31:0] crc;
      int period;
      int old_seen [2];
      int new_seen [2];
      int lead;
      int tries;
      clear_status();
      period = min_period(24);
      first = soon(300);
      foreach (frames[i]) begin
        frames[i] = noise_frame(24, 4);
        starts[i] = first;
        send_frame(frames[i], first, period, last_row);
        first = last_row + 5 * period + 7;
      end
      foreach (old_seen[i]) begin
        old_seen[i] = 0;
        new_seen[i] = 0;
      end
      foreach (frames[i]) begin
        wait_edge(starts[i] + 3 * period + 2);
        line = null;
        foreach (lines[j])
          if (lines[j].frame == frames[i] && lines[j].index == 7)
            line = lines[j];
        if (line == null) begin
          fail("bench: last line of a frame in the read train not scheduled");
          return;
        end
        load = line.start + 4 * 23 + 1;

        // Single read
        if (i < SINGLE) begin
          address = i % 2 == 0 ? A_OUTPUT_FRAMES : A_OUTPUT_CRC;
          previous = address == A_OUTPUT_CRC ? output_crc : {16'd0, output_frames};
          wait_edge(load - 31 + 12 * (2 * i / SINGLE));
          reg_read(address, data);
          setup_offset = longint'(access_setup / clk_period_ns) - load;
          if (data === previous)
            old_seen[i % 2] = old_seen[i % 2] + 1;
          else
            new_seen[i % 2] = new_seen[i % 2] + 1;
          $display("read of %03h set up %0d edges from the load: %s value", address, setup_offset,
                   data === previous ? "old" : "new");
          continue;
        end

        // Sequence started from 360 edges before the load on
        lead = 360 - 70 * (i - SINGLE);
        wait_edge(load - lead);
        tries = 0;
        do begin
          tries = tries + 1;
          reg_read(A_OUTPUT_FRAMES, count);
          reg_read(A_OUTPUT_CRC, crc);
          reg_read(A_OUTPUT_FRAMES, recount);
          $display("sequence from %0d edges before the load, try %0d: OUTPUT_FRAMES %0d, OUTPUT_CRC %08h, OUTPUT_FRAMES %0d",
                   lead, tries, count, crc, recount);
        end while (count != recount && tries < 2);
        if (count != recount)
          fail($sformatf("OUTPUT_FRAMES read %0d and %0d around OUTPUT_CRC on the second try", count, recount));
        else if (!(count == output_frames && crc == output_crc) && !(count == frames_before && crc == crc_before))
          fail($sformatf("OUTPUT_CRC %08h read between two counts of %0d belongs to another frame", crc, count));
      end
      $display("reads meeting a load: OUTPUT_FRAMES %0d old, %0d new; OUTPUT_CRC %0d old, %0d new",
               old_seen[0], new_seen[0], old_seen[1], new_seen[1]);
      if (old_seen[0] == 0 || new_seen[0] == 0 || old_seen[1] == 0 || new_seen[1] == 0)
        fail("bench: the read sweep did not reach both sides of the load");
      wait_quiet();
      expect_status(FRAME_START);
    endtask

    // A run may name several tests, joined by commas
    // READS MET BY A CORE RESET
    // Each read starts with nothing outstanding, its setup phase 1 ns after a
    // pclk edge, and rst_n falls 0 to 30 ns after the setup phase began and
    // stays low 45 ns. A read must end with PSLVERR and 0, or with the
    // register's value, never OKAY with another value.
    static task test_reset_read();
      bit [11:0] addresses [3];
      bit [31:0] values [3];
      bit [31:0] data;
      bit error;
      realtime fall_after;
      realtime fall_seen;
      int refused [3];
      int served [3];
      clear_status();
      core_reset_fall();
      #45;
      core_reset_rise();
      #300;
      addresses = '{A_ID, A_STATUS, A_LINE_PERIOD};
      values = '{{16'h4253, 8'h01, 8'(lanes)}, 32'h0000_0001, 32'd17600};
      foreach (addresses[k]) begin
        refused[k] = 0;
        served[k] = 0;
        for (int step = 0; step <= 60; step++) begin
          fall_after = 0.5 * step;
          @(posedge pclk);
          apb_start_now = 1'b1;
          fork
            apb_access(1'b0, addresses[k], 0, 0, data, error);
            begin
              #(1.0 + fall_after);
              fall_seen = $realtime - access_setup;
              core_reset_fall();
            end
          join
          if (error === 1'b1 && data === 32'd0)
            refused[k]++;
          else if (error === 1'b0 && data === values[k])
            served[k]++;
          else
            fail($sformatf("read of %03h with rst_n falling %0.1f ns after its setup phase: PSLVERR %b data %08h",
                           addresses[k], fall_seen, error, data));
          if ($realtime < access_setup + fall_after + 45.0)
            #(access_setup + fall_after + 45.0 - $realtime);
          core_reset_rise();
          #300;
        end
        $display("reads of %03h met by a core reset 0 to 30 ns after setup: %0d refused, %0d with the value, %0d wrong",
                 addresses[k], refused[k], served[k], 61 - refused[k] - served[k]);
      end
      expect_status(CORE_RESET);
    endtask

    // LINE PERIODS THAT CHANGE
    // Frames that keep the input rules, with a long line period among short
    // ones. Every line goes out whole and on time, and every pair equals the
    // Arithmetic section's value.
    static task late_frame(bit full, int width, int periods [$], string name, output sr_frame f,
                           output longint starts [$]);
      sr_params p;
      sr_frame reference;
      pixel_t pixels [$];
      int frames;
      int wrong;
      int height;
      height = periods.size() + 1;
      p = random_params(full, width, height);
      prepare(p);
      f = noise_frame(width, height);
      periods_frame(f, periods, starts, pixels);
      frames = output_frames;
      send_pixels(f, pixels);
      wait_frame_start(starts[0]);
      reference = new(width, height);
      reference.luma = f.luma;
      reference.compute(f.params);
      wait_quiet();
      wrong = 0;
      for (int line = 0; line < 2 * height; line++)
        for (int x = 0; x < width; x++)
          if (f.pair(line, x) != reference.pair(line, x))
            wrong = wrong + 1;
      $display("%s: %0dx%0d frame, %0d pairs differ from the Arithmetic, %0d rows late, %0d dropped, OUTPUT_FRAMES %0d to %0d",
               name, width, height, wrong, f.late.size(), f.rows_dropped, frames, output_frames);
      if (wrong != 0)
        fail($sformatf("%s: %0d pairs differ from the Arithmetic", name, wrong));
      if (f.late.size() != 0 || f.rows_dropped != 0)
        fail($sformatf("%s: %0d rows late and %0d dropped", name, f.late.size(), f.rows_dropped));
      if (output_frames != 16'(frames + 1))
        fail($sformatf("%s: the frame did not load OUTPUT_CRC", name));
      check_output_crc();
    endtask

    // Edge of the first pair of line 2r+1 against B(r), with the row that
    // gives m(r) and a line 2r that is on time
    static task check_odd(sr_frame f, longint starts [$], int r, longint expected_offset);
      longint nominal;
      nominal = starts[r + 3] + 4 * f.width + 256;
      if (!f.odd_first.exists(r))
        fail($sformatf("bench: line %0d of the %0dx%0d frame was not seen", 2 * r + 1, f.width, f.height));
      else if (f.odd_first[r] != nominal + expected_offset)
        fail($sformatf("line %0d of the %0dx%0d frame: first pair at F(r) + %0d, B(r) is F(r) + %0d", 2 * r + 1,
                       f.width, f.height, f.odd_first[r] - nominal, expected_offset));
    endtask

    static task test_late_lines();
      sr_frame f;
      sr_frame g;
      longint starts [$];
      longint last_pair;
      pixel_t pixels [$];
      int frames;
      clear_status();

      // Row 4 comes 15,488 cycles after row 3, whose period was 33,800, so line
      // 1 meets its deadline: B(0) = S(4) + 252 = F(0) + 7,804
      late_frame(1, 1920, '{15488, 15488, 33800, 15488}, "long period before row 3", f, starts);
      check_odd(f, starts, 0, 7804);
      check_odd(f, starts, 1, 7744);

      // The 960-wide example, bicubic-only: B(1) = S(5) + 252 = F(1) + 3,964
      late_frame(0, 960, '{7808, 7808, 7808, 17148, 7808, 7808}, "long period before row 4", f, starts);
      check_odd(f, starts, 1, 3964);
      check_odd(f, starts, 2, 3904);

      // Two long periods in a row
      late_frame(1, 1920, '{15488, 40000, 64000, 15488, 15488, 15488}, "two long periods", f, starts);
      check_odd(f, starts, 0, 7804);
      check_odd(f, starts, 1, 7744);

      // A 24x8 frame with periods of 600 and 1,000 before rows 5 and 6, the
      // next frame five periods after its last row, with a pixel missing in its
      // row 0. The first frame's last pair leaves before that frame's first
      // pixel, so it loads OUTPUT_CRC.
      late_frame(1, 24, '{320, 320, 320, 320, 600, 1000, 320}, "short frame", f, starts);
      last_pair = f.odd_first[7] + 4 * 23;
      $display("short frame: last pair at edge %0d, earliest next frame at edge %0d", last_pair,
               starts[7] + 5 * 320);
      if (last_pair >= starts[7] + 5 * 320)
        fail("short frame: the last pair leaves after the next frame may start");
      pixels.delete();
      f = noise_frame(24, 8);
      g = noise_frame(24, 8);
      frames = output_frames;
      periods_frame(f, '{320, 320, 320, 320, 600, 1000, 320}, starts, pixels);
      send_pixels(f, pixels);
      pixels.delete();
      build_rows(g, starts[7] + 5 * 320, 320, 0, 8, pixels);
      cut_from(pixels, starts[7] + 5 * 320 + 8 * 5);
      send_pixels(g, pixels);
      wait_quiet();
      if (output_frames != 16'(frames + 1))
        fail("short frame: the frame before the aborted one did not load OUTPUT_CRC");
      check_output_crc();
      expect_status(FRAME_START | ERR_PACE);
      clear_status();
    endtask

    static task run_test(string names);
      int from;
      from = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          run_one(names.substr(from, i - 1));
          from = i + 1;
        end
    endtask

    static task run_one(string name);
      case (name)
        "workload":       test_workload();
        "bicubic":        test_bicubic();
        "idle":           test_idle();
        "weights_idle":   test_weights_idle();
        "weights_stream": test_weights_stream();
        "core_reset":     test_core_reset();
        "apb_reset":      test_apb_reset();
        "stream_errors":  test_stream_errors();
        "lost_source":    test_lost_source();
        "short_rows":     test_short_rows();
        "small_frames":   test_small_frames();
        "shallow_shift":  test_shallow_shift();
        "regs":           test_regs();
        "reset_read":     test_reset_read();
        "late_lines":     test_late_lines();
        default:          fail($sformatf("no run named %s", name));
      endcase
    endtask

  endclass

  initial begin : main
    real limit_us;
    int from;
    rst_n = 1'b0;
    presetn = 1'b0;
    seed = 32'h2545_F491;
    noise_state = 32'h9E37_79B9;
    lanes = 48;
    irq_hold = 1'b1;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 33 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 6; i++)
      status_set_time[i] = 0.0;
    limit_us = 0.0;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        case (test_name.substr(from, i - 1))
          "workload":               limit_us = limit_us + 400.0;
          "short_rows":             limit_us = limit_us + 1000.0;
          "late_lines":             limit_us = limit_us + 1000.0;
          default:                  limit_us = limit_us + 300.0;
        endcase
        from = i + 1;
      end
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none
    bench::start_up();
    bench::run_test(test_name);
    bench::wait_quiet();
    bench::check_output_crc();
    if (video_queue.size() != 0 || lines.size() != 0)
      fail("bench: stimulus or expected output left over");
    finish_run();
  end

endmodule
