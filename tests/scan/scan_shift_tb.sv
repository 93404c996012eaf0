`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 64;                  // bits compared after the longest chain fills

  // CHAIN TABLE
  // One line a chain from the netlist trace: index, length, inverted, clock.
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    int chain_clock;
    int seen;
    seen = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", index, chain_length, chain_inverted, chain_clock) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "bad line in %s: chain %0d length %0d", path, index, chain_length);
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      if (chain_length > longest)
        longest = chain_length;
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS)
      $fatal(1, "%s lists %0d chains, expected %0d", path, seen, CHAINS);
  end

  // CLOCKS
  // Both shift clocks run at 100 MHz.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // DUT
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;
  wire  [19:0] vout_data;
  wire  [31:0] apb_prdata;
  wire         vout_valid;
  wire         vout_sof;
  wire         vout_eol;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  blondin_sr dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .vin_valid   (1'b0),
    .vin_sof     (1'b0),
    .vin_eol     (1'b0),
    .vin_data    (10'd0),
    .vout_valid  (vout_valid),
    .vout_sof    (vout_sof),
    .vout_eol    (vout_eol),
    .vout_data   (vout_data),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT AND COMPARE
  // The bit driven before edge j leaves scan_out after edge j + length - 1.
  bit pattern [CHAINS][$];

  initial begin
    int seed;
    int cycles;
    int errors [CHAINS];
    int checked [CHAINS];
    int first_known [CHAINS];
    int failed;
    bit four_state;
    logic expected;
    seed = 1;
    failed = 0;
    four_state = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    cycles = longest + TAIL;
    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
      checked[k] = 0;
      first_known[k] = -1;
    end

    for (int j = 1; j <= cycles; j++) begin
      @(negedge clk);
      if (j == 1)
        four_state = $isunknown(scan_out);
      else
        for (int k = 0; k < CHAINS; k++) begin
          if (first_known[k] < 0 && !$isunknown(scan_out[k]))
            first_known[k] = j - 1;
          if (j - 1 >= length[k]) begin
            expected = pattern[k][j - 1 - length[k]] ^ inverted[k];
            checked[k]++;
            if (scan_out[k] !== expected) begin
              if (errors[k] < 3)
                $display("chain %0d: after edge %0d scan_out is %b, expected %b", k, j - 1, scan_out[k], expected);
              errors[k]++;
            end
          end
        end
      for (int k = 0; k < CHAINS; k++) begin
        // Opening run of 0011 to see both polarities, then random bits
        bit value;
        value = j <= 8 ? bit'(((j - 1) >> 1) & 1) : bit'($urandom_range(0, 1));
        pattern[k].push_back(value);
        scan_in[k] = value;
      end
    end
    @(negedge clk);
    for (int k = 0; k < CHAINS; k++) begin
      expected = pattern[k][cycles - length[k]] ^ inverted[k];
      checked[k]++;
      if (scan_out[k] !== expected)
        errors[k]++;
    end

    // From an unknown start, scan_out must stay unknown until the first
    // bit shifted in reaches it, which gives the length exactly.
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  length %4d  inverted %0d  first known after %4d bits  %4d bits compared  %0d wrong",
               k, length[k], inverted[k], first_known[k], checked[k], errors[k]);
      if (errors[k] > 0 || checked[k] < TAIL || (four_state && first_known[k] != length[k]))
        failed++;
    end
    if (!four_state)
      $display("note: scan_out was known from the start, so lengths rest on the compared bits alone");
    if (failed > 0) begin
      $error("%0d of %0d chains failed the shift", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
