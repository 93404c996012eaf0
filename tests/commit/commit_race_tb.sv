`timescale 1ns/1ps

`ifndef COMMIT_DUT
`define COMMIT_DUT blondin_sr
`endif

module commit_race_tb;

  localparam bit [11:0] A_CONTROL = 12'h004;
  localparam bit [11:0] A_STATE   = 12'h010;
  localparam int FIRST_OFFSET = 0;
  localparam int LAST_OFFSET  = 40;
  localparam int ROUNDS       = 3;

  // CLOCKS
  real clk_period_ns = 0.84175;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint clk_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
      if (clk)
        clk_edge = clk_edge + 1;
    end
  end

  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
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

  `COMMIT_DUT dut (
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

  // EDGES OF THE TAKE AND OF THE COMMIT WRITE
  // Read from the register file only to sort the trials. Every check below
  // is made on what APB reads back.
  longint take_edge = -1;
  longint write_edge = -1;
  int takes = 0;

  always @(posedge clk) begin
    if (dut.u_regs.take_commit === 1'b1) begin
      take_edge <= clk_edge;
      takes <= takes + 1;
    end
    if (dut.u_regs.execute_step === 1'b1 && dut.u_regs.cmd_write === 1'b1
        && dut.u_regs.sel_control === 1'b1 && dut.u_regs.cmd_wdata[0] === 1'b1)
      write_edge <= clk_edge;
  end

  // APB
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int waits = 0; apb_pready !== 1'b1; waits++) begin
      if (waits > 100) begin
        $display("COMMIT MISS access to %03h never completed", address);
        $finish;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  int misses = 0;

  task automatic miss(input string text);
    misses++;
    $display("COMMIT MISS %s", text);
  endtask

  task automatic read_bit(input bit [11:0] address, input int position, output bit value);
    bit [31:0] data;
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      miss($sformatf("read of %03h ended with PSLVERR", address));
    value = data[position];
  endtask

  task automatic write_commit();
    bit [31:0] data;
    bit error;
    apb_access(1'b1, A_CONTROL, 32'h1, data, error);
    if (error)
      miss("COMMIT write ended with PSLVERR");
  endtask

  // One pixel with vin_sof, sampled at the edge after the next one
  task automatic send_sof();
    @(posedge clk);
    #0.1;
    vin_valid = 1'b1;
    vin_sof = 1'b1;
    @(posedge clk);
    #0.1;
    vin_valid = 1'b0;
    vin_sof = 1'b0;
  endtask

  task automatic wait_clk(input int edges);
    repeat (edges)
      @(posedge clk);
  endtask

  // TRIALS
  // Each trial resets the core, sets COMMIT, and writes COMMIT again while a
  // frame starts. The frame start moves one clk edge later in each trial, so
  // the second write's execute edge sweeps across the edge of the take. The
  // rounds wait a different number of pclk cycles after the reset, which
  // moves the phase of pclk against clk at the write.
  int early = 0;
  int level = 0;
  int late = 0;

  initial begin
    bit value;
    bit pending;
    string place;
    string label;

    #20;
    presetn = 1'b1;

    for (int trial = 0; trial < ROUNDS * (LAST_OFFSET - FIRST_OFFSET + 1); trial++) begin
      int offset;
      offset = FIRST_OFFSET + trial % (LAST_OFFSET - FIRST_OFFSET + 1);
      rst_n = 1'b0;
      #60;
      rst_n = 1'b1;
      repeat (10 + 3 * (trial / (LAST_OFFSET - FIRST_OFFSET + 1)))
        @(posedge pclk);

      write_commit();
      read_bit(A_CONTROL, 0, value);
      if (value !== 1'b1)
        miss($sformatf("trial %0d: CONTROL reads %b after the first COMMIT", trial, value));

      take_edge = -1;
      write_edge = -1;
      takes = 0;
      @(posedge pclk);
      fork
        write_commit();
        begin
          wait_clk(offset);
          send_sof();
        end
      join
      wait_clk(20);

      if (takes != 1 || write_edge < 0) begin
        miss($sformatf("trial %0d: %0d takes, write edge %0d", trial, takes, write_edge));
        continue;
      end
      pending = write_edge >= take_edge;
      if (write_edge < take_edge) begin
        early++;
        place = "before the take";
      end else if (write_edge == take_edge) begin
        level++;
        place = "at the take";
      end else begin
        late++;
        place = "after the take";
      end
      label = $sformatf("trial %0d (offset %0d, write %0d, take %0d, write %s)", trial, offset, write_edge, take_edge, place);
      if (write_edge == take_edge)
        $display("%s", label);

      // The take flips the bank once, and a later write is pending
      read_bit(A_CONTROL, 0, value);
      if (value !== pending)
        miss($sformatf("%s: CONTROL reads %b, expected %b", label, value, pending));
      read_bit(A_STATE, 4, value);
      if (value !== 1'b1)
        miss($sformatf("%s: ACTIVE_BANK reads %b after the take, expected 1", label, value));

      // A pending COMMIT lands at the next frame start
      send_sof();
      wait_clk(20);
      read_bit(A_CONTROL, 0, value);
      if (value !== 1'b0)
        miss($sformatf("%s: CONTROL reads %b after the next frame start, expected 0", label, value));
      read_bit(A_STATE, 4, value);
      if (value !== !pending)
        miss($sformatf("%s: ACTIVE_BANK reads %b after the next frame start, expected %b", label, value, !pending));
    end

    $display("commit race: %0d trials, write before the take in %0d, at it in %0d, after it in %0d",
             ROUNDS * (LAST_OFFSET - FIRST_OFFSET + 1), early, level, late);
    if (early == 0 || level == 0 || late == 0)
      miss("the sweep did not put the write before, at and after the take");
    if (misses == 0)
      $display("COMMIT PASS %0d", level);
    else
      $display("COMMIT FAIL %0d", misses);
    $finish;
  end

endmodule
