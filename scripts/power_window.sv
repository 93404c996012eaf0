`timescale 1ns/1ps

module power_window (
  input logic clk,
  input logic pclk,
  input logic vin_valid,
  input logic vin_sof,
  input logic vin_eol,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pready
);
  string dump_file = "activity.vcd";
  int frame = 1;
  int row = -1;
  int access = -1;
  int offset = 0;
  int cycles = 4000;

  // TRIGGER
  // The window opens +window_offset= clk edges after the first pixel of row
  // +window_row= of frame +window_frame=, or after the +window_access=-th
  // completed APB access.
  int frame_count = 0;
  int eol_count = 0;
  int access_count = 0;
  bit armed = 0;

  initial begin
    void'($value$plusargs("window_file=%s", dump_file));
    void'($value$plusargs("window_frame=%d", frame));
    void'($value$plusargs("window_row=%d", row));
    void'($value$plusargs("window_access=%d", access));
    void'($value$plusargs("window_offset=%d", offset));
    void'($value$plusargs("window_cycles=%d", cycles));
    if ((row < 0) == (access < 0))
      $fatal(1, "power window: give exactly one of +window_row= and +window_access=");
  end

  always @(posedge clk)
    if (!armed && row >= 0 && vin_valid) begin
      if (vin_sof) begin
        frame_count <= frame_count + 1;
        eol_count <= vin_eol;
        if (frame_count + 1 == frame && row == 0)
          armed <= 1'b1;
      end else if (frame_count == frame) begin
        if (eol_count == row)
          armed <= 1'b1;
        eol_count <= eol_count + vin_eol;
      end
    end

  always @(posedge pclk)
    if (!armed && access >= 0 && apb_psel && apb_penable && apb_pready) begin
      access_count <= access_count + 1;
      if (access_count + 1 == access)
        armed <= 1'b1;
    end

  // DUMP
  initial begin
    wait (armed);
    repeat (offset) @(posedge clk);
    if (row >= 0)
      $display("power window: %0d clk cycles from %0.3f ns, %0d edges into row %0d of frame %0d",
               cycles, $realtime, offset, row, frame);
    else
      $display("power window: %0d clk cycles from %0.3f ns, %0d edges after APB access %0d",
               cycles, $realtime, offset, access);
    // Two levels reach the cell pins, which the power analysis annotates.
    // The netlist's own nets alone give it only the ports.
    $dumpfile(dump_file);
    $dumpvars(2, blondin_sr_tb.dut);
    repeat (cycles) @(posedge clk);
    $display("power window: closed at %0.3f ns", $realtime);
    $dumpflush;
    $finish;
  end
endmodule

// Bound from outside, so that the testbench itself stays as it is.
bind blondin_sr_tb power_window window (
  .clk         (clk),
  .pclk        (pclk),
  .vin_valid   (vin_valid),
  .vin_sof     (vin_sof),
  .vin_eol     (vin_eol),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pready  (apb_pready)
);
