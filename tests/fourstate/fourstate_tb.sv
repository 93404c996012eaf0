`timescale 1ns/1ps

module fourstate_tb;
  localparam bit [11:0] A_ID         = 12'h000;
  localparam bit [11:0] A_CONTROL    = 12'h004;
  localparam bit [11:0] A_STATUS     = 12'h008;
  localparam bit [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] A_STATE      = 12'h010;
  localparam bit [11:0] A_OUTPUT_CRC = 12'h018;
  localparam bit [11:0] A_FRAMES     = 12'h01C;
  localparam bit [11:0] A_MODE       = 12'h020;
  localparam bit [11:0] A_FRAME_SIZE = 12'h024;
  localparam bit [11:0] A_WEIGHTS    = 12'h800;
  localparam int WIDTH = 24;
  localparam int HEIGHT = 4;
  localparam int CHECK_DELAY = 8;            // edges from a reset pin falling to the check start

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real pclk_phase;

  initial forever #0.420875 clk = ~clk;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed + 1);
    pclk_phase = 0.5 + $urandom_range(0, 8000) / 1000.0;
    #(pclk_phase);
    forever #5 pclk = ~pclk;
  end

  // DUT
  logic        rst_n;
  logic        presetn;
  logic        vin_valid;
  logic        vin_sof;
  logic        vin_eol;
  logic [9:0]  vin_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  wire         vout_valid;
  wire         vout_sof;
  wire         vout_eol;
  wire  [19:0] vout_data;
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

  // CHECK WINDOWS
  // Each domain's outputs are checked from CHECK_DELAY edges after its reset
  // pin first falls, for the rest of the run, through later resets too.
  int core_edges_low = -1;
  int apb_edges_low = -1;
  bit core_checked = 0;
  bit apb_checked = 0;

  always @(posedge clk)
    if (core_edges_low >= 0 && core_edges_low < CHECK_DELAY)
      core_edges_low <= core_edges_low + 1;
    else if (core_edges_low >= CHECK_DELAY)
      core_checked <= 1'b1;

  always @(posedge pclk)
    if (apb_edges_low >= 0 && apb_edges_low < CHECK_DELAY)
      apb_edges_low <= apb_edges_low + 1;
    else if (apb_edges_low >= CHECK_DELAY)
      apb_checked <= 1'b1;

  always @(negedge rst_n)
    if (core_edges_low < 0)
      core_edges_low = 0;

  always @(negedge presetn)
    if (apb_edges_low < 0)
      apb_edges_low = 0;

  // UNKNOWN OUTPUTS
  // vout_data only carries a meaning with vout_valid, and apb_prdata only at
  // the end of a read, so each is checked there alone.
  typedef enum int {VOUT_VALID, VOUT_SOF, VOUT_EOL, VOUT_DATA_IDLE, APB_PREADY, APB_PSLVERR, IRQ,
                    APB_PRDATA_READ, OUTPUTS} output_t;
  string names [OUTPUTS] = '{"vout_valid", "vout_sof", "vout_eol", "vout_data (valid low)",
                             "apb_pready", "apb_pslverr", "irq", "apb_prdata (read done)"};
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int pairs = 0;
  int lines = 0;

  function automatic void sample(output_t which, bit is_unknown);
    samples[which]++;
    if (is_unknown) begin
      if (unknown[which] == 0)
        first_unknown[which] = $realtime;
      unknown[which]++;
    end
  endfunction

  always @(negedge clk)
    if (core_checked) begin
      sample(VOUT_VALID, $isunknown(vout_valid));
      sample(VOUT_SOF, $isunknown(vout_sof));
      sample(VOUT_EOL, $isunknown(vout_eol));
      if (vout_valid === 1'b0)
        sample(VOUT_DATA_IDLE, $isunknown(vout_data));
      if (vout_valid === 1'b1)
        pairs++;
      if (vout_valid === 1'b1 && vout_eol === 1'b1)
        lines++;
    end

  always @(negedge pclk)
    if (apb_checked) begin
      sample(APB_PREADY, $isunknown(apb_pready));
      sample(APB_PSLVERR, $isunknown(apb_pslverr));
      sample(IRQ, $isunknown(irq));
    end

  // CLOCK GATE ENABLES
  // Each gate's enable must be known at every edge of its parent clock once
  // the core's reset has been applied, or the bank's clock goes unknown.
  // gate_enable_monitor, bound into every clock_gate, counts into these.
  // +min_gates raises the bound for a design with more gates, and
  // +expect_gate names one gate whose enable must have been sampled.
  localparam int MIN_GATES = 100;
  int min_gates = MIN_GATES;
  string expect_gate = "";
  int gates_sampled = 0;
  int gate_samples = 0;
  int gate_unknown = 0;
  int expected_samples = 0;
  int expected_unknown = 0;

  // APB MASTER
  int accesses = 0;
  int refused = 0;

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                            output bit error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'd0;
    apb_pstrb <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        error = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        error = apb_pslverr;
        read_data = apb_prdata;
        if (!write && apb_checked)
          sample(APB_PRDATA_READ, $isunknown(apb_prdata));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    accesses++;
    refused += error;
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
  endtask

  task automatic read_reg(bit [11:0] address);
    bit [31:0] read_data;
    bit error;
    apb_access(1'b0, address, 32'd0, read_data, error);
  endtask

  task automatic set_up_frames();
    write_reg(A_IRQ_ENABLE, $urandom_range(0, 63));
    write_reg(A_STATUS, 32'h3F);
    write_reg(A_FRAME_SIZE, {5'd0, 11'(HEIGHT), 5'd0, 11'(WIDTH)});
    write_reg(A_MODE, 32'd0);
    write_reg(A_CONTROL, 32'd1);
  endtask

  // One staging row of W0, which ends with an SRAM write
  task automatic load_weight_row(int row);
    for (int word = 0; word < 8; word++)
      write_reg(A_WEIGHTS + 12'(32 * row + 4 * word), $urandom);
  endtask

  // +read_crc reads OUTPUT_CRC and OUTPUT_FRAMES ahead of the random reads.
  // They come first and draw no random number, so the rest of the run is
  // the same with or without them.
  bit read_crc = 0;
  int crc_reads = 0;

  task automatic random_reads(int count);
    bit [11:0] addresses [6] = '{A_ID, A_CONTROL, A_STATUS, A_IRQ_ENABLE, A_STATE, A_FRAME_SIZE};
    if (read_crc) begin
      read_reg(A_OUTPUT_CRC);
      read_reg(A_FRAMES);
      crc_reads += 2;
    end
    for (int i = 0; i < count; i++)
      read_reg(addresses[$urandom_range(0, 5)]);
  endtask

  // VIDEO SOURCE
  // A frame of WIDTH by HEIGHT pixels, one every 8 cycles, with a random line
  // blanking above the 16-pixel minimum. stop_after cuts it after that many
  // pixels, when positive.
  task automatic send_frame(int stop_after);
    int period;
    int sent;
    period = 8 * WIDTH + 136 + $urandom_range(0, 64);
    sent = 0;
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        @(posedge clk);
        vin_valid <= 1'b1;
        vin_sof <= y == 0 && x == 0;
        vin_eol <= x == WIDTH - 1;
        vin_data <= 10'($urandom);
        @(posedge clk);
        vin_valid <= 1'b0;
        vin_sof <= 1'b0;
        vin_eol <= 1'b0;
        repeat (6) @(posedge clk);
        sent++;
        if (stop_after > 0 && sent == stop_after)
          return;
      end
      repeat (period - 8 * WIDTH) @(posedge clk);
    end

    // Three flush rows and the four lines of vertical blanking
    repeat (8 * period) @(posedge clk);
  endtask

  // RESETS
  task automatic core_reset_pulse();
    #($urandom_range(0, 9000) / 1000.0);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    #($urandom_range(0, 9000) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    #($urandom_range(0, 9000) / 1000.0);
    presetn = 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (6) @(posedge pclk);
    #($urandom_range(0, 9000) / 1000.0);
    presetn = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int failed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    void'($value$plusargs("min_gates=%d", min_gates));
    void'($value$plusargs("expect_gate=%s", expect_gate));
    read_crc = $test$plusargs("read_crc");

    // Power-up: reset pins and inputs start unknown, then both resets fall
    // at random times and rise at others.
    rst_n = 1'bx;
    presetn = 1'bx;
    {vin_valid, vin_sof, vin_eol, vin_data} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb} = 'x;
    fork
      begin
        #($urandom_range(1000, 20000) / 1000.0);
        rst_n = 1'b0;
      end
      begin
        #($urandom_range(1000, 20000) / 1000.0);
        presetn = 1'b0;
      end
    join
    #(45.0 + $urandom_range(0, 30000) / 1000.0);
    {apb_psel, apb_penable} = 2'b00;
    {apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb} = '0;
    fork
      begin
        #($urandom_range(0, 10000) / 1000.0);
        presetn = 1'b1;
      end
      begin
        #($urandom_range(0, 10000) / 1000.0);
        {vin_valid, vin_sof, vin_eol, vin_data} = '0;
        rst_n = 1'b1;
      end
    join
    $display("seed %0d: pclk phase %0.3f ns, both resets released by %0.3f ns", seed, pclk_phase, $realtime);
    repeat (6) @(posedge pclk);

    // First frame, with a weight row written while it runs
    set_up_frames();
    fork
      send_frame(0);
      begin
        load_weight_row(0);
        random_reads(8);
      end
    join

    // Core reset alone in mid-frame, then a new frame
    write_reg(A_CONTROL, 32'd1);
    fork
      send_frame($urandom_range(WIDTH + 1, 3 * WIDTH));
      begin
        repeat ($urandom_range(200, 500)) @(posedge clk);
        core_reset_pulse();
      end
    join
    repeat (20) @(posedge pclk);
    random_reads(4);
    set_up_frames();
    send_frame(0);

    // APB reset alone during a weight write, then accesses again
    fork
      load_weight_row(1);
      begin
        repeat ($urandom_range(10, 40)) @(posedge pclk);
        apb_reset_pulse();
      end
    join
    repeat (4) @(posedge pclk);
    random_reads(6);
    repeat (100) @(posedge clk);

    // RESULT
    failed = 0;
    foreach (names[i]) begin
      if (unknown[i] > 0)
        $display("%s: %0d samples, %0d unknown, the first at %0.3f ns", names[i], samples[i], unknown[i],
                 first_unknown[i]);
      else
        $display("%s: %0d samples, never unknown", names[i], samples[i]);
      if (unknown[i] > 0 || samples[i] == 0)
        failed++;
    end
    $display("%0d output pairs in %0d lines, %0d APB accesses of which %0d refused", pairs, lines, accesses,
             refused);
    if (lines < 8) begin
      $display("the run sent too few output lines to judge");
      failed++;
    end
    $display("clock gate enables: %0d gates sampled, %0d samples, %0d unknown", gates_sampled, gate_samples,
             gate_unknown);
    if (gate_unknown > 0 || gates_sampled < min_gates) begin
      $display("the enables of %0d gates were sampled, at least %0d expected, %0d samples unknown",
               gates_sampled, min_gates, gate_unknown);
      failed++;
    end
    if (expect_gate != "") begin
      $display("clock gate %s: %0d samples, %0d unknown", expect_gate, expected_samples, expected_unknown);
      if (expected_samples == 0)
        failed++;
    end
    if (read_crc)
      $display("OUTPUT_CRC and OUTPUT_FRAMES read %0d times", crc_reads);
    if (failed > 0) begin
      $error("%0d control outputs were unknown after reset or never sampled", failed);
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog: the run did not end in 200 us");
    $display("FOURSTATE FAIL");
    $finish;
  end
endmodule

module gate_enable_monitor (
  input wire clk_in,
  input wire enable
);
  bit sampled = 0;
  bit expected = 0;

  // The gate's path must end in dut.NAME, so that a name is matched whole.
  // The plusarg is read at time 0, so the match waits one delta.
  initial begin
    string path;
    string name;
    path = $sformatf("%m");
    #0;
    name = {"dut.", fourstate_tb.expect_gate, ".u_enable_monitor"};
    expected = fourstate_tb.expect_gate != "" && path.len() >= name.len() &&
               path.substr(path.len() - name.len(), path.len() - 1) == name;
  end

  always @(posedge clk_in)
    if (fourstate_tb.core_checked) begin
      if (!sampled) begin
        sampled = 1;
        fourstate_tb.gates_sampled++;
      end
      fourstate_tb.gate_samples++;
      if (expected)
        fourstate_tb.expected_samples++;
      if ($isunknown(enable)) begin
        if (fourstate_tb.gate_unknown < 5)
          $display("GATE ENABLE UNKNOWN %m at %0.3f ns", $realtime);
        fourstate_tb.gate_unknown++;
        if (expected)
          fourstate_tb.expected_unknown++;
      end
    end
endmodule

bind clock_gate gate_enable_monitor u_enable_monitor (
  .clk_in (clk_in),
  .enable (enable)
);
