--- a/tb/olivenite_lut_tb.sv
+++ b/tb/olivenite_lut_tb.sv
@@ -19,6 +19,7 @@
   localparam int COPY_END = 67;
   localparam int REBUILD_END = 15_131;
   localparam int STATUS_SLACK = 3;
+  localparam int SPAN_READS = 32;
   localparam int LINE_PIXELS = 32;
   localparam int LINE_BLANK = 8;
   localparam int FRAME_LINES = 4;
@@ -34,6 +35,7 @@
   localparam logic [11:0] ADDR_ACTIVE_EN = 12'h011;
   localparam logic [11:0] ADDR_STAGED = 12'h100;
   localparam logic [11:0] ADDR_ACTIVE = 12'h200;
+  localparam logic [31:0] BYPASS_ACTIVE = 32'h40;
 
   // follows QUAL_UNITS, 2 in this build
   localparam logic [31:0] IDENT_VALUE = 32'h4F4C_0002;
@@ -67,6 +69,7 @@
     realtime     ack_time;
     int          raise_cycle;
     int          ack_cycle;
+    logic [1:0]  bypass_seen;
   } transfer_t;
 
   logic        clk = 1'b0;
@@ -174,6 +177,12 @@
   logic [35:0] model_next_color = '0;
   logic [31:0] qualifier_words [8];
 
+  // STATUS bit 6 of the frame model by clk cycle: bit v is set if it was v in that cycle
+  localparam int HISTORY = 1 << 15;
+  logic [1:0]  bypass_history [HISTORY];
+  int          status_reads = 0;
+  int          status_spans = 0;
+
   // register port monitor
   bit          monitor_on = 1'b0;
   logic        seen_req = 1'b0;
@@ -241,23 +250,41 @@
   end
 
   // vector files
+  // A release 1.2 case folder holds only the files that differ from release 1.1, so a file it
+  // lacks is read from the release 1.1 folder of the same case.
+  task automatic find_case_file(input string name, output string path);
+    string cases = "build/olivenite_lut_eco/src/tests/cases/";
+    string paths [2] = '{{cases, "release_1_2/", case_name, "/", name}, {cases, case_name, "/", name}};
+    path = "";
+    foreach (paths[i]) begin
+      if (path == "") begin
+        int file = $fopen(paths[i], "r");
+        if (file != 0) begin
+          $fclose(file);
+          path = paths[i];
+        end
+      end
+    end
+    if (path == "") stop_run({paths[0], " is missing"});
+  endtask
+
   task automatic load_case();
-    string folder = {"tests/cases/", case_name, "/"};
-    string names [3] = '{"pixels.hex", "expect.hex", "regs.hex"};
+    string folder = {"build/olivenite_lut_eco/src/tests/cases/release_1_2/", case_name, "/"};
+    string pixels_path;
+    string expect_path;
+    string regs_path;
 
     for (int i = 0; i < MAX_LINES; i++) begin
       pixel_file[i] = '1;
       expect_file[i] = '1;
     end
     for (int i = 0; i < MAX_OPS; i++) op_file[i] = '1;
-    foreach (names[i]) begin
-      int file = $fopen({folder, names[i]}, "r");
-      if (file == 0) stop_run({folder, names[i], " is missing"});
-      $fclose(file);
-    end
-    $readmemh({folder, "pixels.hex"}, pixel_file);
-    $readmemh({folder, "expect.hex"}, expect_file);
-    $readmemh({folder, "regs.hex"}, op_file);
+    find_case_file("pixels.hex", pixels_path);
+    find_case_file("expect.hex", expect_path);
+    find_case_file("regs.hex", regs_path);
+    $readmemh(pixels_path, pixel_file);
+    $readmemh(expect_path, expect_file);
+    $readmemh(regs_path, op_file);
 
     // lines carry 40, 39 and 80 bits, so a set top nibble marks an unread entry
     while (pixel_lines < MAX_LINES && pixel_file[pixel_lines][43:40] == 4'h0) pixel_lines++;
@@ -368,6 +395,10 @@
     return scan_mode ? 0 : 2;
   endfunction
 
+  function automatic logic [1:0] bypass_active_seen();
+    return (model_frame_bypass || !model_table_valid) ? 2'b10 : 2'b01;
+  endfunction
+
   // called after rising edge `cycle`, before the next inputs are applied
   function automatic void observe(int cycle);
     pixel_out_t actual = {pix_out_valid, pix_out_sof, pix_out_eol, pix_out_rgb};
@@ -375,8 +406,14 @@
     flight_t head;
     int source = cycle - (LATENCY - 1);
 
+    // A frame start seen here changes bit 6 from clk_edges == cycle + 2 on. rst_n may
+    // have fallen in either of the last two cycles, so both may also hold 1.
+    bypass_history[(cycle + 1) % HISTORY] = bypass_active_seen();
+
     // a core reset drops every pixel in flight
     if (applied.rst_low || rst_n === 1'b0) begin
+      bypass_history[cycle % HISTORY] |= 2'b10;
+      bypass_history[(cycle + 1) % HISTORY] |= 2'b10;
       last_reset_cycle = cycle;
       in_flight.delete();
       model_bypass = 1'b0;
@@ -456,6 +493,22 @@
     pixels_finished = 1'b1;
   endtask
 
+  // bit 6 of a STATUS read against the frame model over the read's window
+  function automatic void check_bypass_active(inout transfer_t result, input int from, input int to);
+    result.bypass_seen = '0;
+    if (to - from >= HISTORY) begin
+      report_error("STATUS read longer than the bit 6 history");
+      return;
+    end
+    for (int cycle = from; cycle <= to; cycle++)
+      result.bypass_seen |= bypass_history[cycle % HISTORY];
+    status_reads++;
+    if (result.bypass_seen == 2'b11) status_spans++;
+    if (!(result.data[6] === 1'b1 ? result.bypass_seen[1] : result.data[6] === 1'b0 && result.bypass_seen[0]))
+      report_error($sformatf("STATUS 0x%08h read between clk cycles %0d and %0d: bypass_active is %0d there",
+                             result.data, from, to, !result.data[6]));
+  endfunction
+
   // register port requester
   task automatic scramble_request();
     reg_write = 1'($urandom);
@@ -471,17 +524,24 @@
     int waited = 0;
     int hold_left = 0;
     bit acked = 1'b0;
+    int window_from;
+    int window_to = 0;
+    int edge_cycle = clk_edges;
+    int previous_edge_cycle;
 
     result = '{data: '0, acks: 0, aborted: 1'b0, timed_out: 1'b0, ack_time: 0.0,
-               raise_cycle: clk_edges, ack_cycle: 0};
+               raise_cycle: clk_edges, ack_cycle: 0, bypass_seen: 2'b00};
     #(DRIVE_DELAY);
     reg_req = 1'b1;
     reg_write = write;
     reg_addr = addr;
     reg_wdata = wdata;
+    window_from = clk_edges;
 
     forever begin
       @(posedge reg_clk);
+      previous_edge_cycle = edge_cycle;
+      edge_cycle = clk_edges;
       waited++;
       if (waited > TRANSFER_TIMEOUT) begin
         result.timed_out = 1'b1;
@@ -503,6 +563,7 @@
         result.data = reg_rdata;
         result.ack_time = $realtime - 2.0 * REG_HALF_PERIOD;
         result.ack_cycle = clk_edges;
+        window_to = previous_edge_cycle;
         hold_left = hold_cycles;
       end
       if (acked) begin
@@ -511,6 +572,10 @@
       end
     end
 
+    // reg_ack is seen one reg_clk edge after it rises, as ack_time says
+    if (directed && !write && addr == ADDR_STATUS && result.acks > 0)
+      check_bypass_active(result, window_from, window_to);
+
     #(DRIVE_DELAY);
     reg_req = 1'b0;
     scramble_request();
@@ -538,13 +603,25 @@
     data = result.data;
   endtask
 
+  // bit 6 of STATUS is judged in transfer, against the frame model
   task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
     logic [31:0] data;
+    logic [31:0] judged = addr == ADDR_STATUS ? ~BYPASS_ACTIVE : '1;
     reg_read_word(addr, data);
-    if (data !== expected)
+    if ((data & judged) !== (expected & judged))
       report_error($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, addr, data, expected));
   endtask
 
+  // STATUS with bit 6 given, read where the frame model holds it for the whole transfer
+  task automatic status_expect(input logic [31:0] expected, input string what);
+    transfer_t result;
+    transfer(1'b0, ADDR_STATUS, '0, 1'b0, 0, result);
+    if (result.data !== expected)
+      report_error($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, result.data, expected));
+    if (result.bypass_seen != (expected[6] ? 2'b10 : 2'b01))
+      report_error($sformatf("%s: the frame model gives bypass_active %b over the read", what, result.bypass_seen));
+  endtask
+
   // register operations from regs.hex
   task automatic run_op_file();
     transfer_t result;
@@ -892,7 +969,7 @@
     logic [31:0] value = status.data;
     string where = $sformatf("STATUS 0x%02h read between clk cycles %0d and %0d of the rebuild", value,
                              status.raise_cycle - start, status.ack_cycle - start);
-    if (value[31:6] != '0 || value[5] || value[4:3] != table_bits)
+    if (value[31:7] != '0 || value[5] || value[4:3] != table_bits)
       report_error({where, ": unexpected bits"});
     if (status.raise_cycle > start + 1 && status.ack_cycle < start + COPY_END && value[1:0] != 2'b11)
       report_error({where, ": copy should be running"});
@@ -1139,6 +1216,115 @@
     wait_frame_starts(1);
   endtask
 
+  // STATUS bit 6 around frame starts, swaps, bypass writes and each reset
+  task automatic control_write(bit bypass);
+    hold_frames();
+    reg_write_word(ADDR_CONTROL, {31'b0, bypass});
+    model_bypass = bypass;
+  endtask
+
+  task automatic reg_reset_pulse();
+    wait_reg_cycles(1);
+    #(DRIVE_DELAY);
+    reg_rst_n = 1'b0;
+    wait_reg_cycles(3);
+    #10.0;
+    reg_rst_n = 1'b1;
+    @(posedge reg_clk);
+  endtask
+
+  task automatic test_bypass_active();
+    int spans_before;
+
+    start_directed();
+    hold_frames();
+
+    // first frames after reset, without a table
+    status_expect(BYPASS_ACTIVE, "STATUS before the first frame start");
+    request_frame_start();
+    status_expect(BYPASS_ACTIVE, "STATUS in the first frame");
+    control_write(1'b1);
+    request_frame_start();
+    status_expect(BYPASS_ACTIVE, "STATUS in a frame without a table, bypass set");
+    control_write(1'b0);
+    request_frame_start();
+    status_expect(BYPASS_ACTIVE, "STATUS in a frame without a table, bypass clear");
+
+    // the frame with the swap, then bypass set and cleared in mid-frame
+    stage_offset_qualifier();
+    build_table({5'b01010, 11'h0AB, 4'h5, 12'h000}, 0);
+    hold_frames();
+    status_expect(32'h18, "STATUS in the frame after the swap");
+    control_write(1'b1);
+    status_expect(32'h18, "STATUS after setting bypass in mid-frame");
+    wait_reg_cycles(8);
+    status_expect(32'h18, "STATUS later in the same frame");
+    request_frame_start();
+    wait_reg_cycles(1);
+    status_expect(32'h58, "STATUS after the frame start with bypass set");
+    control_write(1'b0);
+    status_expect(32'h58, "STATUS after clearing bypass in mid-frame");
+    request_frame_start();
+    wait_reg_cycles(1);
+    status_expect(32'h18, "STATUS after the frame start with bypass clear");
+    request_frame_start();
+    wait_reg_cycles(1);
+    status_expect(32'h18, "STATUS after a frame start without a swap");
+
+    // reads whose transfer a frame start may fall into, bit 6 changing at each
+    spans_before = status_spans;
+    for (int i = 0; i < SPAN_READS; i++) begin
+      transfer_t result;
+      int count;
+      control_write(!model_bypass);
+      wait_reg_cycles(i % 3);
+      count = frame_starts;
+      frame_request = 1'b1;
+      transfer(1'b0, ADDR_STATUS, '0, 1'b0, 0, result);
+      if (frame_starts == count) request_frame_start();
+    end
+    $display("%0d of %0d STATUS reads spanned a change of bypass_active", status_spans - spans_before,
+             SPAN_READS);
+    if (status_spans == spans_before) report_error("no STATUS read spanned a change of bypass_active");
+
+    // register port reset alone in mid-traffic, with bit 6 clear and set
+    control_write(1'b0);
+    request_frame_start();
+    frames_auto = 1'b1;
+    wait_frame_starts(1);
+    reg_reset_pulse();
+    status_expect(32'h18, "STATUS as the first access after a register port reset");
+    control_write(1'b1);
+    frames_auto = 1'b1;
+    wait_frame_starts(1);
+    reg_reset_pulse();
+    status_expect(32'h58, "STATUS as the first access after a register port reset, bypass set");
+    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after a register port reset");
+
+    // core reset alone in mid-traffic, with no frame start until the reads are done
+    control_write(1'b0);
+    request_frame_start();
+    wait_reg_cycles(1);
+    status_expect(32'h18, "STATUS before the core reset");
+    schedule_core_reset(clk_edges + 5, 25);
+    wait (rst_n === 1'b0);
+    do @(posedge reg_clk); while (rst_n !== 1'b1);
+    status_expect(BYPASS_ACTIVE, "STATUS as the first access after a core reset");
+    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
+    status_expect(BYPASS_ACTIVE, "STATUS after a core reset, before a frame start");
+
+    // first frames after the core reset
+    frames_auto = 1'b1;
+    wait_frame_starts(2);
+    status_expect(BYPASS_ACTIVE, "STATUS in the first frames after a core reset");
+    control_write(1'b1);
+    request_frame_start();
+    status_expect(BYPASS_ACTIVE, "STATUS after a core reset, bypass set");
+    control_write(1'b0);
+    frames_auto = 1'b1;
+    wait_frame_starts(2);
+  endtask
+
   task automatic finish_run();
     if (!directed) begin
       if (compared_lines != pixel_lines)
@@ -1147,6 +1333,7 @@
         report_error($sformatf("ran %0d of %0d register operations", ops_done, op_count));
     end
     $display("%0d valid pixels out, %0d register transfers", out_pixels, transfers);
+    if (directed) $display("%0d STATUS reads with bit 6 judged, %0d across a change", status_reads, status_spans);
     $display("FIGURE cycles %0d", clk_edges);
     if (latency_count > 0) $display("FIGURE latency_cycles %0d", latency_max);
     if (case_name == "workload") begin
@@ -1178,6 +1365,7 @@
       run_op_file();
     end else begin
       if (test_name == "reg_reset") test_reg_reset();
+      else if (test_name == "bypass_active") test_bypass_active();
       else test_core_reset();
       traffic_stop = 1'b1;
     end
@@ -1209,9 +1397,11 @@
     else if ($value$plusargs("test=%s", test_name)) directed = 1'b1;
     for (int i = 0; i < 32; i++) expected_ring[i] = '0;
     for (int i = 0; i < 8; i++) qualifier_words[i] = '0;
+    for (int i = 0; i < HISTORY; i++) bypass_history[i] = '0;
 
     if (!directed && case_name == "") stop_run("give +case=NAME or +test=NAME");
-    if (directed && test_name != "reg_reset" && test_name != "core_reset") stop_run({"unknown test ", test_name});
+    if (directed && test_name != "reg_reset" && test_name != "core_reset" && test_name != "bypass_active")
+      stop_run({"unknown test ", test_name});
     if (!directed) load_case();
 
     // both resets from the start, falling before the first clk edge so that every
