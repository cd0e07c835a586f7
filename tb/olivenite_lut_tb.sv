module olivenite_lut_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int LATENCY = 12;
  localparam int MAX_LINES = 1 << 21;
  localparam int MAX_OPS = 1 << 16;
  localparam int ERROR_LIMIT = 10;
  localparam int TRANSFER_TIMEOUT = 2000;
  localparam int POLL_LIMIT = 2000;
  localparam int LOST_MARGIN = 64;
  localparam int WATCHDOG_MARGIN = 200_000;
  localparam int DIRECTED_CYCLES = 400_000;
  // an acknowledge already in the synchronizer may arrive this many reg_clk edges into a core reset
  localparam int STALE_ACK_EDGES = 3;
  // reg_clk edges after the core leaves reset
  localparam int READY_AFTER_CORE_RESET = 4;
  localparam int ACK_AFTER_CORE_RESET = 4;
  // reg_clk edges from the release of reg_rst_n to reg_ack for a register read kept raised through it
  localparam int ACK_AFTER_PORT_RESET = 12;
  localparam int COPY_END = 67;
  localparam int REBUILD_END = 15_131;
  localparam int STATUS_SLACK = 3;
  localparam int SPAN_READS = 32;
  localparam int CAPTURE_LAGS = 4;
  localparam int CAPTURE_CUTS = 25;
  localparam logic [31:0] CUT_ENABLES = 32'h970E;
  localparam int ACK_CUT_AFTERS = 5;
  localparam int ACK_CUT_LENGTHS = 8;
  localparam int STAGED_CUTS = 17;
  localparam int LINE_PIXELS = 32;
  localparam int LINE_BLANK = 8;
  localparam int FRAME_LINES = 4;
  localparam realtime REG_HALF_PERIOD = 20.0;
  localparam realtime REG_FIRST_EDGE = 8.3005;
  localparam realtime DRIVE_DELAY = 2.0;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_IDENT = 12'h003;
  localparam logic [11:0] ADDR_STAGED_EN = 12'h010;
  localparam logic [11:0] ADDR_ACTIVE_EN = 12'h011;
  localparam logic [11:0] ADDR_STAGED = 12'h100;
  localparam logic [11:0] ADDR_ACTIVE = 12'h200;
  localparam logic [31:0] BYPASS_ACTIVE = 32'h40;

  // follows QUAL_UNITS, 2 in this build
  localparam logic [31:0] IDENT_VALUE = 32'h4F4C_0002;

  typedef struct packed {
    logic        rst_low;
    logic        valid;
    logic        sof;
    logic        eol;
    logic [35:0] rgb;
  } pixel_in_t;

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        eol;
    logic [35:0] rgb;
  } pixel_out_t;

  typedef struct {
    int   cycle;
    logic sof;
    logic eol;
  } flight_t;

  typedef struct {
    logic [31:0] data;
    int          acks;
    bit          aborted;
    bit          timed_out;
    realtime     ack_time;
    int          raise_cycle;
    int          ack_cycle;
    logic [1:0]  bypass_seen;
  } transfer_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic [35:0] pix_in_rgb = '0;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic [35:0] pix_out_rgb;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  olivenite_lut dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_rgb    (pix_in_rgb),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_rgb   (pix_out_rgb),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  real   period_ns = 6.666;
  string case_name = "";
  string test_name = "";
  bit    directed = 1'b0;
  int    errors = 0;
  int    clk_edges = 0;
  int    watchdog_limit = DIRECTED_CYCLES;
  bit    stopping = 1'b0;
  bit    traffic_started = 1'b0;

  // clk's half period and last rising edge, and once set, the lag of its next rising edge behind one of reg_clk
  realtime clk_half = 3.333;
  realtime clk_rise_time = 0.0;
  realtime clk_lag = -1.0;

  // vectors
  logic [43:0] pixel_file [MAX_LINES];
  logic [42:0] expect_file [MAX_LINES];
  logic [83:0] op_file [MAX_OPS];
  int          pixel_lines = 0;
  int          op_count = 0;
  int          ops_done = 0;
  int          compared_lines = 0;
  bit          ops_finished = 1'b0;

  // pixel side
  pixel_in_t  applied = '0;
  int         last_reset_cycle = -100;
  pixel_out_t expected_ring [32];
  flight_t    in_flight [$];
  int         latency_max = 0;
  int         latency_count = 0;
  int         first_out_cycle = -1;
  int         last_out_cycle = -1;
  int         out_pixels = 0;
  realtime    first_in_time = 0.0;
  realtime    last_out_time = 0.0;
  bit         pixels_finished = 1'b0;

  // directed traffic and frame model
  bit          traffic_stop = 1'b0;
  int          stop_cycle = 0;
  bit          frames_auto = 1'b1;
  bit          frame_request = 1'b0;
  int          line_slot = 0;
  int          frame_lines = 0;
  int          frame_starts = 0;
  int          last_frame_start_cycle = -1;
  int          core_reset_from = 0;
  int          core_reset_until = 20;
  realtime     core_reset_assert_time = 0.0;
  realtime     core_reset_release_time = 0.0;
  bit          hand_reset = 1'b0;
  bit          model_bypass = 1'b0;
  bit          model_table_valid = 1'b0;
  bit          model_swap_pending = 1'b0;
  bit          model_active_buf = 1'b0;
  bit          model_frame_bypass = 1'b1;
  logic [35:0] model_color = '0;
  logic [35:0] model_next_color = '0;
  logic [31:0] qualifier_words [8];
  logic [31:0] staged_image [128];

  // STATUS bit 6 of the frame model by clk cycle: bit v is set if it was v in that cycle
  localparam int HISTORY = 1 << 15;
  logic [1:0]  bypass_history [HISTORY];
  int          status_reads = 0;
  int          status_spans = 0;

  // register port monitor
  bit          monitor_on = 1'b0;
  logic        seen_req = 1'b0;
  logic        seen_ack = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic        seen_write = 1'b0;
  int          monitor_cycle = 0;
  int          request_cycle = 0;
  int          request_acks = 0;
  bit          request_open = 1'b0;
  bit          request_reset = 1'b0;
  bit          request_late = 1'b0;
  int          core_reset_age = 0;
  int          transfers = 0;
  int          reg_edges = 0;
  int          release_edges = 0;
  int          core_leave_edge = 0;
  int          request_edge = 0;
  bit          request_ready = 1'b0;
  bit          request_held = 1'b0;

  function automatic void report_error(string text);
    if (stopping) return;
    errors++;
    $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, clk_edges - 1, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      stopping = 1'b1;
      $finish;
    end
  endfunction

  task automatic stop_run(string text);
    if (!stopping) $display("BENCH FAIL: %s", text);
    stopping = 1'b1;
    $finish;
    forever #1000.0;
  endtask

  function automatic string show_pixel(pixel_out_t p);
    return $sformatf("valid=%b sof=%b eol=%b rgb=%09h", p.valid, p.sof, p.eol, p.rgb);
  endfunction

  always @(posedge clk) begin
    clk_edges++;
    clk_rise_time = $realtime;
    if (clk_edges > watchdog_limit && !stopping) begin
      $display("BENCH FAIL: watchdog after %0d clk cycles", clk_edges);
      stopping = 1'b1;
      $finish;
    end
  end

  // second watchdog on time, in case clk itself stalls
  initial begin
    realtime next = 100_000.0007;
    forever begin
      #(next - $realtime);
      if ($realtime > 1.2 * watchdog_limit * period_ns && !stopping) begin
        $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
        stopping = 1'b1;
        $finish;
      end
      next += 100_000.0;
    end
  end

  // vector files
  task automatic load_case();
    string folder = {"tests/cases/", case_name, "/"};
    string names [3] = '{"pixels.hex", "expect.hex", "regs.hex"};

    for (int i = 0; i < MAX_LINES; i++) begin
      pixel_file[i] = '1;
      expect_file[i] = '1;
    end
    for (int i = 0; i < MAX_OPS; i++) op_file[i] = '1;
    foreach (names[i]) begin
      int file = $fopen({folder, names[i]}, "r");
      if (file == 0) stop_run({folder, names[i], " is missing"});
      $fclose(file);
    end
    $readmemh({folder, "pixels.hex"}, pixel_file);
    $readmemh({folder, "expect.hex"}, expect_file);
    $readmemh({folder, "regs.hex"}, op_file);

    // lines carry 40, 39 and 80 bits, so a set top nibble marks an unread entry
    while (pixel_lines < MAX_LINES && pixel_file[pixel_lines][43:40] == 4'h0) pixel_lines++;
    while (op_count < MAX_OPS && op_file[op_count][83:80] == 4'h0) op_count++;
    for (int i = 0; i < pixel_lines; i++)
      if (expect_file[i][42:39] != 4'h0) begin
        report_error($sformatf("expect.hex has %0d lines for %0d pixel lines", i, pixel_lines));
        break;
      end
    if (pixel_lines < MAX_LINES && expect_file[pixel_lines][42:39] == 4'h0)
      report_error("expect.hex is longer than pixels.hex");
    if (pixel_lines == 0) report_error({folder, "pixels.hex is empty"});
    if (pixel_lines == MAX_LINES) report_error("pixels.hex is longer than the bench can hold");
    if (op_count == MAX_OPS) report_error("regs.hex is longer than the bench can hold");
    if (pixel_lines > 0 && !pixel_file[0][39])
      report_error("pixels.hex must start with rst_n asserted");
    $display("case %s: %0d pixel lines, %0d register operations", case_name, pixel_lines, op_count);

    watchdog_limit = pixel_lines + WATCHDOG_MARGIN;
    for (int i = 0; i < op_count; i++)
      if (int'(op_file[i][79:48]) + WATCHDOG_MARGIN > watchdog_limit)
        watchdog_limit = int'(op_file[i][79:48]) + WATCHDOG_MARGIN;
  endtask

  // pixel stream
  task automatic apply_pixel(pixel_in_t p);
    logic low = p.rst_low || hand_reset;
    if (low && rst_n) core_reset_assert_time = $realtime;
    if (!low && !rst_n) core_reset_release_time = $realtime;
    applied = p;
    rst_n = !low;
    pix_in_valid = p.valid;
    pix_in_sof = p.sof;
    pix_in_eol = p.eol;
    pix_in_rgb = p.rgb;
  endtask

  function automatic pixel_in_t generate_pixel(int cycle);
    pixel_in_t p;
    logic [63:0] noise = {$urandom, $urandom};

    p.rst_low = cycle >= core_reset_from && cycle < core_reset_until;
    if (traffic_stop) begin
      p.valid = 1'b0;
      p.sof = 1'b0;
      p.eol = 1'b0;
      p.rgb = '0;
      return p;
    end

    // flags and data are junk while pix_in_valid is low
    p.valid = 1'b0;
    p.sof = noise[36];
    p.eol = noise[37];
    p.rgb = noise[35:0];
    if (line_slot < LINE_PIXELS) begin
      p.valid = line_slot == 0 || line_slot == LINE_PIXELS - 1 || noise[40:38] != 3'b000;
      if (p.valid) begin
        p.eol = line_slot == LINE_PIXELS - 1;
        p.sof = 1'b0;
        if (line_slot == 0 && (frame_request || (frames_auto && frame_lines >= FRAME_LINES))) begin
          p.sof = 1'b1;
          frame_request = 1'b0;
          frame_lines = 0;
        end
      end
    end

    // the pixels sampled at the first three edges after a core reset are valid, so the first one taken is seen
    if (cycle >= core_reset_until && cycle < core_reset_until + 3 && !p.valid) begin
      p.valid = 1'b1;
      p.sof = 1'b0;
      p.eol = 1'b0;
    end

    line_slot++;
    if (line_slot == LINE_PIXELS + LINE_BLANK) begin
      line_slot = 0;
      frame_lines++;
    end
    return p;
  endfunction

  function automatic pixel_out_t model_pixel(pixel_in_t p, bit taken, int cycle);
    if (!taken) return '0;
    if (p.valid && p.sof) begin
      if (model_swap_pending) begin
        model_swap_pending = 1'b0;
        model_table_valid = 1'b1;
        model_active_buf = !model_active_buf;
        model_color = model_next_color;
      end
      model_frame_bypass = model_bypass || !model_table_valid;
      frame_starts++;
      last_frame_start_cycle = cycle;
    end
    if (!p.valid) return '0;
    return {1'b1, p.sof, p.eol, model_frame_bypass ? p.rgb : model_color};
  endfunction

  function automatic void compare_output(pixel_out_t actual, pixel_out_t expected, int cycle, string where);
    if (actual !== expected)
      report_error($sformatf("output after clk cycle %0d%s: expected %s, got %s", cycle, where,
                             show_pixel(expected), show_pixel(actual)));
  endfunction

  // clk edges from the release of rst_n to the core leaving reset, none in capture mode
  function automatic int release_delay();
    return scan_mode ? 0 : 2;
  endfunction

  function automatic logic [1:0] bypass_active_seen();
    return (model_frame_bypass || !model_table_valid) ? 2'b10 : 2'b01;
  endfunction

  // called after rising edge `cycle`, before the next inputs are applied
  function automatic void observe(int cycle);
    pixel_out_t actual = {pix_out_valid, pix_out_sof, pix_out_eol, pix_out_rgb};
    bit taken;
    flight_t head;
    int source = cycle - (LATENCY - 1);

    // A frame start seen here changes bit 6 from clk_edges == cycle + 2 on. rst_n may
    // have fallen in either of the last two cycles, so both may also hold 1.
    bypass_history[(cycle + 1) % HISTORY] = bypass_active_seen();

    // A core reset drops every pixel in flight. A release after the last rising edge
    // still holds the core at the next two edges, so that cycle counts as one in reset.
    if (applied.rst_low || rst_n === 1'b0 || core_reset_release_time > clk_rise_time) begin
      bypass_history[cycle % HISTORY] |= 2'b10;
      bypass_history[(cycle + 1) % HISTORY] |= 2'b10;
      last_reset_cycle = cycle;
      in_flight.delete();
      model_bypass = 1'b0;
      model_table_valid = 1'b0;
      model_swap_pending = 1'b0;
      model_active_buf = 1'b0;
      model_frame_bypass = 1'b1;
    end
    taken = last_reset_cycle < cycle - release_delay();
    if (taken && applied.valid) begin
      in_flight.push_back('{cycle, applied.sof, applied.eol});
      if (first_in_time == 0.0) first_in_time = $realtime - period_ns / 2.0;
    end

    // expected outputs
    if (directed) begin
      expected_ring[cycle % 32] = model_pixel(applied, taken, cycle);
      if (source >= 0 && last_reset_cycle < source - release_delay())
        compare_output(actual, expected_ring[source % 32], cycle, "");
      else if (source >= 0)
        compare_output(actual, '0, cycle, " (core reset)");
    end else if (source >= 0 && source < pixel_lines) begin
      compare_output(actual, expect_file[source][38:0], cycle, $sformatf(" (expect.hex line %0d)", source));
      compared_lines++;
    end else if (source >= pixel_lines) begin
      compare_output(actual, '0, cycle, " (after the vectors)");
    end

    // latency by matching each valid output to the oldest pixel in flight
    if (actual.valid === 1'b1) begin
      if (in_flight.size() == 0) begin
        report_error($sformatf("valid output after clk cycle %0d with no pixel in flight", cycle));
      end else begin
        head = in_flight.pop_front();
        if (cycle - head.cycle + 1 > latency_max) latency_max = cycle - head.cycle + 1;
        latency_count++;
        if (cycle - head.cycle + 1 != LATENCY)
          report_error($sformatf("pixel taken at clk cycle %0d came out after %0d cycles", head.cycle,
                                 cycle - head.cycle + 1));
        if (actual.sof !== head.sof || actual.eol !== head.eol)
          report_error($sformatf("pixel taken at clk cycle %0d came out with sof=%b eol=%b, taken with %b %b",
                                 head.cycle, actual.sof, actual.eol, head.sof, head.eol));
      end
      if (first_out_cycle < 0) first_out_cycle = cycle;
      last_out_cycle = cycle;
      last_out_time = $realtime - period_ns / 2.0;
      out_pixels++;
    end
    while (in_flight.size() > 0 && in_flight[0].cycle + LATENCY + LOST_MARGIN < cycle) begin
      head = in_flight.pop_front();
      report_error($sformatf("pixel taken at clk cycle %0d never came out", head.cycle));
    end
  endfunction

  function automatic pixel_in_t next_pixel(int cycle);
    if (directed) return generate_pixel(cycle);
    if (cycle < pixel_lines) return pixel_file[cycle][39:0];
    return '0;
  endfunction

  function automatic bit pixels_done(int cycle);
    if (directed) begin
      if (traffic_stop && stop_cycle == 0) stop_cycle = cycle;
      return traffic_stop && cycle > stop_cycle + LATENCY + 1;
    end
    return cycle >= pixel_lines + LATENCY - 2 && ops_finished;
  endfunction

  task automatic pixel_loop();
    apply_pixel(next_pixel(0));
    for (int cycle = 0; ; cycle++) begin
      @(negedge clk);
      observe(cycle);
      if (pixels_done(cycle)) break;
      apply_pixel(next_pixel(cycle + 1));
    end
    pixels_finished = 1'b1;
  endtask

  // bit 6 of a STATUS read against the frame model over the read's window
  function automatic void check_bypass_active(inout transfer_t result, input int from, input int to);
    result.bypass_seen = '0;
    if (to - from >= HISTORY) begin
      report_error("STATUS read longer than the bit 6 history");
      return;
    end
    for (int cycle = from; cycle <= to; cycle++)
      result.bypass_seen |= bypass_history[cycle % HISTORY];
    status_reads++;
    if (result.bypass_seen == 2'b11) status_spans++;
    if (!(result.data[6] === 1'b1 ? result.bypass_seen[1] : result.data[6] === 1'b0 && result.bypass_seen[0]))
      report_error($sformatf("STATUS 0x%08h read between clk cycles %0d and %0d: bypass_active is %0d there",
                             result.data, from, to, !result.data[6]));
  endfunction

  // register port requester
  task automatic scramble_request();
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  // Called at a reg_clk rising edge, it returns at the edge that ends the transfer.
  // Inputs change 2 ns after the edge, because the simulator was seen to let the
  // design take a change made in the same time step as its clock edge.
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input bit drop_on_reset, input int hold_cycles, output transfer_t result);
    int waited = 0;
    int hold_left = 0;
    bit acked = 1'b0;
    int window_from;
    int window_to = 0;
    int edge_cycle = clk_edges;
    int previous_edge_cycle;

    result = '{data: '0, acks: 0, aborted: 1'b0, timed_out: 1'b0, ack_time: 0.0,
               raise_cycle: clk_edges, ack_cycle: 0, bypass_seen: 2'b00};
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    window_from = clk_edges;

    forever begin
      @(posedge reg_clk);
      previous_edge_cycle = edge_cycle;
      edge_cycle = clk_edges;
      waited++;
      if (waited > TRANSFER_TIMEOUT) begin
        result.timed_out = 1'b1;
        report_error($sformatf("no reg_ack within %0d reg_clk cycles (%s 0x%03h)", TRANSFER_TIMEOUT,
                               write ? "write" : "read", addr));
        break;
      end
      if (!reg_rst_n) begin
        if (drop_on_reset) begin
          result.aborted = 1'b1;
          break;
        end
        acked = 1'b0;
        continue;
      end
      if (!acked && reg_ack === 1'b1) begin
        acked = 1'b1;
        result.acks++;
        result.data = reg_rdata;
        result.ack_time = $realtime - 2.0 * REG_HALF_PERIOD;
        result.ack_cycle = clk_edges;
        window_to = previous_edge_cycle;
        hold_left = hold_cycles;
      end
      if (acked) begin
        if (hold_left == 0) break;
        hold_left--;
      end
    end

    // reg_ack is seen one reg_clk edge after it rises, as ack_time says
    if (directed && !write && addr == ADDR_STATUS && result.acks > 0)
      check_bypass_active(result, window_from, window_to);

    #(DRIVE_DELAY);
    reg_req = 1'b0;
    scramble_request();
    if (result.aborted || result.timed_out) return;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1 || !reg_rst_n) break;
      waited++;
      if (waited > TRANSFER_TIMEOUT) begin
        report_error("reg_ack did not fall after reg_req fell");
        break;
      end
    end
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    transfer_t result;
    transfer(1'b1, addr, data, 1'b0, 0, result);
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] data);
    transfer_t result;
    transfer(1'b0, addr, '0, 1'b0, 0, result);
    data = result.data;
  endtask

  // bit 6 of STATUS is judged in transfer, against the frame model
  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [31:0] judged = addr == ADDR_STATUS ? ~BYPASS_ACTIVE : '1;
    reg_read_word(addr, data);
    if ((data & judged) !== (expected & judged))
      report_error($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // STATUS with bit 6 given, read where the frame model holds it for the whole transfer
  task automatic status_expect(input logic [31:0] expected, input string what);
    transfer_t result;
    transfer(1'b0, ADDR_STATUS, '0, 1'b0, 0, result);
    if (result.data !== expected)
      report_error($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, result.data, expected));
    if (result.bypass_seen != (expected[6] ? 2'b10 : 2'b01))
      report_error($sformatf("%s: the frame model gives bypass_active %b over the read", what, result.bypass_seen));
  endtask

  // register operations from regs.hex
  task automatic run_op_file();
    transfer_t result;
    int reads;

    wait (reg_rst_n === 1'b1);
    @(posedge reg_clk);
    for (int i = 0; i < op_count; i++) begin
      int          stamp = int'(op_file[i][79:48]);
      logic [3:0]  op = op_file[i][47:44];
      logic [11:0] addr = op_file[i][43:32];
      logic [31:0] data = op_file[i][31:0];

      while (clk_edges <= stamp) @(posedge reg_clk);
      case (op)
        4'd1: transfer(1'b1, addr, data, 1'b0, 0, result);
        4'd2: begin
          transfer(1'b0, addr, '0, 1'b0, 0, result);
          if (result.data !== data)
            report_error($sformatf("regs.hex line %0d: read of 0x%03h at clk cycle %0d gave 0x%08h, expected 0x%08h",
                                   i, addr, result.ack_cycle, result.data, data));
        end
        4'd3: begin
          reads = 0;
          do begin
            transfer(1'b0, addr, '0, 1'b0, 0, result);
            reads++;
          end while (result.data !== data && reads < POLL_LIMIT && !result.timed_out);
          if (result.data !== data)
            report_error($sformatf("regs.hex line %0d: 0x%03h still 0x%08h after %0d reads, waiting for 0x%08h",
                                   i, addr, result.data, reads, data));
        end
        default: report_error($sformatf("regs.hex line %0d: unknown operation %0d", i, op));
      endcase
      ops_done++;
    end
    ops_finished = 1'b1;
  endtask

  // register port protocol
  always @(posedge reg_clk) core_reset_age <= rst_n ? 0 : core_reset_age + 1;

  // core leaves reset at the second clk edge after release, or at the release in capture mode
  always @(posedge reg_clk) reg_edges++;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 2) begin
      release_edges = scan_mode ? 2 : release_edges + 1;
      if (release_edges == 2) core_leave_edge = reg_edges;
    end
  end

  // Core ready crosses to reg_clk through a synchronizer, so a request counts as accepted
  // before a core reset only if it was sampled high READY_AFTER_CORE_RESET edges after the last one.
  always @(negedge rst_n)
    if (request_open && request_ready && reg_edges >= request_edge && request_acks == 0 && reg_ack !== 1'b1)
      request_held = 1'b1;

  // a reg_rst_n pulse that falls between two samples of the monitor counts as seen
  bit port_reset_pulsed = 1'b0;

  always @(negedge reg_rst_n) port_reset_pulsed = 1'b1;

  always @(negedge reg_clk) begin
    if (monitor_on) begin
      monitor_cycle++;
      if (!reg_rst_n || port_reset_pulsed) begin
        if (reg_ack !== 1'b0) report_error("reg_ack high while the register port is in reset");
        if (reg_rdata !== '0) report_error("reg_rdata not cleared by the register port reset");
        request_acks = 0;
        if (request_open) request_reset = 1'b1;
      end else begin
        if (reg_ack === 1'b1 && seen_ack !== 1'b1) begin
          if (reg_req !== 1'b1) report_error("reg_ack rose while reg_req is low");
          request_acks++;
          if (request_acks > 1) report_error("second reg_ack for one request");
          if (!rst_n && core_reset_age > STALE_ACK_EDGES) report_error("reg_ack rose while the core is in reset");
          if (seen_write && reg_rdata !== '0) report_error($sformatf("reg_rdata 0x%08h for a write", reg_rdata));
          if (request_held && !request_reset && release_edges >= 2 &&
              reg_edges - core_leave_edge > ACK_AFTER_CORE_RESET)
            report_error($sformatf("reg_ack rose %0d reg_clk edges after the core left reset, for a request accepted before it",
                                   reg_edges - core_leave_edge));
          transfers++;
        end else if (reg_rdata !== seen_rdata) begin
          report_error($sformatf("reg_rdata changed from 0x%08h to 0x%08h without an acknowledge", seen_rdata,
                                 reg_rdata));
        end
        if (reg_ack !== 1'b1 && seen_ack === 1'b1 && reg_req === 1'b1)
          report_error("reg_ack fell while reg_req is high");
      end

      if (reg_req === 1'b1 && seen_req !== 1'b1) begin
        request_open = 1'b1;
        request_acks = 0;
        request_cycle = monitor_cycle;
        request_reset = !reg_rst_n;
        request_late = 1'b0;
        request_edge = reg_edges + 1;
        request_ready = release_edges >= 2 && request_edge - core_leave_edge >= READY_AFTER_CORE_RESET;
        request_held = 1'b0;
        seen_write = reg_write;
      end
      if (reg_req !== 1'b1 && seen_req === 1'b1 && request_acks != 1 && !request_reset)
        report_error($sformatf("reg_req withdrawn after %0d acknowledges", request_acks));
      if (request_open) begin
        if (reg_req !== 1'b1 && reg_ack !== 1'b1) begin
          request_open = 1'b0;
        end else if (monitor_cycle - request_cycle > TRANSFER_TIMEOUT && !request_late) begin
          request_late = 1'b1;
          report_error($sformatf("transfer not complete within %0d reg_clk cycles", TRANSFER_TIMEOUT));
        end
      end
    end
    seen_req = reg_req;
    seen_ack = reg_ack;
    seen_rdata = reg_rdata;
    port_reset_pulsed = 1'b0;
  end

  // directed runs
  function automatic bit at_reg_edge();
    real phase = $realtime - REG_FIRST_EDGE;
    phase = phase - 2.0 * REG_HALF_PERIOD * $floor(phase / (2.0 * REG_HALF_PERIOD));
    return phase < 0.001 || phase > 2.0 * REG_HALF_PERIOD - 0.001;
  endfunction

  function automatic realtime half_period(realtime period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  function automatic realtime next_reg_edge(realtime from);
    realtime cycle = 2.0 * REG_HALF_PERIOD;
    return REG_FIRST_EDGE + cycle * $ceil((from - REG_FIRST_EDGE) / cycle);
  endfunction

  // clk at a new period, with its rising edges lag ns after those of reg_clk, or in
  // the phase it has for a negative lag. clk's edges stay on their own 100 fs grid.
  task automatic set_clk(realtime period, realtime lag);
    @(negedge clk);
    clk_half = half_period(period);
    clk_lag = lag;
    wait (clk_lag < 0.0);
    @(posedge clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_clk_cycle(int cycle);
    while (clk_edges <= cycle) @(posedge reg_clk);
  endtask

  task automatic schedule_core_reset(int from, int length);
    core_reset_from = from;
    core_reset_until = from + length;
  endtask

  // rst_n pulsed at any instant, held low over the pixel schedule
  task automatic pulse_core_reset(realtime length);
    hand_reset = 1'b1;
    if (rst_n) core_reset_assert_time = $realtime;
    rst_n = 1'b0;
    #(length);
    hand_reset = 1'b0;
    if (!applied.rst_low) begin
      rst_n = 1'b1;
      core_reset_release_time = $realtime;
    end
  endtask

  // rst_n can also fall at any point of the clk cycle before the scheduled one
  int      early_reset_cycle = -1;
  realtime early_reset_delay = 0.0;

  always @(negedge clk)
    if (clk_edges == early_reset_cycle) begin
      early_reset_cycle = -1;
      #(early_reset_delay);
      if (rst_n) core_reset_assert_time = $realtime;
      rst_n = 1'b0;
    end

  task automatic hold_frames();
    frames_auto = 1'b0;
    wait_reg_cycles(2);
  endtask

  task automatic request_frame_start();
    int count = frame_starts;
    int waited = 0;
    frame_request = 1'b1;
    while (frame_starts == count && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    if (frame_starts == count) report_error("requested frame start did not happen");
  endtask

  task automatic wait_frame_starts(int count);
    int target = frame_starts + count;
    int waited = 0;
    while (frame_starts < target && waited < 100 * count) begin
      @(posedge reg_clk);
      waited++;
    end
    if (frame_starts < target) report_error("frame starts stopped");
  endtask

  task automatic start_directed();
    frames_auto = 1'b1;
    wait (reg_rst_n === 1'b1);
    wait_clk_cycle(core_reset_until + 4);
    @(posedge reg_clk);
  endtask

  task automatic check_register_basics();
    reg_expect(ADDR_IDENT, IDENT_VALUE, "IDENT");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_STAGED_EN, 32'h0, "STAGED_EN after reset");
    reg_expect(ADDR_ACTIVE_EN, 32'h0, "ACTIVE_EN after reset");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND");

    reg_write_word(ADDR_STAGED_EN, 32'hFFFF_A5C3);
    reg_expect(ADDR_STAGED_EN, 32'h0000_A5C3, "STAGED_EN");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL");
    reg_write_word(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");

    // read-only and unused addresses
    reg_write_word(ADDR_IDENT, 32'h0);
    reg_expect(ADDR_IDENT, IDENT_VALUE, "IDENT after a write");
    reg_write_word(ADDR_ACTIVE_EN, 32'hFFFF);
    reg_expect(ADDR_ACTIVE_EN, 32'h0, "ACTIVE_EN after a write");
    reg_write_word(12'h004, 32'hFFFF_FFFF);
    reg_expect(12'h004, 32'h0, "unused address");
    reg_write_word(12'h180, 32'hFFFF_FFFF);
    reg_expect(12'h180, 32'h0, "unused address");
    reg_expect(12'hFFF, 32'h0, "unused address");

    // staged words keep all 32 bits
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr = ADDR_STAGED + 12'(i * 42 + 1);
      logic [31:0] value = {$urandom} | 32'h8000_0000;
      reg_write_word(addr, value);
      reg_expect(addr, value, "staged word");
    end
    reg_write_word(ADDR_STAGED_EN, 32'h0);
  endtask

  // register port reset during a transfer
  localparam int AT_RAISED = 0;
  localparam int AT_ACCEPTED = 1;
  localparam int AT_SEEN = 2;
  localparam int AT_ACKED = 3;
  localparam int AT_WITHDRAWN = 4;

  task automatic pulse_reg_reset(int point, realtime delay);
    int waited = 0;
    case (point)
      AT_ACCEPTED: wait_reg_cycles(1);
      AT_SEEN: wait_reg_cycles(2);
      AT_ACKED, AT_WITHDRAWN: begin
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < TRANSFER_TIMEOUT);
      end
      default: ;
    endcase
    #(delay);
    reg_rst_n = 1'b0;
    wait_reg_cycles(3);
    #10.0;
    reg_rst_n = 1'b1;
  endtask

  int      pulse_point = 0;
  realtime pulse_delay = 0.0;
  bit      pulse_request = 1'b0;
  bit      pulse_done = 1'b0;

  initial forever begin
    wait (pulse_request);
    pulse_request = 1'b0;
    pulse_reg_reset(pulse_point, pulse_delay);
    pulse_done = 1'b1;
  end

  task automatic reg_reset_case(int index, bit write, int point, realtime delay, bit keep);
    transfer_t   result;
    logic [11:0] word = ADDR_STAGED + 12'(64 + index % 64);
    logic [31:0] old_value = 32'h4000 | ($urandom & 32'h3FFF);
    logic [31:0] new_value = 32'h8000 | ($urandom & 32'h7FFF);
    logic [31:0] word_value = $urandom | 32'h8000_0000;
    logic [31:0] data;
    string       outcome;
    string       name = $sformatf("register port reset %0d (%s, point %0d, %0.0f ns, %s)", index,
                                  write ? "write" : "read", point, delay, keep ? "kept" : "dropped");

    if (write) reg_write_word(ADDR_STAGED_EN, old_value);
    else reg_write_word(word, word_value);

    pulse_point = point;
    pulse_delay = delay;
    pulse_done = 1'b0;
    pulse_request = 1'b1;
    transfer(write, write ? ADDR_STAGED_EN : word, new_value, !keep, point == AT_ACKED ? 3 : 0, result);
    wait (pulse_done);
    if (!at_reg_edge()) @(posedge reg_clk);

    if (keep && result.acks == 0) report_error({name, ": kept request never acknowledged"});
    if (!write && result.acks > 0 && result.data !== word_value)
      report_error($sformatf("%s: read gave 0x%08h, expected 0x%08h", name, result.data, word_value));

    // first access after the reset, then the outcome
    reg_expect(ADDR_IDENT, IDENT_VALUE, {name, ", first access"});
    if (write) begin
      reg_read_word(ADDR_STAGED_EN, data);
      outcome = $sformatf("%s: STAGED_EN 0x%08h", name, data);
      if (keep || point >= AT_SEEN) begin
        if (data !== new_value) report_error($sformatf("%s, expected 0x%08h", outcome, new_value));
      end else if (point == AT_RAISED) begin
        if (data !== old_value) report_error($sformatf("%s, expected 0x%08h", outcome, old_value));
      end else if (data !== old_value && data !== new_value) begin
        report_error($sformatf("%s, expected 0x%08h or 0x%08h", outcome, old_value, new_value));
      end
    end else begin
      reg_expect(word, word_value, name);
    end
  endtask

  // Reset while reg_ack is high and reg_req stays raised, so the read is taken again after the
  // release. Its second acknowledge shows the edge at which the port left reset.
  task automatic reset_held_read(int ack_edge, string mode);
    int    edges = 0;
    int    waited = 0;
    string name = {"register port reset ", mode};

    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_IDENT;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TRANSFER_TIMEOUT);
    if (reg_rdata !== IDENT_VALUE)
      report_error($sformatf("%s: read before the reset gave 0x%08h", name, reg_rdata));

    // assertion acts without a clock edge
    #5.0;
    reg_rst_n = 1'b0;
    #1.0;
    if (reg_ack !== 1'b0 || reg_rdata !== '0)
      report_error($sformatf("%s: reg_ack=%b reg_rdata=0x%08h 1 ns after the assertion", name, reg_ack, reg_rdata));
    wait_reg_cycles(3);
    #10.0;
    reg_rst_n = 1'b1;

    do begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
    end while (reg_ack !== 1'b1 && edges < 4 * ack_edge);
    if (edges != ack_edge)
      report_error($sformatf("%s: read held through the release acknowledged at reg_clk edge %0d after it, expected %0d",
                             name, edges, ack_edge));
    if (reg_rdata !== IDENT_VALUE)
      report_error($sformatf("%s: read held through the release gave 0x%08h", name, reg_rdata));

    #(DRIVE_DELAY);
    reg_req = 1'b0;
    scramble_request();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack === 1'b1 && waited < TRANSFER_TIMEOUT);
    @(posedge reg_clk);
  endtask

  // Capture mode with both clocks at 40 ns. reg_rst_n cuts a transfer of STAGED_EN
  // after the core has taken it and before its acknowledge reaches reg_clk, and the
  // next request is raised at the first edge after the release.
  task automatic capture_cut_case(int index, realtime cut, bit cut_write, bit next_write);
    transfer_t   result;
    logic [11:0] word = ADDR_STAGED + 12'(index % 64);
    logic [31:0] value = $urandom;
    string       name = $sformatf("capture-mode cut %0d (%s cut %0.3f ns after reg_req rose, then a %s)", index,
                                  string'(cut_write ? "write" : "read"), cut,
                                  string'(next_write ? "write" : "read"));

    // the port is idle, so the request is accepted at the next edge
    wait_reg_cycles(6);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = cut_write;
    reg_addr = ADDR_STAGED_EN;
    reg_wdata = CUT_ENABLES;
    #(cut);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    scramble_request();
    #(REG_HALF_PERIOD / 2.0 - DRIVE_DELAY);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);

    if (next_write) begin
      transfer(1'b1, word, value, 1'b0, 0, result);
      if (result.acks > 0 && result.data !== '0)
        report_error($sformatf("%s: write answered with 0x%08h", name, result.data));
      reg_expect(word, value, {name, ", written word"});
    end else begin
      transfer(1'b0, ADDR_CONTROL, '0, 1'b0, 0, result);
      if (result.acks > 0 && result.data !== 32'h1)
        report_error($sformatf("%s: CONTROL read gave 0x%08h, expected 0x00000001", name, result.data));
    end
    reg_expect(ADDR_STAGED_EN, CUT_ENABLES, {name, ", STAGED_EN"});
  endtask

  task automatic test_reg_reset();
    int index = 0;

    start_directed();
    check_register_basics();
    reg_write_word(ADDR_CONTROL, 32'h1);

    for (int write = 0; write < 2; write++) begin
      for (int point = AT_RAISED; point <= AT_SEEN; point++)
        for (int keep = 0; keep < 2; keep++) begin
          reg_reset_case(index++, write[0], point, 10.0, keep[0]);
          reg_reset_case(index++, write[0], point, 30.0, keep[0]);
        end
      reg_reset_case(index++, write[0], AT_ACKED, 10.0, 1'b0);
      reg_reset_case(index++, write[0], AT_ACKED, 10.0, 1'b1);
      reg_reset_case(index++, write[0], AT_WITHDRAWN, 10.0, 1'b0);
    end
    reset_held_read(ACK_AFTER_PORT_RESET, "in the functional mode");

    // capture mode, where reg_rst_n reaches the port without its synchronizer
    @(negedge clk);
    scan_mode = 1'b1;
    wait_reg_cycles(2);
    reset_held_read(ACK_AFTER_PORT_RESET - 2, "in capture mode");
    reg_reset_case(index++, 1'b1, AT_RAISED, 10.0, 1'b0);
    reg_reset_case(index++, 1'b1, AT_SEEN, 10.0, 1'b0);
    reg_reset_case(index++, 1'b0, AT_ACKED, 10.0, 1'b1);
    reset_held_read(ACK_AFTER_PORT_RESET - 2, "in capture mode, again");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after register port resets in capture mode");

    // leaving capture mode keeps the port as it is
    @(negedge clk);
    scan_mode = 1'b0;
    wait_reg_cycles(3);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h1)
      report_error($sformatf("reg_ack=%b reg_rdata=0x%08h after leaving capture mode, expected 0 and 0x00000001",
                             reg_ack, reg_rdata));
    reset_held_read(ACK_AFTER_PORT_RESET, "after capture mode");

    // the core saw none of it
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after register port resets");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after register port resets");
    reg_expect(ADDR_IDENT, IDENT_VALUE, "IDENT after register port resets");

    // capture mode at 40 ns, the cut swept over 2.05 to 2.95 reg_clk periods at each lag of clk
    reg_write_word(ADDR_STAGED_EN, CUT_ENABLES);
    @(negedge clk);
    scan_mode = 1'b1;
    wait_reg_cycles(2);
    for (int lag = 0; lag < CAPTURE_LAGS; lag++) begin
      set_clk(2.0 * REG_HALF_PERIOD, 1.0 + 2.5 * lag);
      for (int step = 0; step < CAPTURE_CUTS; step++) begin
        realtime cut = 2.0 * REG_HALF_PERIOD * (2.05 + 0.9 * (step + 0.5 * (lag % 2)) / CAPTURE_CUTS);
        capture_cut_case(index, 0.001 * $floor(1000.0 * cut), index % 2 == 1, index % 4 >= 2);
        index++;
      end
    end
    set_clk(period_ns, -1.0);
    wait_reg_cycles(2);
    @(negedge clk);
    scan_mode = 1'b0;
    wait_reg_cycles(3);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after the cuts in capture mode");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the cuts in capture mode");
  endtask

  // table of one qualifier with zero radii and matrix, so every vertex becomes its offsets
  function automatic logic [35:0] offset_color(logic [31:0] words [8]);
    return {words[3][25:16], 2'b00, words[5][25:16], 2'b00, words[7][25:16], 2'b00};
  endfunction

  task automatic stage_offset_qualifier();
    qualifier_words[0] = {1'b1, 10'd300, 10'd700, 11'd900};
    qualifier_words[1] = 32'h4000_0000;
    qualifier_words[2] = 32'hA000_5000;
    qualifier_words[3] = {5'b10101, 11'h155, 4'hC, 12'h000};
    qualifier_words[4] = 32'h0000_0000;
    qualifier_words[5] = {5'b00000, 11'h2AA, 4'h0, 12'h000};
    qualifier_words[6] = 32'h0000_0000;
    qualifier_words[7] = {5'b00000, 11'h0F0, 4'h3, 12'h000};
    for (int i = 0; i < 8; i++) begin
      reg_write_word(ADDR_STAGED + 12'(i), qualifier_words[i]);
      reg_expect(ADDR_STAGED + 12'(i), qualifier_words[i], "staged qualifier word");
    end
  endtask

  function automatic void check_rebuild_status(transfer_t status, logic [1:0] table_bits, int start);
    logic [31:0] value = status.data;
    string where = $sformatf("STATUS 0x%02h read between clk cycles %0d and %0d of the rebuild", value,
                             status.raise_cycle - start, status.ack_cycle - start);
    if (value[31:7] != '0 || value[5] || value[4:3] != table_bits)
      report_error({where, ": unexpected bits"});
    if (status.raise_cycle > start + 1 && status.ack_cycle < start + COPY_END && value[1:0] != 2'b11)
      report_error({where, ": copy should be running"});
    if (status.raise_cycle > start + COPY_END + STATUS_SLACK && value[0])
      report_error({where, ": commit still pending after the copy"});
    if (status.raise_cycle > start + 1 && status.ack_cycle < start + REBUILD_END && (!value[1] || value[2]))
      report_error({where, ": rebuild ended early"});
    if (status.raise_cycle > start + REBUILD_END + STATUS_SLACK && (value[1] || !value[2]))
      report_error({where, ": rebuild still running"});
    if (value[2] && value[1:0] != 2'b00)
      report_error({where, ": swap pending with a rebuild running"});
  endfunction

  // commit, rebuild and swap, or a core reset after interrupt_at cycles of rebuild
  task automatic build_table(input logic [31:0] restage_word3, input int interrupt_at);
    transfer_t   status;
    logic [1:0]  table_bits = {model_active_buf, model_table_valid};
    logic [31:0] base = {27'b0, table_bits, 3'b000};
    logic [35:0] color = offset_color(qualifier_words);
    int          start;
    int          polls = 0;
    int          done_low = 0;
    bit          restaged = 1'b0;

    hold_frames();
    reg_write_word(ADDR_STAGED_EN, 32'h1);
    reg_write_word(ADDR_CONTROL, 32'h0);
    model_bypass = 1'b0;
    reg_write_word(ADDR_COMMAND, 32'h1);
    reg_expect(ADDR_STATUS, base | 32'h01, "STATUS with a commit pending");

    // staging is refused until the copy has ended
    reg_write_word(ADDR_STAGED, ~qualifier_words[0]);
    reg_expect(ADDR_STATUS, base | 32'h21, "STATUS after a refused write");
    reg_expect(ADDR_STAGED, qualifier_words[0], "staged word after a refused write");
    reg_write_word(ADDR_STAGED_EN, 32'hFFFF);
    reg_expect(ADDR_STAGED_EN, 32'h1, "STAGED_EN after a refused write");
    reg_write_word(ADDR_COMMAND, 32'h2);
    reg_expect(ADDR_STATUS, base | 32'h01, "STATUS after clearing stage_error");
    reg_write_word(ADDR_COMMAND, 32'h1);

    request_frame_start();
    start = last_frame_start_cycle;

    forever begin
      transfer(1'b0, ADDR_STATUS, '0, 1'b0, 0, status);
      polls++;
      check_rebuild_status(status, table_bits, start);
      if (status.data[2]) break;
      if (status.data[1]) done_low = status.raise_cycle - start;

      if (!restaged && status.data[1:0] == 2'b10) begin
        restaged = 1'b1;
        reg_expect(ADDR_ACTIVE_EN, 32'h1, "ACTIVE_EN during the rebuild");
        for (int i = 0; i < 8; i++)
          reg_expect(ADDR_ACTIVE + 12'(i), qualifier_words[i], "active word during the rebuild");

        // a frame start and new staging during the rebuild change nothing in it
        request_frame_start();
        qualifier_words[3] = restage_word3;
        reg_write_word(ADDR_STAGED + 12'd3, restage_word3);
        reg_expect(ADDR_STAGED + 12'd3, restage_word3, "staged word during the rebuild");
        reg_expect(ADDR_STATUS, base | 32'h02, "STATUS after staging during the rebuild");
      end

      if (interrupt_at > 0 && status.raise_cycle > start + interrupt_at) begin
        schedule_core_reset(clk_edges + 3, 20);
        wait_clk_cycle(core_reset_until + 2);
        @(posedge reg_clk);
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset during the rebuild");
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset during the rebuild");
        reg_expect(ADDR_STAGED_EN, 32'h0, "STAGED_EN after a core reset during the rebuild");
        reg_expect(ADDR_ACTIVE_EN, 32'h0, "ACTIVE_EN after a core reset during the rebuild");
        frames_auto = 1'b1;
        return;
      end
      if (status.raise_cycle > start + REBUILD_END + 1000 || polls > POLL_LIMIT) begin
        report_error("rebuild did not end");
        frames_auto = 1'b1;
        return;
      end
    end
    $display("rebuild ended between clk cycles %0d and %0d after its frame start", done_low,
             status.ack_cycle - start);

    model_next_color = color;
    model_swap_pending = 1'b1;
    request_frame_start();
    reg_expect(ADDR_STATUS, {27'b0, !table_bits[1], 1'b1, 3'b000}, "STATUS after the swap");
    frames_auto = 1'b1;
  endtask

  // core reset during a transfer
  localparam int READ_WORD = 0;
  localparam int READ_ENABLES = 1;
  localparam int WRITE_ENABLES = 2;

  task automatic core_reset_case(int index, int kind, int offset, int length);
    transfer_t   result;
    logic [11:0] word = ADDR_STAGED + 12'(64 + index % 64);
    logic [31:0] word_value = $urandom | 32'h8000_0000;
    logic [31:0] enables = 32'h8000 | ($urandom & 32'h7FFF);
    logic [31:0] data;
    realtime     stale_limit;
    bit          acked_before, acked_stale, acked_after;
    string       timing;
    string       name = $sformatf("core reset %0d (kind %0d, %0d cycles after the request, %0d long)", index,
                                  kind, offset, length);

    if (kind == READ_WORD) reg_write_word(word, word_value);
    if (kind == READ_ENABLES) reg_write_word(ADDR_STAGED_EN, enables);
    if (kind == WRITE_ENABLES) reg_write_word(ADDR_STAGED_EN, 32'h4000);

    schedule_core_reset(clk_edges + offset + 2, length);
    early_reset_cycle = core_reset_from - 1;
    early_reset_delay = 0.0003 + 0.001 * $floor(period_ns * (50.0 + 900.0 * ($urandom % 1000) / 1000.0));
    if (kind == WRITE_ENABLES) transfer(1'b1, ADDR_STAGED_EN, enables, 1'b0, 0, result);
    else transfer(1'b0, kind == READ_WORD ? word : ADDR_STAGED_EN, '0, 1'b0, 0, result);
    wait_clk_cycle(core_reset_until + 1);

    // the acknowledge belongs to the access before the reset, to a stale one, or to the repeat after it
    stale_limit = core_reset_assert_time + STALE_ACK_EDGES * 2.0 * REG_HALF_PERIOD;
    acked_before = result.ack_time < core_reset_assert_time;
    acked_stale = !acked_before && result.ack_time <= stale_limit;
    acked_after = result.ack_time > core_reset_release_time;
    if (!acked_before && !acked_stale && !acked_after)
      report_error({name, ": acknowledged during the core reset"});

    timing = $sformatf("acknowledged %0.1f ns after the reset assertion, %0.1f ns after the release",
                       result.ack_time - core_reset_assert_time, result.ack_time - core_reset_release_time);
    if (kind == READ_WORD && result.data !== word_value)
      report_error($sformatf("%s: read gave 0x%08h, expected 0x%08h, %s", name, result.data, word_value, timing));
    if (kind == READ_ENABLES && !(((acked_before || acked_stale) && result.data === enables) ||
                                  ((acked_stale || acked_after) && result.data === 32'h0)))
      report_error($sformatf("%s: STAGED_EN read gave 0x%08h, %s", name, result.data, timing));

    reg_expect(ADDR_IDENT, IDENT_VALUE, {name, ", next read"});
    reg_read_word(ADDR_STAGED_EN, data);
    if (kind != WRITE_ENABLES && data !== 32'h0)
      report_error($sformatf("%s: STAGED_EN 0x%08h after the core reset", name, data));
    if (kind == WRITE_ENABLES && !(((acked_before || acked_stale) && data === 32'h0) ||
                                   ((acked_stale || acked_after) && data === enables)))
      report_error($sformatf("%s: STAGED_EN 0x%08h after the write", name, data));
    if (kind == READ_WORD) reg_expect(word, word_value, {name, ", staged word"});
  endtask

  // Core reset after the acknowledge of a CONTROL read has entered the first stage of
  // the reg_clk synchronizer, two edges before reg_ack rises. A read alone first gives
  // that edge, and the clocks drift by only 4 ps a reg_clk cycle between the two reads.
  task automatic ack_cut_case(realtime after, realtime length);
    transfer_t result;
    realtime   start;
    int        arrival;
    string     name = $sformatf("core reset %0.3f ns after a read's acknowledge reached reg_clk, %0.3f ns long",
                                after, length);

    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_reg_cycles(1);
    start = $realtime;
    transfer(1'b0, ADDR_CONTROL, '0, 1'b0, 0, result);
    arrival = int'((result.ack_time - start) / (2.0 * REG_HALF_PERIOD)) - 2;

    wait_reg_cycles(1);
    fork
      transfer(1'b0, ADDR_CONTROL, '0, 1'b0, 0, result);
      begin
        #(arrival * 2.0 * REG_HALF_PERIOD + after);
        pulse_core_reset(length);
      end
    join
    if (result.data !== 32'h1)
      report_error($sformatf("%s: read gave 0x%08h, expected 0x00000001 from before the reset", name, result.data));
    reg_expect(ADDR_CONTROL, 32'h0, {name, ", CONTROL after it"});
  endtask

  // Core reset in and around the clk cycle in which a STAGED write reaches the macro.
  // The request is accepted at the first reg_clk edge after it rises and crosses at the
  // next two clk edges, and the access takes the clk cycle after the third.
  task automatic staged_cut_case(logic [11:0] word, realtime offset, realtime length);
    transfer_t   result;
    logic [31:0] value = $urandom;
    logic [31:0] data;
    string       name = $sformatf("core reset %0.3f ns after the start of a STAGED write of 0x%03h, %0.3f ns long",
                                  offset - 2.0 * clk_half, word, length);

    wait_reg_cycles(1);
    fork
      transfer(1'b1, word, value, 1'b0, 0, result);
      begin
        @(posedge reg_clk);
        repeat (2) @(posedge clk);
        #(offset);
        pulse_core_reset(length);
      end
    join

    // the written word is either made before the reset or made again after it
    staged_image[word - ADDR_STAGED] = value;
    for (int i = 0; i < 128; i++) begin
      reg_read_word(ADDR_STAGED + 12'(i), data);
      if (data !== staged_image[i])
        report_error($sformatf("%s: staged word 0x%03h holds 0x%08h, expected 0x%08h", name, ADDR_STAGED + 12'(i),
                               data, staged_image[i]));
    end
  endtask

  // Core resets against a CONTROL access held at the port through them. A request raised after
  // the second reg_clk edge of the reset must wait until the port has seen the core ready again.
  localparam int CUT_STOPPED_CYCLES = 30;
  localparam int CUT_HOLD_EDGES = 7;
  localparam int CUT_PHASES = 12;
  localparam int CUT_QUIET_EDGES = 4;
  // Ready rises at the fifth clk edge after the release, three clk periods after the core leaves
  // reset, so the port samples it at the first or second reg_clk edge after that and accepts two
  // edges later. The access and its acknowledge take three more edges, so reg_ack rises at edge 6
  // or 7. The latest allows one edge more.
  localparam int CUT_ACK_EARLIEST = 6;
  localparam int CUT_ACK_LATEST = 8;

  bit clk_stopped = 1'b0;
  bit cut_released = 1'b0;
  int reset_cuts = 0;
  int early_acks = 0;

  task automatic assert_core_reset();
    hand_reset = 1'b1;
    if (rst_n) core_reset_assert_time = $realtime;
    rst_n = 1'b0;
    cut_released = 1'b0;
  endtask

  task automatic release_core_reset();
    hand_reset = 1'b0;
    if (!applied.rst_low) begin
      rst_n = 1'b1;
      core_reset_release_time = $realtime;
    end
    cut_released = 1'b1;
  endtask

  task automatic raise_control_request(bit write, logic [31:0] wdata);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = ADDR_CONTROL;
    reg_wdata = wdata;
  endtask

  // ack_edge counts reg_clk edges from the core leaving reset, 0 while it is in reset, -1 for none
  task automatic watch_held_request(output int ack_edge, output int acks, output logic [31:0] data,
                                    output logic ack_left);
    int   waited = 0;
    bit   core_out;
    logic previous;

    ack_edge = -1;
    acks = 0;
    data = '0;
    forever begin
      @(negedge reg_clk);
      waited++;
      core_out = cut_released && rst_n === 1'b1 && release_edges >= 2;
      if (reg_ack === 1'b1) begin
        acks = 1;
        data = reg_rdata;
        ack_edge = core_out ? reg_edges - core_leave_edge : 0;
        break;
      end
      if ((core_out && reg_edges - core_leave_edge > 2 * CUT_ACK_LATEST) || waited > TRANSFER_TIMEOUT) break;
    end

    // reg_req falls, and no second acknowledge follows
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    scramble_request();
    previous = reg_ack;
    repeat (CUT_QUIET_EDGES) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && previous !== 1'b1) acks++;
      previous = reg_ack;
    end
    ack_left = reg_ack;
  endtask

  function automatic void judge_cut(string name, int raise_edge, int ack_edge, int acks, logic [31:0] data,
                                    logic ack_left);
    int earliest = raise_edge >= 2 ? CUT_ACK_EARLIEST : 1;

    reset_cuts++;
    if (acks == 0)
      report_error({name, ": no reg_ack"});
    else if (ack_edge == 0)
      report_error({name, ": reg_ack rose while the core was in reset"});
    else if (ack_edge < earliest || ack_edge > CUT_ACK_LATEST)
      report_error($sformatf("%s: reg_ack rose at reg_clk edge %0d after the core left reset, expected %0d to %0d",
                             name, ack_edge, earliest, CUT_ACK_LATEST));
    if (acks > 1) report_error($sformatf("%s: %0d acknowledges", name, acks));
    if (acks > 0 && data !== '0) report_error($sformatf("%s: reg_rdata 0x%08h, expected 0", name, data));
    if (ack_left !== 1'b0) report_error({name, ": reg_ack still high after reg_req fell"});
    if (ack_edge > 0 && ack_edge < CUT_ACK_EARLIEST) early_acks++;
  endfunction

  // clk stops low after stop_edges edges and rst_n falls one clk period later. clk runs again
  // CUT_STOPPED_CYCLES reg_clk cycles after the request, lag ns after a reg_clk edge, and rst_n
  // rises within the cycle that follows clk edge release_edge.
  task automatic stopped_clock_cut(bit write, int raise_edge, int release_edge);
    int          number = reset_cuts;
    int          stop_edges = 1 + number % 6;
    realtime     lag = 0.001 * $floor(1000.0 * period_ns * ((3 * number) % 7 + 0.5) / 7.0);
    realtime     release_offset = 0.001 * $floor(1000.0 * period_ns * ((5 * number) % 8 + 0.5) / 8.0) + 0.0007;
    logic [31:0] wdata = $urandom | 32'h1;
    int          ack_edge;
    int          acks;
    logic [31:0] data;
    logic        ack_left;
    string       name = $sformatf("core reset cut %0d with clk stopped (%s raised %0d reg_clk edges after the assertion, released %0d clk edges after the restart)",
                                  number, string'(write ? "write" : "read"), raise_edge, release_edge);

    reg_write_word(ADDR_CONTROL, {31'b0, !write && number % 2 == 1});
    wait_reg_cycles(4);

    repeat (stop_edges) @(posedge clk);
    clk_stopped = 1'b1;
    @(negedge clk);
    #(period_ns + 0.0007);
    assert_core_reset();
    if (raise_edge == 0) raise_control_request(write, wdata);

    fork
      begin
        if (raise_edge > 0) begin
          wait_reg_cycles(raise_edge);
          #(DRIVE_DELAY);
          raise_control_request(write, wdata);
        end
        wait_reg_cycles(CUT_STOPPED_CYCLES);
        clk_lag = lag;
        clk_stopped = 1'b0;
        repeat (release_edge) @(posedge clk);
        #(release_offset);
        release_core_reset();
      end
      watch_held_request(ack_edge, acks, data, ack_left);
    join
    judge_cut(name, raise_edge, ack_edge, acks, data, ack_left);

    @(posedge reg_clk);
    if (write) reg_expect(ADDR_CONTROL, 32'h1, {name, ", CONTROL after it"});
  endtask

  // clk runs throughout. rst_n falls at a phase of reg_clk and rises 13 ns after the seventh reg_clk edge.
  task automatic running_clock_cut(bit write, int raise_edge, int phase);
    int          number = reset_cuts;
    realtime     lag = 0.001 * $floor(1000.0 * period_ns * ((5 * phase) % CUT_PHASES + 0.5) / CUT_PHASES);
    realtime     offset = 0.001 * $floor(1000.0 * 2.0 * REG_HALF_PERIOD * (phase + 0.5) / CUT_PHASES) + 0.0002;
    logic [31:0] wdata = $urandom | 32'h1;
    int          ack_edge;
    int          acks;
    logic [31:0] data;
    logic        ack_left;
    string       name = $sformatf("core reset cut %0d with clk running (%s raised %0d reg_clk edges after the assertion, %0.3f ns after a reg_clk edge)",
                                  number, string'(write ? "write" : "read"), raise_edge, offset);

    reg_write_word(ADDR_CONTROL, {31'b0, !write && number % 2 == 1});
    wait_reg_cycles(4);
    set_clk(period_ns, lag);

    @(posedge reg_clk);
    #(offset);
    assert_core_reset();
    fork
      begin
        wait_reg_cycles(raise_edge);
        #(DRIVE_DELAY);
        raise_control_request(write, wdata);
        wait_reg_cycles(CUT_HOLD_EDGES - raise_edge);
        #13.0002;
        release_core_reset();
      end
      watch_held_request(ack_edge, acks, data, ack_left);
    join
    judge_cut(name, raise_edge, ack_edge, acks, data, ack_left);

    @(posedge reg_clk);
    if (write) reg_expect(ADDR_CONTROL, 32'h1, {name, ", CONTROL after it"});
  endtask

  task automatic test_core_reset();
    transfer_t result;
    int index = 0;
    int lengths [3] = '{40, 3, 12};

    start_directed();
    check_register_basics();
    stage_offset_qualifier();

    // a table, then bypass for one frame
    build_table({5'b01010, 11'h0AB, 4'h5, 12'h000}, 0);
    wait_frame_starts(2);
    hold_frames();
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL");
    model_bypass = 1'b1;
    frames_auto = 1'b1;
    wait_frame_starts(1);
    hold_frames();
    reg_write_word(ADDR_CONTROL, 32'h0);
    model_bypass = 1'b0;
    frames_auto = 1'b1;
    wait_frame_starts(1);

    // core reset in mid-frame during lookup, then no table and CONTROL cleared
    hold_frames();
    reg_write_word(ADDR_CONTROL, 32'h1);
    model_bypass = 1'b1;
    wait_reg_cycles(3);
    schedule_core_reset(clk_edges + 5, 25);
    wait_clk_cycle(core_reset_until + 2);
    frames_auto = 1'b1;
    @(posedge reg_clk);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
    reg_expect(ADDR_STAGED_EN, 32'h0, "STAGED_EN after a core reset");
    reg_expect(ADDR_ACTIVE_EN, 32'h0, "ACTIVE_EN after a core reset");
    reg_expect(ADDR_STAGED, qualifier_words[0], "staged word after a core reset");
    wait_frame_starts(2);

    // core reset at many points of a transfer
    for (int offset = 0; offset < 64; offset++)
      for (int kind = READ_WORD; kind <= WRITE_ENABLES; kind++) begin
        core_reset_case(index, kind, offset, lengths[(offset + kind) % 3]);
        index++;
      end

    // request raised during the core reset
    schedule_core_reset(clk_edges + 2, 60);
    wait (rst_n === 1'b0);
    wait_reg_cycles(STALE_ACK_EDGES + 2);
    transfer(1'b0, ADDR_IDENT, '0, 1'b0, 0, result);
    if (result.ack_time < core_reset_release_time) report_error("request taken while the core was in reset");
    if (result.data !== IDENT_VALUE)
      report_error($sformatf("IDENT read during the core reset gave 0x%08h", result.data));
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");

    // access raised in the first reg_clk cycle after the release
    for (int i = 0; i < 4; i++) begin
      logic [31:0] enables = 32'h1000 | ($urandom & 32'h0FFF);
      schedule_core_reset(clk_edges + 2 + i, 10 + 7 * i);
      wait (rst_n === 1'b0);
      do @(posedge reg_clk); while (rst_n !== 1'b1);
      if (i % 2 == 0) begin
        reg_expect(ADDR_STAGED_EN, 32'h0, "first access after a core reset");
      end else begin
        reg_write_word(ADDR_STAGED_EN, enables);
        reg_expect(ADDR_STAGED_EN, enables, "write as first access after a core reset");
      end
      reg_expect(ADDR_IDENT, IDENT_VALUE, "IDENT after a core reset");
    end

    // held access against core resets, with clk stopped through the assertion and then running
    hold_frames();
    for (int write = 0; write < 2; write++)
      for (int raise_edge = 0; raise_edge < 6; raise_edge++)
        for (int release_edge = 3; release_edge <= 12; release_edge++)
          stopped_clock_cut(write[0], raise_edge, release_edge);
    for (int phase = 0; phase < CUT_PHASES; phase++)
      for (int raise_edge = 2; raise_edge <= 4; raise_edge++)
        for (int write = 0; write < 2; write++)
          running_clock_cut(write[0], raise_edge, phase);
    $display("%0d core reset cuts against a held request, %0d acknowledged before the port could see the core ready",
             reset_cuts, early_acks);
    reg_write_word(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after the core reset cuts");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the core reset cuts");
    frames_auto = 1'b1;
    wait_frame_starts(2);

    // a rebuild cut short by a core reset, then a full one with the words staged meanwhile
    build_table(qualifier_words[3], 4000);
    wait_frame_starts(2);
    build_table(qualifier_words[3], 0);
    wait_frame_starts(2);

    // Capture mode with the clocks running: the resets bypass their synchronizers and every
    // clock gate is open. scan_mode changes at a falling clk edge, away from any core reset.
    @(negedge clk);
    scan_mode = 1'b1;
    wait_frame_starts(1);
    schedule_core_reset(clk_edges + 5, 25);
    wait_clk_cycle(core_reset_until + 2);
    @(posedge reg_clk);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset in capture mode");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset in capture mode");
    wait_frame_starts(1);

    // a table of a new color, built and looked up in capture mode
    qualifier_words[3] = {5'b00110, 11'h1C4, 4'h9, 12'h000};
    reg_write_word(ADDR_STAGED + 12'd3, qualifier_words[3]);
    build_table(qualifier_words[3], 0);
    wait_frame_starts(2);
    @(negedge clk);
    scan_mode = 1'b0;
    wait_frame_starts(1);

    // Short core resets against a read's acknowledge, released 30 to 67 ns after it entered
    // the synchronizer. No frame starts meanwhile, because CONTROL changes with each.
    hold_frames();
    for (int i = 0; i < ACK_CUT_AFTERS * ACK_CUT_LENGTHS; i++) begin
      realtime after = 0.5 + 4.0 * (i % ACK_CUT_AFTERS);
      realtime length = 30.0 + 20.0 * (i / ACK_CUT_AFTERS) / (ACK_CUT_LENGTHS - 1);
      ack_cut_case(0.001 * $floor(1000.0 * after) + 0.0002, 0.001 * $floor(1000.0 * length));
    end

    // the whole staged table, then core resets from half a clk cycle before a STAGED write to half one after
    for (int i = 0; i < 128; i++) begin
      staged_image[i] = $urandom;
      reg_write_word(ADDR_STAGED + 12'(i), staged_image[i]);
    end
    for (int i = 0; i < STAGED_CUTS; i++) begin
      realtime offset = clk_half + i * clk_half / 4.0;
      staged_cut_case(i % 2 == 0 ? 12'h17F : ADDR_STAGED + 12'((i * 37) % 128), 0.001 * $floor(1000.0 * offset) + 0.0003,
                      10.0 + 10.0 * (i % 4));
    end
    frames_auto = 1'b1;
    wait_frame_starts(1);
  endtask

  // STATUS bit 6 around frame starts, swaps, bypass writes and each reset
  task automatic control_write(bit bypass);
    hold_frames();
    reg_write_word(ADDR_CONTROL, {31'b0, bypass});
    model_bypass = bypass;
  endtask

  task automatic reg_reset_pulse();
    wait_reg_cycles(1);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b0;
    wait_reg_cycles(3);
    #10.0;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
  endtask

  task automatic test_bypass_active();
    int spans_before;

    start_directed();
    hold_frames();

    // first frames after reset, without a table
    status_expect(BYPASS_ACTIVE, "STATUS before the first frame start");
    request_frame_start();
    status_expect(BYPASS_ACTIVE, "STATUS in the first frame");
    control_write(1'b1);
    request_frame_start();
    status_expect(BYPASS_ACTIVE, "STATUS in a frame without a table, bypass set");
    control_write(1'b0);
    request_frame_start();
    status_expect(BYPASS_ACTIVE, "STATUS in a frame without a table, bypass clear");

    // the frame with the swap, then bypass set and cleared in mid-frame
    stage_offset_qualifier();
    build_table({5'b01010, 11'h0AB, 4'h5, 12'h000}, 0);
    hold_frames();
    status_expect(32'h18, "STATUS in the frame after the swap");
    control_write(1'b1);
    status_expect(32'h18, "STATUS after setting bypass in mid-frame");
    wait_reg_cycles(8);
    status_expect(32'h18, "STATUS later in the same frame");
    request_frame_start();
    wait_reg_cycles(1);
    status_expect(32'h58, "STATUS after the frame start with bypass set");
    control_write(1'b0);
    status_expect(32'h58, "STATUS after clearing bypass in mid-frame");
    request_frame_start();
    wait_reg_cycles(1);
    status_expect(32'h18, "STATUS after the frame start with bypass clear");
    request_frame_start();
    wait_reg_cycles(1);
    status_expect(32'h18, "STATUS after a frame start without a swap");

    // reads whose transfer a frame start may fall into, bit 6 changing at each
    spans_before = status_spans;
    for (int i = 0; i < SPAN_READS; i++) begin
      transfer_t result;
      int count;
      control_write(!model_bypass);
      wait_reg_cycles(i % 3);
      count = frame_starts;
      frame_request = 1'b1;
      transfer(1'b0, ADDR_STATUS, '0, 1'b0, 0, result);
      if (frame_starts == count) request_frame_start();
    end
    $display("%0d of %0d STATUS reads spanned a change of bypass_active", status_spans - spans_before,
             SPAN_READS);
    if (status_spans == spans_before) report_error("no STATUS read spanned a change of bypass_active");

    // register port reset alone in mid-traffic, with bit 6 clear and set
    control_write(1'b0);
    request_frame_start();
    frames_auto = 1'b1;
    wait_frame_starts(1);
    reg_reset_pulse();
    status_expect(32'h18, "STATUS as the first access after a register port reset");
    control_write(1'b1);
    frames_auto = 1'b1;
    wait_frame_starts(1);
    reg_reset_pulse();
    status_expect(32'h58, "STATUS as the first access after a register port reset, bypass set");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after a register port reset");

    // core reset alone in mid-traffic, with no frame start until the reads are done
    control_write(1'b0);
    request_frame_start();
    wait_reg_cycles(1);
    status_expect(32'h18, "STATUS before the core reset");
    schedule_core_reset(clk_edges + 5, 25);
    wait (rst_n === 1'b0);
    do @(posedge reg_clk); while (rst_n !== 1'b1);
    status_expect(BYPASS_ACTIVE, "STATUS as the first access after a core reset");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
    status_expect(BYPASS_ACTIVE, "STATUS after a core reset, before a frame start");

    // first frames after the core reset
    frames_auto = 1'b1;
    wait_frame_starts(2);
    status_expect(BYPASS_ACTIVE, "STATUS in the first frames after a core reset");
    control_write(1'b1);
    request_frame_start();
    status_expect(BYPASS_ACTIVE, "STATUS after a core reset, bypass set");
    control_write(1'b0);
    frames_auto = 1'b1;
    wait_frame_starts(2);
  endtask

  task automatic finish_run();
    if (!directed) begin
      if (compared_lines != pixel_lines)
        report_error($sformatf("compared %0d of %0d expect.hex lines", compared_lines, pixel_lines));
      if (ops_done != op_count)
        report_error($sformatf("ran %0d of %0d register operations", ops_done, op_count));
    end
    $display("%0d valid pixels out, %0d register transfers", out_pixels, transfers);
    if (directed) $display("%0d STATUS reads with bit 6 judged, %0d across a change", status_reads, status_spans);
    $display("FIGURE cycles %0d", clk_edges);
    if (latency_count > 0) $display("FIGURE latency_cycles %0d", latency_max);
    if (case_name == "workload") begin
      if (out_pixels == 0) begin
        report_error("the workload carried no valid pixel");
      end else begin
        $display("FIGURE mpixel_per_s %0.2f",
                 out_pixels * 1000.0 / ((last_out_cycle - first_out_cycle + 1) * period_ns));
        $display("FIGURE workload_start_ns %0.1f", first_in_time);
        $display("FIGURE workload_end_ns %0.1f", last_out_time);
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else stop_run($sformatf("%0d errors", errors));
    $finish;
  endtask

  initial begin
    wait (traffic_started);
    pixel_loop();
  end

  initial begin
    wait (traffic_started);
    wait_reg_cycles(4);
    #10.0;
    reg_rst_n = 1'b1;
    if (!directed) begin
      run_op_file();
    end else begin
      if (test_name == "reg_reset") test_reg_reset();
      else if (test_name == "bypass_active") test_bypass_active();
      else test_core_reset();
      traffic_stop = 1'b1;
    end
  end

  // Clocks and timed bench events are kept on separate 100 fs grids, because the
  // simulator was seen to drop a clock edge that fell on the same instant as the
  // end of another process's delay.
  initial begin
    realtime low;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = half_period(period_ns);
    forever begin
      wait (!clk_stopped);
      low = clk_half;
      if (clk_lag >= 0.0) begin
        low = next_reg_edge($realtime + clk_half) + clk_lag + 0.0005 - $realtime;
        clk_lag = -1.0;
      end
      #(low);
      clk = 1'b1;
      #(clk_half);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_FIRST_EDGE);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_PERIOD);
      reg_clk = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("case=%s", case_name)) directed = 1'b0;
    else if ($value$plusargs("test=%s", test_name)) directed = 1'b1;
    for (int i = 0; i < 32; i++) expected_ring[i] = '0;
    for (int i = 0; i < 8; i++) qualifier_words[i] = '0;
    for (int i = 0; i < HISTORY; i++) bypass_history[i] = '0;

    if (!directed && case_name == "") stop_run("give +case=NAME or +test=NAME");
    if (directed && test_name != "reg_reset" && test_name != "core_reset" && test_name != "bypass_active")
      stop_run({"unknown test ", test_name});
    if (!directed) load_case();

    // both resets from the start, falling before the first clk edge so that every
    // asynchronous clear acts on a random start state
    #(period_ns / 4.0);
    if (rst_n) core_reset_assert_time = $realtime;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    monitor_on = 1'b1;
    traffic_started = 1'b1;
    wait (pixels_finished);
    finish_run();
  end
endmodule
