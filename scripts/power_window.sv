`timescale 1ns/1ps

module power_window (
  input logic clk,
  input logic pclk,
  input logic vin_valid,
  input logic vin_sof,
  input logic vin_eol,
  input logic vout_valid,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pready
);
  string dump_file = "activity.vcd";
  int frame = 1;
  int row = -1;
  int access = -1;
  int stop = -1;
  int offset = 0;
  int cycles = 4000;
  bit idle = 0;

  // TRIGGER
  // The window opens +window_offset= clk edges after the first pixel of row
  // +window_row= of frame +window_frame=, after the +window_access=-th
  // completed APB access, or once +window_stop= edges have passed without a
  // pixel after frame +window_frame= started.
  int frame_count = 0;
  int eol_count = 0;
  int access_count = 0;
  int quiet = 0;
  bit armed = 0;
  bit dumping = 0;

  initial begin
    void'($value$plusargs("window_file=%s", dump_file));
    void'($value$plusargs("window_frame=%d", frame));
    void'($value$plusargs("window_row=%d", row));
    void'($value$plusargs("window_access=%d", access));
    void'($value$plusargs("window_stop=%d", stop));
    void'($value$plusargs("window_offset=%d", offset));
    void'($value$plusargs("window_cycles=%d", cycles));
    idle = $test$plusargs("window_idle");
    if ((row >= 0) + (access >= 0) + (stop >= 0) != 1)
      $fatal(1, "power window: give exactly one of +window_row=, +window_access= and +window_stop=");
  end

  always @(posedge clk)
    if (!armed && vin_valid) begin
      if (vin_sof) begin
        frame_count <= frame_count + 1;
        eol_count <= vin_eol;
        if (frame_count + 1 == frame && row == 0)
          armed <= 1'b1;
      end else if (frame_count == frame && row >= 0) begin
        if (eol_count == row)
          armed <= 1'b1;
        eol_count <= eol_count + vin_eol;
      end
    end

  always @(posedge clk)
    if (!armed && stop >= 0 && frame_count >= frame) begin
      quiet <= vin_valid ? 0 : quiet + 1;
      if (!vin_valid && quiet + 1 == stop)
        armed <= 1'b1;
    end

  always @(posedge pclk)
    if (!armed && access >= 0 && apb_psel && apb_penable && apb_pready) begin
      access_count <= access_count + 1;
      if (access_count + 1 == access)
        armed <= 1'b1;
    end

  // An idle window that sees a pixel enter or a pair leave is no idle window
  always @(posedge clk)
    if (dumping && idle && (vin_valid !== 1'b0 || vout_valid !== 1'b0))
      $error("power window: traffic at %0.3f ns in an idle window", $realtime);

  // DUMP
  // The run goes on to the testbench's own verdict after the window, so the
  // dump is switched off rather than the run ended. The simulator then writes
  // every net as unknown at the close and a last time stamp at the end of the
  // run, which the make rule cuts off at the $dumpoff line.
  initial begin
    wait (armed);
    repeat (offset) @(posedge clk);
    if (row >= 0)
      $display("power window: %0d clk cycles from %0.3f ns, %0d edges into row %0d of frame %0d",
               cycles, $realtime, offset, row, frame);
    else if (access >= 0)
      $display("power window: %0d clk cycles from %0.3f ns, %0d edges after APB access %0d",
               cycles, $realtime, offset, access);
    else
      $display("power window: %0d clk cycles from %0.3f ns, %0d edges after %0d without a pixel in frame %0d",
               cycles, $realtime, offset, stop, frame);
    // Two levels reach the cell pins, which the power analysis annotates.
    // The netlist's own nets alone give it only the ports.
    $dumpfile(dump_file);
    $dumpvars(2, blondin_sr_tb.dut);
    dumping = 1;
    repeat (cycles) @(posedge clk);
    $dumpoff;
    $dumpflush;
    dumping = 0;
    $display("power window: closed at %0.3f ns", $realtime);
  end
endmodule

// Bound from outside, so that the testbench itself stays as it is.
bind blondin_sr_tb power_window window (
  .clk         (clk),
  .pclk        (pclk),
  .vin_valid   (vin_valid),
  .vin_sof     (vin_sof),
  .vin_eol     (vin_eol),
  .vout_valid  (vout_valid),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pready  (apb_pready)
);
