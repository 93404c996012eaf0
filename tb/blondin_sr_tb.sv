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

  out_line lines [$];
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
    return address <= A_LINE_PERIOD || is_shadow(address) || address >= A_WEIGHTS;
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
  task automatic schedule_line(int index, longint source_start, int period);
    out_line line;
    int position;
    line = new();
    line.frame = current;
    line.index = index;
    line.source_start = source_start;
    line.start = source_start + 4 * current.width + 256 + (index % 2 == 1 ? period / 2 : 0);
    line.prefix = 0;
    line.lower = current.width;
    line.zero_from = -1;
    line.stop_at = 0;
    line.first_pair = -1;
    line.last_pair = -1;
    position = lines.size();
    while (position > 0 && lines[position - 1].start > line.start)
      position = position - 1;
    if (position > 0 && lines[position - 1].start + 4 * lines[position - 1].frame.width > line.start)
      fail($sformatf("bench: output line %0d overlaps the line before", index));
    lines.insert(position, line);
  endtask

  task automatic schedule_row(int output_row, longint source_start, int period);
    schedule_line(2 * output_row, source_start, period);
    schedule_line(2 * output_row + 1, source_start, period);
  endtask

  task automatic abandon(bit [5:0] bits, longint e);
    int w;
    set_status(bits);
    w = current.width;
    for (int i = lines.size() - 1; i >= 0; i--) begin
      if (lines[i].frame != current || lines[i].start + 4 * w <= e)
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
    in_flight = 0;
    flight_time = $realtime;
  endtask

  task automatic land_commit();
    active = decode_shadow();
    active_bank = !active_bank;
    commit_pending = 1'b0;
    landing_time = $realtime;
  endtask

  task automatic prepare_frame(sr_frame f);
    sr_params p;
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
      if (row >= 3)
        schedule_row(row - 3, e, measured_period);
      if (row == h - 1)
        for (int k = 1; k <= 3; k++)
          schedule_row(h - 4 + k, e + longint'(k) * measured_period, measured_period);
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
      if (d % 4 == 0) begin
        x = int'(d / 4);
        expect_valid = 1;
        expect_sof = line.index == 0 && x == 0;
        expect_eol = x == w - 1;
        if (!line.frame.ready)
          fail("bench: output line of a frame whose parameters were never resolved");
        else
          expect_data = 20'(line.frame.pair(line.index, x));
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
        if (x == 0)
          line.first_pair = e;
        if (x == w - 1) begin
          line.last_pair = e;
          last_line_end = e;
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
      bit error;
      reset_registers();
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
      check_state(5'h08);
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
      wait_edge(first - 40);
      commit();
      wait_edge(first + 4);
      resolve_commit();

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
      wait_quiet();
      check_stimulus(f);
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
      clear_status();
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
      period = min_period(24);
      first = next_start(last_row, period);
      send_frame(extreme_case, first, period, last_row);
      wait_frame_start(first);
      check_golden(extreme_case, extreme_expected, "golden_extreme.hex");

      // Several sizes on bank 1
      p = random_params(1, 24, 4);
      load_bank(p);
      write_params(p);
      commit();
      period = min_period(24);
      first = next_start(last_row, period);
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
      period = min_period(96) + 33;
      first = next_start(last_row, period);
      f = noise_frame(96, 5);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      p.width = 30;
      p.height = 7;
      write_params(p);
      commit();
      period = min_period(30) + 1;
      first = next_start(last_row, period);
      f = noise_frame(30, 7);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);
      p.width = 42;
      p.height = 9;
      p.full = 0;
      write_params(p);
      commit();
      period = min_period(42) + 3;
      first = next_start(last_row, period);
      f = noise_frame(42, 9);
      send_frame(f, first, period, last_row);
      wait_frame_start(first);

      // A tall frame for the upper bits of the row count
      p.width = 24;
      p.height = 70;
      write_params(p);
      commit();
      period = min_period(24);
      first = next_start(last_row, period);
      f = noise_frame(24, 70);
      send_frame(f, first, period, last_row);
      wait_quiet();
    endtask

    // REGISTERS
    static task test_regs();
      bit [31:0] data;
      sr_frame f;
      sr_params p;
      longint first;
      longint last_row;
      bit [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h02C, 12'h050, 12'h07C, 12'h100, 12'h400, 12'h7FC};

      // Reset values
      read_expect(A_ID, {16'h4253, 8'h01, 8'(lanes)});
      read_expect(A_CONTROL, 32'h0);
      read_expect(A_STATUS, 32'h01);
      read_expect(A_IRQ_ENABLE, 32'h1F);
      read_expect(A_STATE, 32'h0);
      read_expect(A_LINE_PERIOD, 17600);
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
      read_expect(A_ID, {16'h4253, 8'h01, 8'(lanes)});
      check_state(5'h00);
      read_expect(A_LINE_PERIOD, 17600);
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
    endtask

    static task run_test(string name);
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
        "small_frames":   test_small_frames();
        "regs":           test_regs();
        default:          fail($sformatf("no run named %s", name));
      endcase
    endtask

  endclass

  initial begin : main
    real limit_us;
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
    limit_us = test_name == "workload" ? 400.0 : 300.0;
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
    if (video_queue.size() != 0 || lines.size() != 0)
      fail("bench: stimulus or expected output left over");
    finish_run();
  end

endmodule
