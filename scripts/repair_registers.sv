`timescale 1ns/1ps

module repair_register_monitor (
  input wire clk,
  input wire rst,
  input wire fire_one,
  input wire odd_ending
);
  localparam int REGISTERS = 2;

  string names [REGISTERS] = '{"u_output_store.fire_one", "u_output_store.odd_ending"};
  int samples [REGISTERS];
  int unknown [REGISTERS];
  int unknown_after_reset [REGISTERS];
  realtime first_unknown [REGISTERS];
  int resets = 0;
  bit after_reset = 0;

  function automatic void sample(int which, logic value);
    samples[which]++;
    if ($isunknown(value)) begin
      if (unknown[which] == 0)
        first_unknown[which] = $realtime;
      unknown[which]++;
      if (after_reset)
        unknown_after_reset[which]++;
    end
  endfunction

  // Sampled like the control outputs, from the four-state bench's check
  // start on, and apart at the first edge after each core reset ends.
  always @(negedge clk)
    if (fourstate_tb.core_checked) begin
      sample(0, fire_one);
      sample(1, odd_ending);
      after_reset = 0;
    end

  always @(negedge rst)
    if (fourstate_tb.core_checked) begin
      resets++;
      after_reset = 1;
    end

  final begin
    int failed;
    failed = 0;
    foreach (names[i]) begin
      $display("REPAIR REGISTER %s: %0d samples, %0d unknown, %0d of them at the first edge after a reset%s",
               names[i], samples[i], unknown[i], unknown_after_reset[i],
               unknown[i] > 0 ? $sformatf(", the first at %0.3f ns", first_unknown[i]) : "");
      if (unknown[i] > 0 || samples[i] == 0)
        failed++;
    end
    $display("REPAIR REGISTERS %s after %0d core resets", failed == 0 && resets > 0 ? "PASS" : "FAIL", resets);
  end
endmodule

bind output_store repair_register_monitor u_repair_monitor (
  .clk        (clk),
  .rst        (rst),
  .fire_one   (fire_one),
  .odd_ending (odd_ending)
);
