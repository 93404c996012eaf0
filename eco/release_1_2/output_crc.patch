diff --git a/rtl/blondin_sr.v b/rtl/blondin_sr.v
index 7727fa7..19818c0 100644
--- a/rtl/blondin_sr.v
+++ b/rtl/blondin_sr.v
@@ -255,6 +255,24 @@ module blondin_sr #(
         .output_busy (output_busy)
     );
 
+    // OUTPUT CRC
+    wire [31:0] output_crc;
+    wire [15:0] output_frames;
+
+    output_crc u_output_crc (
+        .clk           (clk_video),
+        .rst           (rst),
+        .scan_en       (scan_en),
+        .frame_abort   (frame_abort),
+        .act_height    (act_height),
+        .vout_valid    (vout_valid),
+        .vout_sof      (vout_sof),
+        .vout_eol      (vout_eol),
+        .vout_data     (vout_data),
+        .output_crc    (output_crc),
+        .output_frames (output_frames)
+    );
+
     // NETWORK
     wire         a1_valid;
     wire [1:0]   a1_tag;
@@ -441,6 +459,8 @@ module blondin_sr #(
         .frame_busy  (frame_busy),
         .line_period (line_period),
         .output_busy (output_busy),
+        .output_crc  (output_crc),
+        .output_frames (output_frames),
         .wt_req      (wt_req),
         .wt_sram     (wt_sram),
         .wt_row      (wt_row),
diff --git a/rtl/output_crc.v b/rtl/output_crc.v
new file mode 100644
index 0000000..0d32931
--- /dev/null
+++ b/rtl/output_crc.v
@@ -0,0 +1,84 @@
+// CRC-32 and count of every complete output frame.
+module output_crc (
+    input  wire        clk,
+    input  wire        rst,
+    input  wire        scan_en,
+
+    input  wire        frame_abort,
+    input  wire [10:0] act_height,
+
+    input  wire        vout_valid,
+    input  wire        vout_sof,
+    input  wire        vout_eol,
+    input  wire [19:0] vout_data,
+
+    output reg  [31:0] output_crc,
+    output reg  [15:0] output_frames
+);
+
+    localparam [31:0] POLY = 32'h04C1_1DB7;
+    localparam [31:0] INIT = 32'hFFFF_FFFF;
+
+    // CRC STEP
+    // Left pixel then right pixel, each most significant bit first.
+    function [31:0] crc_step;
+        input [31:0] crc;
+        input [19:0] pair;
+        reg   [19:0] bits;
+        integer      index;
+        begin
+            bits     = {pair[9:0], pair[19:10]};
+            crc_step = crc;
+            for (index = 19; index >= 0; index = index - 1)
+                crc_step = {crc_step[30:0], 1'b0} ^ ({32{crc_step[31] ^ bits[index]}} & POLY);
+        end
+    endfunction
+
+    reg [31:0] crc;
+    reg [11:0] lines_left;
+    reg        open;
+
+    wire [31:0] crc_next  = crc_step(vout_sof ? INIT : crc, vout_data);
+    wire        last_pair = vout_valid & vout_eol & open & (lines_left == 12'd0) & ~frame_abort;
+
+    // The unit is clocked only for a pair, an abort or reset.
+    wire clk_crc;
+
+    clock_gate u_gate_crc (
+        .clk_in      (clk),
+        .enable      (rst | vout_valid | frame_abort),
+        .test_enable (scan_en),
+        .clk_out     (clk_crc)
+    );
+
+    // RUNNING CRC
+    always @(posedge clk_crc) begin
+        if (vout_valid)
+            crc <= crc_next;
+        if (vout_valid & vout_sof)
+            lines_left <= {act_height, 1'b0} - 12'd1;
+        else if (vout_valid & vout_eol)
+            lines_left <= lines_left - 12'd1;
+    end
+
+    always @(posedge clk_crc) begin
+        if (rst | frame_abort)
+            open <= 1'b0;
+        else if (vout_valid & vout_sof)
+            open <= 1'b1;
+        else if (last_pair)
+            open <= 1'b0;
+    end
+
+    // RESULT
+    always @(posedge clk_crc) begin
+        if (rst) begin
+            output_crc    <= 32'd0;
+            output_frames <= 16'd0;
+        end else if (last_pair) begin
+            output_crc    <= crc_next;
+            output_frames <= output_frames + 16'd1;
+        end
+    end
+
+endmodule
diff --git a/rtl/regs.v b/rtl/regs.v
index 531ab62..108c7de 100644
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -29,6 +29,8 @@ module regs #(
     input  wire         frame_busy,
     input  wire [16:0]  line_period,
     input  wire         output_busy,
+    input  wire [31:0]  output_crc,
+    input  wire [15:0]  output_frames,
 
     // weight writes
     output reg          wt_req,
@@ -102,6 +104,8 @@ module regs #(
     reg         sel_irq_enable;
     reg         sel_state;
     reg         sel_line_period;
+    reg         sel_output_crc;
+    reg         sel_output_frames;
     reg         sel_mode;
     reg         sel_size;
     reg         sel_shifts;
@@ -155,6 +159,8 @@ module regs #(
         sel_irq_enable  <= aligned & (word == 10'h003);
         sel_state       <= aligned & (word == 10'h004);
         sel_line_period <= aligned & (word == 10'h005);
+        sel_output_crc  <= aligned & (word == 10'h006);
+        sel_output_frames <= aligned & (word == 10'h007);
         sel_mode        <= aligned & (word == 10'h008);
         sel_size        <= aligned & (word == 10'h009);
         sel_shifts      <= aligned & (word == 10'h00A);
@@ -203,6 +209,12 @@ module regs #(
             read_word = shadow_coeff[{coeff_index, 5'd0} +: 32];
     end
 
+    // The CRC registers answer beside the older ones. A write to either is
+    // accepted and changes nothing.
+    wire sel_output = sel_output_crc | sel_output_frames;
+    wire [31:0] output_word = ({32{sel_output_crc}} & output_crc)
+                            | ({32{sel_output_frames}} & {16'd0, output_frames});
+
     // HANDSHAKE
     wire weight_start = write_done & sel_weight;
 
@@ -251,8 +263,8 @@ module regs #(
             ack_slverr <= 1'b0;
             ack_rdata  <= 32'd0;
         end else begin
-            ack_slverr <= refused;
-            ack_rdata  <= (cmd_write | refused) ? 32'd0 : read_word;
+            ack_slverr <= refused & ~sel_output;
+            ack_rdata  <= ((cmd_write | refused) ? 32'd0 : read_word) | (cmd_write ? 32'd0 : output_word);
         end
     end
 
diff --git a/tb/blondin_sr_tb.sv b/tb/blondin_sr_tb.sv
index 3112057..b873e10 100644
--- a/tb/blondin_sr_tb.sv
+++ b/tb/blondin_sr_tb.sv
@@ -10,6 +10,8 @@ module blondin_sr_tb;
   localparam bit [11:0] A_IRQ_ENABLE  = 12'h00C;
   localparam bit [11:0] A_STATE       = 12'h010;
   localparam bit [11:0] A_LINE_PERIOD = 12'h014;
+  localparam bit [11:0] A_OUTPUT_CRC  = 12'h018;
+  localparam bit [11:0] A_OUTPUT_FRAMES = 12'h01C;
   localparam bit [11:0] A_MODE        = 12'h020;
   localparam bit [11:0] A_FRAME_SIZE  = 12'h024;
   localparam bit [11:0] A_SHIFTS      = 12'h028;
@@ -160,6 +162,8 @@ module blondin_sr_tb;
     int lower;
     int zero_from;
     longint stop_at;
+    longint room_end;                        // first pair of the next line, for an odd line short of room
+    bit pixels_undefined;                    // line after an odd line short of room
     longint first_pair;
     longint last_pair;
   endclass
@@ -217,6 +221,14 @@ module blondin_sr_tb;
   bit apb_in_reset = 1'b1;
   longint rise_edge = 0;                     // clk edge before rst_n rose
   sr_frame ambiguous_frame;
+  bit [31:0] output_crc = 0;
+  bit [15:0] output_frames = 0;
+  bit [31:0] crc_before = 0;                 // values before the latest load
+  bit [15:0] frames_before = 0;
+  realtime crc_load_time = -1.0;
+  longint crc_load_edge = 0;
+  bit crc_unread = 1'b0;                     // latest load not yet read back
+  bit crc_reads_held = 1'b0;
 
   function automatic bit [31:0] register_mask(bit [11:0] address);
     case (address)
@@ -235,7 +247,7 @@ module blondin_sr_tb;
   function automatic bit is_mapped(bit [11:0] address);
     if (address[1:0] != 2'b00)
       return 0;
-    return address <= A_LINE_PERIOD || is_shadow(address) || address >= A_WEIGHTS;
+    return address <= A_OUTPUT_FRAMES || is_shadow(address) || address >= A_WEIGHTS;
   endfunction
 
   function automatic bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobes);
@@ -270,6 +282,11 @@ module blondin_sr_tb;
     status = CORE_RESET;
     status_unknown = 6'h00;
     measured_period = 17600;
+    output_crc = 0;
+    output_frames = 0;
+    crc_before = 0;
+    frames_before = 0;
+    crc_unread = 1'b0;
   endtask
 
   function automatic sr_params decode_shadow();
@@ -345,12 +362,33 @@ module blondin_sr_tb;
     line.lower = current.width;
     line.zero_from = -1;
     line.stop_at = 0;
+    line.room_end = 0;
+    line.pixels_undefined = 0;
     line.first_pair = -1;
     line.last_pair = -1;
+
+    // A line period under floor(P/2) + 4*WIDTH + 4 leaves the odd line before
+    // this one too little room. That line is cut without vout_eol or never
+    // starts, and the pixels of this line are not defined.
+    if (index % 2 == 0)
+      for (int i = lines.size() - 1; i >= 0; i--)
+        if (lines[i].frame == current && lines[i].index == index - 1 &&
+            lines[i].start + 4 * current.width + 4 > line.start) begin
+          current.short_period = 1;
+          line.pixels_undefined = 1;
+          $display("output line %0d due at edge %0d and line %0d at edge %0d: line %0d may be cut or never start",
+                   index - 1, lines[i].start, index, line.start, index - 1);
+          if (lines[i].start >= line.start)
+            lines.delete(i);
+          else
+            lines[i].room_end = line.start;
+          break;
+        end
     position = lines.size();
     while (position > 0 && lines[position - 1].start > line.start)
       position = position - 1;
-    if (position > 0 && lines[position - 1].start + 4 * lines[position - 1].frame.width > line.start)
+    if (position > 0 && lines[position - 1].room_end == 0 &&
+        lines[position - 1].start + 4 * lines[position - 1].frame.width > line.start)
       fail($sformatf("bench: output line %0d overlaps the line before", index));
     lines.insert(position, line);
   endtask
@@ -364,6 +402,13 @@ module blondin_sr_tb;
     int w;
     set_status(bits);
     w = current.width;
+
+    // Every output frame still open is abandoned too, whichever frame the abort belongs to
+    if (current.abandoned_at < 0)
+      current.abandoned_at = e;
+    foreach (lines[i])
+      if (lines[i].frame.abandoned_at < 0)
+        lines[i].frame.abandoned_at = e;
     for (int i = lines.size() - 1; i >= 0; i--) begin
       if (lines[i].frame != current || lines[i].start + 4 * w <= e)
         continue;
@@ -385,6 +430,20 @@ module blondin_sr_tb;
     flight_time = $realtime;
   endtask
 
+  // OUTPUT_CRC and OUTPUT_FRAMES take a complete frame at the edge after its last pair
+  task automatic load_crc(sr_frame f, longint e);
+    if (crc_unread)
+      fail($sformatf("bench: OUTPUT_FRAMES %0d was never read back before the next load", output_frames));
+    crc_before = output_crc;
+    frames_before = output_frames;
+    output_crc = f.signature();
+    output_frames = output_frames + 1;
+    crc_load_time = $realtime;
+    crc_load_edge = e + 1;
+    crc_unread = 1'b1;
+    $display("%0dx%0d frame loads OUTPUT_CRC %08h, OUTPUT_FRAMES %0d at edge %0d", f.width, f.height, output_crc, output_frames, e + 1);
+  endtask
+
   task automatic land_commit();
     active = decode_shadow();
     active_bank = !active_bank;
@@ -591,14 +650,26 @@ module blondin_sr_tb;
         void'(lines.pop_front());
         continue;
       end
+      if (line.room_end != 0 && e >= line.room_end) begin
+        $display("output line %0d cut after %0d of %0d pairs, at the next line", line.index,
+                 (e - line.start + 3) / 4, line.frame.width);
+        void'(lines.pop_front());
+        continue;
+      end
       break;
     end
     if (lines.size() > 0 && e >= lines[0].start) begin
       line = lines[0];
       w = line.frame.width;
       d = e - line.start;
-      if (d % 4 == 0) begin
-        x = int'(d / 4);
+      x = int'(d / 4);
+
+      // A line short of room may stop after any pair but its last, and
+      // nothing of it follows the first pair that is missing
+      if (d % 4 == 0 && line.room_end != 0 && (vout_valid !== 1'b1 || x == w - 1)) begin
+        $display("output line %0d cut after %0d of %0d pairs, at edge %0d", line.index, x, w, e);
+        void'(lines.pop_front());
+      end else if (d % 4 == 0) begin
         expect_valid = 1;
         expect_sof = line.index == 0 && x == 0;
         expect_eol = x == w - 1;
@@ -629,6 +700,9 @@ module blondin_sr_tb;
         if (x == w - 1) begin
           line.last_pair = e;
           last_line_end = e;
+          if (line.index == 2 * line.frame.height - 1 && line.stop_at == 0 && line.frame.ready &&
+              !line.frame.short_period && (line.frame.abandoned_at < 0 || line.frame.abandoned_at >= e))
+            load_crc(line.frame, e);
           if (!line.prefix && line.stop_at == 0)
             lines_whole = lines_whole + 1;
           if (workload_figures) begin
@@ -640,7 +714,8 @@ module blondin_sr_tb;
       end
     end
     if (output_checks && !(zero_allowed && observed_zero)) begin
-      if (vout_valid !== expect_valid || vout_sof !== expect_sof || vout_eol !== expect_eol || vout_data !== expect_data) begin
+      if (vout_valid !== expect_valid || vout_sof !== expect_sof || vout_eol !== expect_eol ||
+          (vout_data !== expect_data && !(expect_valid && line.pixels_undefined))) begin
         if (expect_valid)
           fail($sformatf("line %0d pair %0d: expected valid %b sof %b eol %b data %05h (%0d, %0d), seen %b %b %b %05h (%0d, %0d)",
                          lines.size() > 0 ? line.index : -1, x, expect_valid, expect_sof, expect_eol, expect_data,
@@ -834,6 +909,18 @@ module blondin_sr_tb;
           if (changed_during(period_time, access_setup))
             mask = 0;
         end
+
+        // A read that meets a load returns the whole old or the whole new value
+        A_OUTPUT_CRC: begin
+          expected = output_crc;
+          if (changed_during(crc_load_time, access_setup) && data === crc_before)
+            expected = crc_before;
+        end
+        A_OUTPUT_FRAMES: begin
+          expected = {16'd0, output_frames};
+          if (changed_during(crc_load_time, access_setup) && data === {16'd0, frames_before})
+            expected = {16'd0, frames_before};
+        end
         default: begin
           if (is_shadow(address))
             expected = shadow[address];
@@ -859,6 +946,7 @@ module blondin_sr_tb;
 
   function automatic bit output_busy_through(longint setup_edge);
     return lines.size() > 0 && lines[0].start < setup_edge - 20 && !lines[0].prefix && lines[0].stop_at == 0 &&
+           lines[0].room_end == 0 &&
            lines[0].start + 4 * lines[0].frame.width > clk_edge + 20;
   endfunction
 
@@ -908,6 +996,40 @@ module blondin_sr_tb;
     end
   end
 
+  // CRC READ-BACK
+  // Both registers are read through the agent after every load. The reads wait
+  // 8 edges, so that only the new values pass, and leave apb_start_now alone.
+  initial begin : crc_monitor
+    apb_request_t request;
+    bit [11:0] addresses [2];
+    int ticket;
+    addresses[0] = A_OUTPUT_FRAMES;
+    addresses[1] = A_OUTPUT_CRC;
+    forever begin
+      wait (crc_unread);
+      while (clk_edge < crc_load_edge + 8)
+        @(posedge clk);
+      while (crc_reads_held || apb_requests.size() != 0)
+        @(posedge pclk);
+      if (crc_unread && !core_in_reset) begin
+        foreach (addresses[i]) begin
+          request.write = 1'b0;
+          request.address = addresses[i];
+          request.data = 0;
+          request.strobes = 4'h0;
+          request.raw = 1'b0;
+          request.now = 1'b0;
+          ticket = apb_issued;
+          apb_issued = apb_issued + 1;
+          apb_requests.push_back(request);
+          -> apb_request_event;
+          wait (apb_done > ticket);
+        end
+      end
+      crc_unread = 1'b0;
+    end
+  end
+
   // RESETS
   task automatic core_reset_fall();
     longint e;
@@ -1015,6 +1137,14 @@ module blondin_sr_tb;
         fail($sformatf("read of %03h: %08h, the test expects %08h", address, data, expected));
     endtask
 
+    // Both registers against the model, once the latest load has been read back
+    static task check_output_crc();
+      bit [31:0] data;
+      wait (!crc_unread);
+      reg_read(A_OUTPUT_FRAMES, data);
+      reg_read(A_OUTPUT_CRC, data);
+    endtask
+
     static task clear_status();
       reg_write(A_STATUS, 32'h3F);
     endtask
@@ -1173,8 +1303,16 @@ module blondin_sr_tb;
 
     static task start_up();
       bit [31:0] data;
+      bit [31:0] crc;
       bit error;
       reset_registers();
+
+      // CRC model on the check string 123456789
+      crc = 32'hFFFF_FFFF;
+      for (int i = 0; i < 9; i++)
+        crc = crc_step(crc, 32'h31 + i, 8);
+      if (crc !== 32'h0376_E6E7)
+        fail($sformatf("bench: CRC model gives %08h for 123456789, expected 0376E6E7", crc));
       foreach (bank_known[b, s, k]) begin
         bank_known[b][s][k] = 1'b0;
         bank_rows[b][s][k] = '0;
@@ -1523,10 +1661,14 @@ module blondin_sr_tb;
       first = next_start(last_row, period);
       f = noise_frame(48, 6);
       send_frame(f, first, period, last_row);
+
+      // The read-back of frame 2 waits, or it would push the COMMIT past vin_sof
+      crc_reads_held = 1'b1;
       wait_edge(first - 40);
       commit();
       wait_edge(first + 4);
       resolve_commit();
+      crc_reads_held = 1'b0;
 
       // Writes refused while COMMIT is pending
       if (!commit_pending)
@@ -1696,6 +1838,50 @@ module blondin_sr_tb;
       send_frame(f, first, period, last_row);
       wait_quiet();
       check_state(5'h08);
+
+      // Core resets alone in mid-frame clear OUTPUT_CRC and OUTPUT_FRAMES
+      check_output_crc();
+      read_expect(A_OUTPUT_FRAMES, 32'h2);
+      reset_in_line_zero(period, A_OUTPUT_CRC);
+      read_expect(A_OUTPUT_FRAMES, 32'h0);
+      read_expect(A_OUTPUT_CRC, 32'h0);
+      clear_status();
+      reg_write(A_FRAME_SIZE, {5'd0, 11'd6, 5'd0, 11'd48});
+      commit();
+      first = soon(200);
+      f = noise_frame(48, 6);
+      send_frame(f, first, period, last_row);
+      wait_quiet();
+      check_output_crc();
+      read_expect(A_OUTPUT_FRAMES, 32'h1);
+      read_expect(A_OUTPUT_CRC, f.signature());
+      reset_in_line_zero(period, A_OUTPUT_FRAMES);
+      read_expect(A_OUTPUT_CRC, 32'h0);
+      read_expect(A_OUTPUT_FRAMES, 32'h0);
+    endtask
+
+    // Sends a 48x6 frame on the active parameters, resets the core 40 edges
+    // into its output line 0, and reads one register in the first cycle after
+    static task reset_in_line_zero(int period, bit [11:0] address);
+      sr_frame f;
+      longint first;
+      longint last_row;
+      bit [31:0] data;
+      bit error;
+      first = soon(200);
+      f = noise_frame(48, 6);
+      send_frame(f, first, period, last_row);
+      wait_edge(first + 3 * period + 4 * 48 + 256 + 40);
+      core_reset_fall();
+      #50;
+      core_reset_rise();
+      @(posedge pclk);
+      apb_start_now = 1'b1;
+      apb_access(1'b0, address, 0, 0, data, error);
+      $display("read of %03h in the first cycle after the core reset: PSLVERR %b data %08h", address, error, data);
+      if (!error && data !== 0)
+        fail($sformatf("%03h reads %08h just after the core reset", address, data));
+      repeat (4) @(posedge pclk);
     endtask
 
     // APB RESET ALONE
@@ -1782,8 +1968,33 @@ module blondin_sr_tb;
       first = next_start(last_row, period);
       f = noise_frame(96, 8);
       send_frame(f, first, period, last_row);
+
+      // APB resets alone in mid-frame keep frame 1's OUTPUT_CRC and OUTPUT_FRAMES
+      wait_edge(first + 3 * period);
+      check_output_crc();
+      read_expect(A_OUTPUT_FRAMES, 32'h1);
+      apb_reset_in_frame(A_OUTPUT_CRC, output_crc);
+      wait_edge(first + 4 * period);
+      apb_reset_in_frame(A_OUTPUT_FRAMES, 32'h1);
       wait_quiet();
       check_stimulus(f);
+      check_output_crc();
+      read_expect(A_OUTPUT_FRAMES, 32'h2);
+      read_expect(A_OUTPUT_CRC, f.signature());
+    endtask
+
+    // APB reset with no access in flight, and a read in the first cycle after
+    static task apb_reset_in_frame(bit [11:0] address, bit [31:0] expected);
+      bit [31:0] data;
+      bit error;
+      apb_reset_fall();
+      #50;
+      apb_reset_rise();
+      @(posedge pclk);
+      apb_start_now = 1'b1;
+      apb_access(1'b0, address, 0, 0, data, error);
+      if (error !== 1'b0 || data !== expected)
+        fail($sformatf("%03h after the APB reset: PSLVERR %b data %08h, expected %08h", address, error, data, expected));
     endtask
 
     // STREAM ERRORS
@@ -1972,6 +2183,67 @@ module blondin_sr_tb;
       end
     endtask
 
+    // Aborts around the last pair of a frame
+    // A vin_sof abandons each of three 24x4 frames on the edge before, at and
+    // after the last pair of its last line, and starts the next frame. A line
+    // period of 1000 cycles keeps that pair inside the frame's flight. The
+    // frame must load from the edge of its last pair on, and the fourth frame
+    // ends normally.
+    static task abort_near_last_pair();
+      sr_frame frames [4];
+      pixel_t pixels [$];
+      out_line line;
+      longint first [4];
+      longint last_pair [4];
+      int offsets [3] = '{-1, 0, 1};
+      string names [3] = '{"1 edge before", "at", "1 edge after"};
+      string outcome;
+      int period;
+      int count;
+      bit [31:0] data;
+      period = 1000;
+      reg_write(A_MODE, 0);
+      reg_write(A_FRAME_SIZE, {5'd0, 11'd4, 5'd0, 11'd24});
+      commit();
+      count = output_frames;
+      first[0] = soon(200);
+      for (int k = 0; k < 4; k++) begin
+        frames[k] = noise_frame(24, 4);
+        last_pair[k] = first[k] + 6 * period + 4 * 24 + 256 + period / 2 + 4 * 23;
+        if (k < 3)
+          first[k + 1] = last_pair[k] + offsets[k];
+        pixels.delete();
+        frame_pixels(frames[k], first[k], period, pixels);
+        send_pixels(frames[k], pixels);
+      end
+      for (int k = 0; k < 4; k++) begin
+        wait_edge(first[k] + 3 * period + 2);
+        line = null;
+        foreach (lines[i])
+          if (lines[i].frame == frames[k] && lines[i].index == 7)
+            line = lines[i];
+        if (line == null || line.start + 4 * 23 != last_pair[k])
+          fail($sformatf("bench: last pair of frame %0d not scheduled at edge %0d", k, last_pair[k]));
+        wait_edge(last_pair[k] + 24);
+        reg_read(A_OUTPUT_FRAMES, data);
+        outcome = data == count ? "not loaded" : (data == count + 1 ? "loaded" : "wrong count");
+        if (k == 3 || offsets[k] >= 0)
+          count = count + 1;
+        if (k == 3) begin
+          if (data !== count)
+            fail($sformatf("frame without abort: OUTPUT_FRAMES %0d, the test expects %0d", data, count));
+        end else begin
+          $display("abort %s the last pair: OUTPUT_FRAMES %0d, frame %s", names[k], data, outcome);
+          if (data !== count)
+            fail($sformatf("abort %s the last pair: OUTPUT_FRAMES %0d, the test expects %0d", names[k], data, count));
+        end
+        reg_read(A_OUTPUT_CRC, data);
+      end
+      wait_quiet();
+      expect_status(ERR_SOF | FRAME_START);
+      clear_status();
+    endtask
+
     static task test_stream_errors();
       sr_params p;
       int period;
@@ -1995,6 +2267,7 @@ module blondin_sr_tb;
       // Periods that put a missing pixel 3 and 2 edges before line 1
       abort_near_line(48, 6, min_period(48) + 10, 1, 4);
       abort_near_line(48, 6, min_period(48) + 12, 1, 4);
+      abort_near_last_pair();
 
       // A wide frame for a line cut in mid-send
       p.width = 480;
@@ -2104,6 +2377,44 @@ module blondin_sr_tb;
       wait_quiet();
       expect_status(ERR_SOF | FRAME_START);
       clear_status();
+
+      // Row 4 one cycle short of a lost source, then a shorter period from
+      // row 5. Line 3 must go out whole at the bound of 983 and at 1000. It
+      // loses at least its last pair at 982 and 900 and never starts at 600,
+      // and the frame after each of these must load.
+      long_period = 8 * 47 + 2 * period - 1;
+      short_period_frame(period, long_period, long_period / 2 + 4 * 48 + 4, 1);
+      short_period_frame(period, long_period, long_period / 2 + 4 * 48 + 3, 0);
+      short_period_frame(period, long_period, 1000, 1);
+      short_period_frame(period, long_period, period, 0);
+      short_period_frame(period, long_period, 1000, 1);
+      short_period_frame(period, long_period, 900, 0);
+      short_period_frame(period, long_period, 1000, 1);
+    endtask
+
+    // A 48x8 frame with rows 0 to 4 at the given periods and rows 5 to 7 at
+    // short_period, which loads OUTPUT_CRC only if it leaves room for line 3
+    static task short_period_frame(int period, int long_period, int short_period, bit loads);
+      sr_frame f;
+      pixel_t pixels [$];
+      longint starts [$];
+      int frames;
+      f = noise_frame(48, 8);
+      starts.push_back(soon(200));
+      for (int r = 1; r < 8; r++)
+        starts.push_back(starts[r - 1] + (r < 4 ? period : (r == 4 ? long_period : short_period)));
+      frame_pixels_at(f, starts, pixels);
+      frames = output_frames;
+      send_pixels(f, pixels);
+      wait_quiet();
+      $display("48x8 frame with a period of %0d after %0d: OUTPUT_FRAMES %0d to %0d", short_period, long_period,
+               frames, output_frames);
+      if (f.short_period == loads || output_frames != 16'(frames + loads))
+        fail($sformatf("bench: the frame with a period of %0d after %0d loads %0d times, the test expects %0d",
+                       short_period, long_period, 16'(output_frames - frames), loads));
+      check_output_crc();
+      expect_status(FRAME_START);
+      clear_status();
     endtask
 
     // SMALL FRAMES AND GOLDEN VECTORS
@@ -2235,6 +2546,12 @@ module blondin_sr_tb;
       send_frame(f, first, period, last_row);
       wait_frame_start(first);
 
+      // At the shortest spacing the size swap comes just after the 30x7 frame's last pair
+      $display("FRAME_SIZE swaps to 42x9 %0d edges after the last pair of the 30x7 frame", first - crc_load_edge + 1);
+      if (crc_load_edge < first - 100)
+        fail("bench: the 30x7 frame did not load just before the size swap");
+      check_output_crc();
+
       // A tall frame for the upper bits of the row count
       p.width = 24;
       p.height = 70;
@@ -2317,11 +2634,12 @@ module blondin_sr_tb;
     // REGISTERS
     static task test_regs();
       bit [31:0] data;
+      bit [31:0] crc;
       sr_frame f;
       sr_params p;
       longint first;
       longint last_row;
-      bit [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h02C, 12'h050, 12'h07C, 12'h100, 12'h400, 12'h7FC};
+      bit [11:0] unmapped [8] = '{12'h01E, 12'h054, 12'h02C, 12'h050, 12'h07C, 12'h100, 12'h400, 12'h7FC};
 
       // Reset values
       read_expect(A_ID, {16'h4253, 8'h01, 8'(lanes)});
@@ -2330,6 +2648,8 @@ module blondin_sr_tb;
       read_expect(A_IRQ_ENABLE, 32'h1F);
       read_expect(A_STATE, 32'h0);
       read_expect(A_LINE_PERIOD, 17600);
+      read_expect(A_OUTPUT_CRC, 32'h0);
+      read_expect(A_OUTPUT_FRAMES, 32'h0);
       read_expect(A_MODE, 32'h0);
       read_expect(A_FRAME_SIZE, 32'h0438_0780);
       read_expect(A_SHIFTS, 32'h0);
@@ -2409,9 +2729,13 @@ module blondin_sr_tb;
       reg_write(A_ID, 32'h0);
       reg_write(A_STATE, 32'hFFFF_FFFF);
       reg_write(A_LINE_PERIOD, 32'h0);
+      reg_write(A_OUTPUT_CRC, 32'hFFFF_FFFF);
+      reg_write(A_OUTPUT_FRAMES, 32'hFFFF_FFFF, 4'h3);
       read_expect(A_ID, {16'h4253, 8'h01, 8'(lanes)});
       check_state(5'h00);
       read_expect(A_LINE_PERIOD, 17600);
+      read_expect(A_OUTPUT_CRC, 32'h0);
+      read_expect(A_OUTPUT_FRAMES, 32'h0);
       read_expect(A_STATUS, 32'h0);
 
       // COMMIT, writes refused while it is pending, and its landing
@@ -2447,6 +2771,112 @@ module blondin_sr_tb;
       repeat (8) @(posedge pclk);
       reg_write(A_STATUS, FRAME_START);
       read_expect(A_STATUS, 32'h0);
+
+      // Writes to OUTPUT_CRC and OUTPUT_FRAMES after a load change nothing
+      check_output_crc();
+      crc = output_crc;
+      read_expect(A_OUTPUT_FRAMES, 32'h1);
+      reg_write(A_OUTPUT_CRC, ~crc);
+      reg_write(A_OUTPUT_CRC, 32'h0, 4'h5);
+      reg_write(A_OUTPUT_FRAMES, 32'hFFFF_FFFE);
+      reg_write(A_OUTPUT_FRAMES, 32'h0, 4'h1);
+      read_expect(A_OUTPUT_CRC, crc);
+      read_expect(A_OUTPUT_FRAMES, 32'h1);
+
+      crc_read_cases();
+    endtask
+
+    // Reads that meet a load
+    // A train of 24x4 frames gives one load every 2567 edges, 7 more than the
+    // shortest spacing, so that each load moves about one clk edge against
+    // pclk. Single reads of OUTPUT_FRAMES and OUTPUT_CRC, one a frame, are set
+    // up from 30 to 7 edges before the load, and then software's sequence of
+    // OUTPUT_FRAMES, OUTPUT_CRC and OUTPUT_FRAMES steps across it.
+    static task crc_read_cases();
+      localparam int SINGLE = 24;
+      localparam int SEQUENCES = 6;
+      sr_frame frames [SINGLE + SEQUENCES];
+      longint starts [SINGLE + SEQUENCES];
+      out_line line;
+      longint first;
+      longint last_row;
+      longint load;
+      longint setup_offset;
+      bit [11:0] address;
+      bit [31:0] previous;
+      bit [31:0] data;
+      bit [31:0] count;
+      bit [31:0] recount;
+      bit [31:0] crc;
+      int period;
+      int old_seen [2];
+      int new_seen [2];
+      int lead;
+      int tries;
+      clear_status();
+      period = min_period(24);
+      first = soon(300);
+      foreach (frames[i]) begin
+        frames[i] = noise_frame(24, 4);
+        starts[i] = first;
+        send_frame(frames[i], first, period, last_row);
+        first = last_row + 5 * period + 7;
+      end
+      foreach (old_seen[i]) begin
+        old_seen[i] = 0;
+        new_seen[i] = 0;
+      end
+      foreach (frames[i]) begin
+        wait_edge(starts[i] + 3 * period + 2);
+        line = null;
+        foreach (lines[j])
+          if (lines[j].frame == frames[i] && lines[j].index == 7)
+            line = lines[j];
+        if (line == null) begin
+          fail("bench: last line of a frame in the read train not scheduled");
+          return;
+        end
+        load = line.start + 4 * 23 + 1;
+
+        // Single read
+        if (i < SINGLE) begin
+          address = i % 2 == 0 ? A_OUTPUT_FRAMES : A_OUTPUT_CRC;
+          previous = address == A_OUTPUT_CRC ? output_crc : {16'd0, output_frames};
+          wait_edge(load - 31 + 12 * (2 * i / SINGLE));
+          reg_read(address, data);
+          setup_offset = longint'(access_setup / clk_period_ns) - load;
+          if (data === previous)
+            old_seen[i % 2] = old_seen[i % 2] + 1;
+          else
+            new_seen[i % 2] = new_seen[i % 2] + 1;
+          $display("read of %03h set up %0d edges from the load: %s value", address, setup_offset,
+                   data === previous ? "old" : "new");
+          continue;
+        end
+
+        // Sequence started from 360 edges before the load on
+        lead = 360 - 70 * (i - SINGLE);
+        wait_edge(load - lead);
+        tries = 0;
+        do begin
+          tries = tries + 1;
+          reg_read(A_OUTPUT_FRAMES, count);
+          reg_read(A_OUTPUT_CRC, crc);
+          reg_read(A_OUTPUT_FRAMES, recount);
+          $display("sequence from %0d edges before the load, try %0d: OUTPUT_FRAMES %0d, OUTPUT_CRC %08h, OUTPUT_FRAMES %0d",
+                   lead, tries, count, crc, recount);
+        end while (count != recount && tries < 2);
+        if (count != recount)
+          fail($sformatf("OUTPUT_FRAMES read %0d and %0d around OUTPUT_CRC on the second try", count, recount));
+        else if (!(count == output_frames && crc == output_crc) && !(count == frames_before && crc == crc_before))
+          fail($sformatf("OUTPUT_CRC %08h read between two counts of %0d belongs to another frame", crc, count));
+      end
+      $display("reads meeting a load: OUTPUT_FRAMES %0d old, %0d new; OUTPUT_CRC %0d old, %0d new",
+               old_seen[0], new_seen[0], old_seen[1], new_seen[1]);
+      if (old_seen[0] == 0 || new_seen[0] == 0 || old_seen[1] == 0 || new_seen[1] == 0)
+        fail("bench: the read sweep did not reach both sides of the load");
+      wait_quiet();
+      expect_status(FRAME_START);
     endtask
 
     static task run_test(string name);
@@ -2496,6 +2926,7 @@ module blondin_sr_tb;
     bench::start_up();
     bench::run_test(test_name);
     bench::wait_quiet();
+    bench::check_output_crc();
     if (video_queue.size() != 0 || lines.size() != 0)
       fail("bench: stimulus or expected output left over");
     finish_run();
diff --git a/tb/sr_model.sv b/tb/sr_model.sv
index 0b34a57..07627e3 100644
--- a/tb/sr_model.sv
+++ b/tb/sr_model.sv
@@ -45,6 +45,27 @@ package sr_model;
     return state;
   endfunction
 
+  // OUTPUT CRC
+
+  localparam bit [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
+
+  // Feeds the low bits of value into the CRC, most significant bit first
+  function automatic bit [31:0] crc_step(bit [31:0] crc, bit [31:0] value, int bits);
+    bit feedback;
+    for (int i = bits - 1; i >= 0; i--) begin
+      feedback = crc[31] ^ value[i];
+      crc = crc << 1;
+      if (feedback)
+        crc = crc ^ CRC_POLYNOMIAL;
+    end
+    return crc;
+  endfunction
+
+  function automatic bit [31:0] crc_pair(bit [31:0] crc, int pair);
+    crc = crc_step(crc, pair & 1023, 10);
+    return crc_step(crc, (pair >> 10) & 1023, 10);
+  endfunction
+
   // MAC LIST
 
   function automatic int mac_index(int layer, int out_channel, int in_channel, int tap);
@@ -122,6 +143,8 @@ package sr_model;
     sr_params params;
     int saturated;                       // residuals at -128 or 127
     int changed;                         // pixels that the residual moved
+    longint abandoned_at;                // abandoning edge, or -1
+    bit short_period;                    // an odd line left without room, so the frame never loads
     int clipped[3];                      // values of each layer that sat8 clipped
 
     local int maps[];                    // a1, a2 and r, four channels each
@@ -133,6 +156,8 @@ package sr_model;
       ready = 0;
       saturated = 0;
       changed = 0;
+      abandoned_at = -1;
+      short_period = 0;
       foreach (clipped[i])
         clipped[i] = 0;
     endfunction
@@ -231,6 +256,14 @@ package sr_model;
     function int pair(int line, int x);
       return pairs[line * width + x];
     endfunction
+
+    function bit [31:0] signature();
+      bit [31:0] crc;
+      crc = 32'hFFFF_FFFF;
+      foreach (pairs[i])
+        crc = crc_pair(crc, pairs[i]);
+      return crc;
+    endfunction
   endclass
 
 endpackage
