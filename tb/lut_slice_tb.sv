module lut_slice_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import olivenite_pkg::*;

  localparam int ADDRESSES = 2 * WORDS;
  localparam int LAST_LEVEL = VERTICES - 1;
  // a lookup sampled at edge 4 reaches the product output register at edge 8
  localparam int PRODUCT_EDGES = 8 - 4;
  localparam int PASS_CLOCKS = 3 * (619 + (5 * QUAL_UNITS + 4) / 3) + 2;
  localparam int RELEASE_EDGES = 3;
  localparam int RING = 16;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_EDGES = 150_000;

  typedef struct {
    bit valid;
    bit buffer;
    int address;
    int weight;
  } lookup_t;

  typedef struct {
    bit valid;
    bit known;
    bit buffer;
    int address;
    int weight;
    int sampled;
    int red;
    int green;
    int blue;
  } product_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [1:0]  slice_id = 2'd0;
  logic        lkp_valid = 1'b0;
  logic        lkp_buffer = 1'b0;
  logic [10:0] lkp_addr = '0;
  logic [8:0]  lkp_weight = '0;
  logic        rb_start = 1'b0;
  logic        rb_buffer = 1'b0;
  logic [3:0]  rb_pass = '0;
  logic        rb_param_valid = 1'b0;
  logic [1:0]  rb_param_unit = '0;
  logic [1:0]  rb_param_word = '0;
  logic        rb_param_enable = 1'b0;
  logic [63:0] rb_param_data = '0;
  logic        rb_done;
  logic        prod_valid;
  logic [18:0] prod_r;
  logic [18:0] prod_g;
  logic [18:0] prod_b;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  lut_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (slice_id),
    .lkp_valid       (lkp_valid),
    .lkp_buffer      (lkp_buffer),
    .lkp_addr        (lkp_addr),
    .lkp_weight      (lkp_weight),
    .rb_start        (rb_start),
    .rb_buffer       (rb_buffer),
    .rb_pass         (rb_pass),
    .rb_param_valid  (rb_param_valid),
    .rb_param_unit   (rb_param_unit),
    .rb_param_word   (rb_param_word),
    .rb_param_enable (rb_param_enable),
    .rb_param_data   (rb_param_data),
    .rb_done         (rb_done),
    .prod_valid      (prod_valid),
    .prod_r          (prod_r),
    .prod_g          (prod_g),
    .prod_b          (prod_b),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  real period_ns = 6.666;
  int  seed = 1;
  int  errors = 0;
  bit  stopping = 1'b0;
  bit  checking = 1'b0;
  int  edges = 0;
  int  released = 0;
  int  resets = 0;
  bit  built [2] = '{1'b0, 1'b0};
  bit  inverted [2] = '{1'b0, 1'b0};

  // lookup stream
  lookup_t  lookup_queue [$];
  bit       stream_on = 1'b0;
  bit [1:0] stream_buffers = 2'b00;
  int       stream_percent = 100;
  product_t expected [RING];

  // rebuild
  int start_edge = -1;
  int done_clock = -1;
  int passes_ended = 0;
  int passes_due = 0;

  // what the run reached
  bit full_weight_seen [2][ADDRESSES];
  int products_checked = 0;
  int empty_checked = 0;
  int second_edge_drops = 0;
  int third_edge_takes = 0;

  function automatic void report_error(string text);
    if (stopping) return;
    errors++;
    $display("ERROR %0.3f ns, edge %0d: %s", $realtime, edges, text);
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

  // keeps timed events off the 1 ps grid of the clock edges
  function automatic realtime offset(real fraction);
    return $floor(period_ns * fraction * 1000.0) / 1000.0 + 0.0003;
  endfunction

  // stored component, 1023 used as 1024
  function automatic int scaled(bit buffer, int index);
    int value = 64 * index;
    if (value > 1023) value = 1023;
    if (inverted[buffer]) value = 1023 - value;
    return value == 1023 ? 1024 : value;
  endfunction

  function automatic product_t predict(bit buffer, int address, int weight);
    product_t result = '{default: 0};
    int level = 4 * address + int'(slice_id);

    result.valid = 1'b1;
    result.known = built[buffer];
    result.buffer = buffer;
    result.address = address;
    result.weight = weight;
    if (level <= LAST_LEVEL) begin
      result.red = scaled(buffer, level / 289) * weight;
      result.green = scaled(buffer, level / 17 % 17) * weight;
      result.blue = scaled(buffer, level % 17) * weight;
    end
    return result;
  endfunction

  function automatic int random_weight();
    case ($urandom_range(7))
      0: return 0;
      1: return 256;
      default: return $urandom_range(256);
    endcase
  endfunction

  function automatic lookup_t random_lookup();
    lookup_t lookup;

    lookup.valid = $urandom_range(99) < stream_percent;
    lookup.buffer = stream_buffers == 2'b11 ? 1'($urandom_range(1)) : stream_buffers[1];
    if ($urandom_range(7) == 0) lookup.address = $urandom_range(ADDRESSES - 1, ADDRESSES - 4);
    else lookup.address = $urandom_range(ADDRESSES - 1);
    lookup.weight = random_weight();
    return lookup;
  endfunction

  // sampling model
  always @(posedge clk) begin
    automatic product_t entry = '{default: 0};

    edges++;
    if (rst_n === 1'b1) released++;
    else released = 0;

    if (lkp_valid && rst_n === 1'b1 && released == RELEASE_EDGES - 1) second_edge_drops++;
    if (lkp_valid && rst_n === 1'b1 && released >= RELEASE_EDGES) begin
      entry = predict(lkp_buffer, int'(lkp_addr), int'(lkp_weight));
      if (released == RELEASE_EDGES) third_edge_takes++;
    end
    entry.sampled = edges;
    expected[(edges + PRODUCT_EDGES) % RING] = entry;

    if (rb_start && rst_n === 1'b1 && released >= RELEASE_EDGES) begin
      start_edge = edges;
      done_clock = edges + PASS_CLOCKS;
    end

    if (edges > WATCHDOG_EDGES && !stopping) begin
      $display("BENCH FAIL: watchdog after %0d clk edges", edges);
      stopping = 1'b1;
      $finish;
    end
  end

  // checks after each edge
  function automatic void check_products(product_t entry);
    string lookup = $sformatf("lookup of buffer %0d address %0d weight %0d sampled at edge %0d",
                              entry.buffer, entry.address, entry.weight, entry.sampled);

    if (prod_valid !== entry.valid) begin
      if (entry.valid) report_error({"prod_valid low for the ", lookup});
      else if (entry.sampled < 0) report_error($sformatf("prod_valid=%b after rst_n with no new lookup", prod_valid));
      else report_error($sformatf("prod_valid=%b with no lookup taken at edge %0d", prod_valid, entry.sampled));
      return;
    end
    if (!entry.valid) begin
      if (prod_r !== '0 || prod_g !== '0 || prod_b !== '0)
        report_error($sformatf("products %0d %0d %0d while prod_valid is low", prod_r, prod_g, prod_b));
      return;
    end
    if (!entry.known) return;
    if (prod_r !== 19'(entry.red) || prod_g !== 19'(entry.green) || prod_b !== 19'(entry.blue)) begin
      report_error($sformatf("%s: products %0d %0d %0d, expected %0d %0d %0d", lookup, prod_r, prod_g,
                             prod_b, entry.red, entry.green, entry.blue));
      return;
    end
    products_checked++;
    if (4 * entry.address + int'(slice_id) > LAST_LEVEL && entry.weight > 0) empty_checked++;
    if (entry.weight == 256) full_weight_seen[entry.buffer][entry.address] = 1'b1;
  endfunction

  function automatic void check_done();
    int clock = edges + 1;

    if (clock == done_clock) begin
      if (rb_done === 1'b1) passes_ended++;
      else report_error($sformatf("no rb_done in clock %0d, %0d clocks after rb_start", clock, PASS_CLOCKS));
      done_clock = -1;
    end else if (rb_done !== 1'b0) begin
      report_error($sformatf("rb_done=%b in clock %0d, %0d clocks after the last rb_start, expected %0d",
                             rb_done, clock, clock - start_edge, PASS_CLOCKS));
    end
  endfunction

  always @(negedge clk) begin
    if (checking && !stopping) begin
      check_products(expected[edges % RING]);
      check_done();
    end
  end

  // a reset drops every lookup in flight and the pass that runs
  always @(negedge rst_n) begin
    released = 0;
    done_clock = -1;
    for (int i = 0; i < RING; i++) expected[i] = '{sampled: -1, default: 0};
    resets++;
    #(0.1003);
    if (prod_valid !== 1'b0 || prod_r !== '0 || prod_g !== '0 || prod_b !== '0)
      report_error($sformatf("outputs not cleared by rst_n: prod_valid=%b products %0d %0d %0d",
                             prod_valid, prod_r, prod_g, prod_b));
  end

  // lookup driver, also junk while lkp_valid is low
  always @(negedge clk) begin
    automatic lookup_t lookup = '{default: 0};

    if (lookup_queue.size() > 0) lookup = lookup_queue.pop_front();
    else if (stream_on) lookup = random_lookup();
    lkp_valid = lookup.valid;
    if (lookup.valid) begin
      lkp_buffer = lookup.buffer;
      lkp_addr = 11'(lookup.address);
      lkp_weight = 9'(lookup.weight);
    end else begin
      lkp_buffer = 1'($urandom);
      lkp_addr = 11'($urandom);
      lkp_weight = 9'($urandom);
    end
  end

  // resets
  task automatic pulse_reset(int low_edges);
    @(negedge clk);
    #(offset(0.03 + $urandom_range(940) / 1000.0));
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    #(offset(0.03 + $urandom_range(940) / 1000.0));
    rst_n = 1'b1;
  endtask

  // Zero radii put every vertex inside the ellipsoid, and the matrix -256 with
  // offset 1023 turns each component c into 1023 - c. This sets bits that the
  // source colors leave clear, also in the halves past the last vertex, which
  // must still be written as zero.
  function automatic logic [63:0] inverting_word(int word);
    case (word)
      0: return {8'($urandom), 24'h0, 1'b0, 31'($urandom)};
      1: return 64'h03FF_0000_0000_0F00;
      2: return 64'h03FF_0000_0F00_0000;
      default: return 64'h03FF_0F00_0000_0000;
    endcase
  endfunction

  // rebuild
  task automatic send_parameters(int pass, int inverting);
    for (int unit = 0; unit < QUAL_UNITS; unit++) begin
      bit enable = pass * QUAL_UNITS + unit == inverting;

      for (int word = 0; word < 4; word++) begin
        @(negedge clk);
        rb_param_valid = 1'b1;
        rb_param_unit = 2'(unit);
        rb_param_word = 2'(word);
        rb_param_enable = enable;
        if (enable) rb_param_data = inverting_word(word);
        else if (inverting >= 0) rb_param_data = {$urandom, $urandom};
        else rb_param_data = '0;
      end
    end
  endtask

  task automatic wait_pass(int ended_before);
    int waited = 0;

    while (passes_ended == ended_before) begin
      @(negedge clk);
      waited++;
      if (waited > PASS_CLOCKS + 64) stop_run($sformatf("no rb_done %0d clocks after rb_start", waited));
    end
  endtask

  task automatic rebuild(bit buffer, int inverting, int cut_pass = -1, int cut_clock = 0);
    built[buffer] = 1'b0;
    for (int pass = 0; pass < PASSES; pass++) begin
      int ended_before = passes_ended;

      send_parameters(pass, inverting);
      @(negedge clk);
      rb_param_valid = 1'b0;
      rb_param_enable = 1'b0;
      rb_param_unit = '0;
      rb_param_word = '0;
      rb_param_data = '0;
      rb_start = 1'b1;
      rb_pass = 4'(pass);
      rb_buffer = buffer;
      @(negedge clk);
      rb_start = 1'b0;
      rb_pass = '0;
      rb_buffer = 1'b0;

      if (pass == cut_pass) begin
        repeat (cut_clock) @(negedge clk);
        pulse_reset($urandom_range(4, 1));
        // past the clock of the lost rb_done, which must not come
        while (edges < start_edge + PASS_CLOCKS + 8) @(negedge clk);
        $display("pass %0d into buffer %0d cut by rst_n %0d clocks after rb_start", pass, buffer, cut_clock);
        return;
      end
      wait_pass(ended_before);
      passes_due++;
    end
    built[buffer] = 1'b1;
    inverted[buffer] = inverting >= 0;
    $display("buffer %0d rebuilt in %0d passes of %0d clocks%s", buffer, PASSES, PASS_CLOCKS,
             inverting >= 0 ? $sformatf(", inverted by qualifier %0d", inverting) : "");
  endtask

  // lookups
  task automatic sweep(bit buffer);
    for (int address = 0; address < ADDRESSES; address++) lookup_queue.push_back('{1'b1, buffer, address, 256});
    while (lookup_queue.size() > 0) @(negedge clk);
    repeat (PRODUCT_EDGES + 2) @(negedge clk);
  endtask

  task automatic stream(bit [1:0] buffers, int percent, int clocks);
    stream_buffers = buffers;
    stream_percent = percent;
    stream_on = 1'b1;
    repeat (clocks) @(negedge clk);
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);
  endtask

  task automatic finish_run();
    for (int buffer = 0; buffer < 2; buffer++) begin
      int seen = 0;

      for (int address = 0; address < ADDRESSES; address++) seen += int'(full_weight_seen[buffer][address]);
      if (seen != ADDRESSES)
        report_error($sformatf("buffer %0d: %0d of %0d addresses checked at weight 256", buffer, seen, ADDRESSES));
    end
    if (passes_ended != passes_due || passes_due < 2 * PASSES)
      report_error($sformatf("%0d passes ended, expected %0d", passes_ended, passes_due));
    if (empty_checked == 0) report_error("no address above the last vertex was checked");
    if (second_edge_drops == 0 || third_edge_takes == 0)
      report_error("no lookup was given at the second and third edges after a release");

    $display("slice %0d: %0d products checked, %0d of them above the last vertex, %0d resets, %0d clocks",
             slice_id, products_checked, empty_checked, resets, edges);
    if (errors == 0) $display("BENCH PASS");
    else stop_run($sformatf("%0d errors", errors));
    $finish;
  endtask

  // second watchdog on time, in case clk itself stalls
  initial begin
    realtime next = 100_000.0007;
    forever begin
      #(next - $realtime);
      if ($realtime > 1.2 * WATCHDOG_EDGES * period_ns && !stopping) begin
        $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
        stopping = 1'b1;
        $finish;
      end
      next += 100_000.0;
    end
  end

  initial begin
    realtime half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever #(half) clk = !clk;
  end

  initial begin
    int id = -1;
    int inverting;
    bit first;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("slice_id=%d", id));
    if (id < 0 || id > 3) stop_run("give +slice_id=0 to +slice_id=3");
    if (!$value$plusargs("seed=%d", seed)) seed = id + 1;
    void'($urandom(seed));
    slice_id = 2'(id);
    first = slice_id[0];
    for (int i = 0; i < RING; i++) expected[i] = '{default: 0};
    $display("slice %0d, seed %0d, first table in buffer %0d", id, seed, first);

    // power-up reset
    #(1.0003);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #(offset(0.3));
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // first table, with lookups of the unwritten buffer alongside
    stream_buffers = first ? 2'b01 : 2'b10;
    stream_percent = 50;
    stream_on = 1'b1;
    rebuild(first, -1, $urandom_range(PASSES - 1), $urandom_range(PASS_CLOCKS - 40, 10));
    repeat ($urandom_range(30, 5)) @(negedge clk);
    rebuild(first, -1);
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);

    sweep(first);
    stream(first ? 2'b10 : 2'b01, 100, 400);
    stream(first ? 2'b10 : 2'b01, 60, 200);

    // rst_n while lookups stream
    for (int i = 0; i < 6; i++) begin
      stream_buffers = first ? 2'b10 : 2'b01;
      stream_percent = i < 4 ? 100 : 60;
      stream_on = 1'b1;
      repeat ($urandom_range(12, 3)) @(negedge clk);
      pulse_reset(i < 5 ? i + 1 : $urandom_range(8, 2));
      repeat (24) @(negedge clk);
    end
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);

    // inverted table beside full-rate lookups, once cut by rst_n
    stream_buffers = first ? 2'b10 : 2'b01;
    stream_percent = 100;
    stream_on = 1'b1;
    inverting = $urandom_range(QUALIFIERS - 1);
    rebuild(!first, inverting, $urandom_range(2), $urandom_range(PASS_CLOCKS - 40, 10));
    repeat ($urandom_range(30, 5)) @(negedge clk);
    rebuild(!first, inverting);
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);

    sweep(!first);
    stream(2'b11, 100, 500);
    stream(2'b11, 70, 300);
    finish_run();
  end
endmodule
