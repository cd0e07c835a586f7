module lut_slice_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import olivenite_pkg::*;

  localparam int ADDRESSES = 2 * WORDS;
  localparam int LAST_LEVEL = VERTICES - 1;
  // a lookup sampled at edge 4 reaches the product output register at edge 8
  localparam int PRODUCT_EDGES = 8 - 4;
  localparam int PASS_CLOCKS = 3 * (619 + (5 * QUAL_UNITS + 4) / 3) + 2;
  // pass schedule, in edges after the one that samples rb_start
  localparam int READ_EDGE = 14;
  localparam int WRITE_EDGE = 16 + 3 * ((5 * QUAL_UNITS + 4) / 3);
  localparam int LAST_EDGE = PASS_CLOCKS - 1;
  // the even halves of the last words are captured after the conversion's last output
  localparam int LAST_WORDS = 5;
  localparam int LAST_WORDS_ADDRESS = ADDRESSES - 2 * LAST_WORDS;
  localparam int RELEASE_EDGES = 3;
  // scan_mode bypasses the reset synchronizer
  localparam int CAPTURE_RELEASE_EDGES = 1;
  localparam int RING = 16;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_EDGES = 150_000;
  // the top's workload vector case as one slice sees it
  localparam int FRAME_CLOCKS = 17_708;
  localparam int FIRST_FRAME_EDGE = 100;
  localparam int LINE_LOOKUPS = 400;
  localparam int FRAME_LINES = 44;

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
  bit  gate_checks = 1'b0;
  bit  workload = 1'b0;
  int  edges = 0;
  int  released = 0;
  int  resets = 0;
  bit  built [2] = '{1'b0, 1'b0};

  // tables: what the next rebuild sends and gives, and what each buffer holds
  logic [63:0]           table_words [4 * QUALIFIERS];
  bit [QUALIFIERS-1:0]   table_enables = '0;
  logic [VERTEX_W-1:0]   table_vertices [ADDRESSES];
  string                 table_name = "";
  logic [VERTEX_W-1:0]   vertices [2][ADDRESSES];
  // read with a spare top bit that a complete file clears
  logic [64:0]           qualified_words [4 * QUALIFIERS];
  logic [16:0]           qualified_enables [1];
  logic [VERTEX_W:0]     qualified_vertices [ADDRESSES];
  string                 qualified_folder = "";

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
  int close_starts = 0;

  // what may clock each gate
  int       reset_edge = -1;
  bit [1:0] lookup_buffers [RING] = '{default: 2'b00};
  bit [3:0] loaded_units [RING] = '{default: 4'h0};
  int       pass_edge = -1;
  bit       pass_buffer = 1'b0;
  int       pass_number = 0;
  bit       capture_edges [RING] = '{default: 1'b0};
  bit       close_start = 1'b0;
  int       last_rebuild_rise = -1;

  // what the run reached
  bit full_weight_seen [2][ADDRESSES];
  int products_checked = 0;
  int empty_checked = 0;
  int second_edge_drops = 0;
  int third_edge_takes = 0;
  int capture_first_takes = 0;
  int close_gaps = 0;

  // readback of each rebuilt table
  bit read_back [2][ADDRESSES];
  int last_word_reads [2] = '{0, 0};
  int tables_built = 0;
  int tables_read_back = 0;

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
  function automatic int scaled(logic [VCOMP_W-1:0] value);
    return value == 10'd1023 ? 1024 : int'(value);
  endfunction

  function automatic int source(int index);
    return index == 16 ? 1023 : 64 * index;
  endfunction

  function automatic product_t predict(bit buffer, int address, int weight);
    product_t result = '{default: 0};
    logic [VERTEX_W-1:0] vertex = vertices[buffer][address];

    result.valid = 1'b1;
    result.known = built[buffer];
    result.buffer = buffer;
    result.address = address;
    result.weight = weight;
    result.red = scaled(vertex[29:20]) * weight;
    result.green = scaled(vertex[19:10]) * weight;
    result.blue = scaled(vertex[9:0]) * weight;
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
    automatic int first_taken = scan_mode ? CAPTURE_RELEASE_EDGES : RELEASE_EDGES;

    edges++;
    if (rst_n === 1'b1) released++;
    else released = 0;

    lookup_buffers[edges % RING] = 2'b00;
    loaded_units[edges % RING] = 4'h0;
    capture_edges[edges % RING] = scan_mode === 1'b1;
    if (lkp_valid && rst_n === 1'b1 && !scan_mode && released == RELEASE_EDGES - 1) second_edge_drops++;
    if (lkp_valid && rst_n === 1'b1 && released >= first_taken) begin
      entry = predict(lkp_buffer, int'(lkp_addr), int'(lkp_weight));
      lookup_buffers[edges % RING][lkp_buffer] = 1'b1;
      if (released == first_taken && scan_mode) capture_first_takes++;
      else if (released == first_taken) third_edge_takes++;
    end
    entry.sampled = edges;
    expected[(edges + PRODUCT_EDGES) % RING] = entry;
    if (rb_param_valid) loaded_units[edges % RING][rb_param_unit] = 1'b1;

    // the interface keeps lookups off the buffer that a pass writes
    if (lkp_valid && rst_n === 1'b1 && lkp_buffer == pass_buffer && pass_busy(edges))
      report_error($sformatf("the bench gave a lookup of buffer %0d while a pass writes it", lkp_buffer));

    if (rb_start && rst_n === 1'b1 && released >= first_taken) begin
      close_start = pass_edge >= 0 && counts(pass_edge, edges) && edges - pass_edge == PASS_CLOCKS + 1;
      if (close_start) close_starts++;
      start_edge = edges;
      done_clock = edges + PASS_CLOCKS;
      pass_edge = edges;
      pass_buffer = rb_buffer;
      pass_number = int'(rb_pass);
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
    if (entry.weight == 256) begin
      full_weight_seen[entry.buffer][entry.address] = 1'b1;
      read_back[entry.buffer][entry.address] = 1'b1;
      if (entry.address >= LAST_WORDS_ADDRESS) last_word_reads[entry.buffer]++;
    end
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

  // Activity from before an assertion of rst_n no longer counts after it,
  // because the reset drops the lookups in flight and the pass that runs.
  function automatic bit counts(int source_edge, int edge_number);
    return !(source_edge <= reset_edge && edge_number > reset_edge);
  endfunction

  function automatic bit buffer_busy(int buffer, int edge_number);
    int step = edge_number - pass_edge;

    for (int back = 1; back <= 2; back++) begin
      int source_edge = edge_number - back;
      if (source_edge >= 0 && lookup_buffers[source_edge % RING][buffer] && counts(source_edge, edge_number)) return 1'b1;
    end
    if (pass_edge < 0 || pass_buffer != 1'(buffer) || !counts(pass_edge, edge_number)) return 1'b0;
    if (pass_number != 0 && step >= READ_EDGE && step <= READ_EDGE + 3 * (WORDS - 1) + 2) return 1'b1;
    return step >= WRITE_EDGE && step <= WRITE_EDGE + 3 * (WORDS - 1) && (step - WRITE_EDGE) % 3 == 0;
  endfunction

  function automatic bit pass_busy(int edge_number);
    int step = edge_number - pass_edge;

    return pass_edge >= 0 && counts(pass_edge, edge_number) && step >= 1 && step <= LAST_EDGE;
  endfunction

  function automatic bit unit_busy(int unit, int edge_number);
    if (loaded_units[edge_number % RING][unit]) return 1'b1;
    return pass_busy(edge_number);
  endfunction

  function automatic string after_start(int edge_number);
    if (pass_edge < 0) return "";
    return $sformatf(", edge %0d after the last rb_start", edge_number - pass_edge);
  endfunction

  function automatic void check_gates();
    for (int gate = 0; gate < clock_gate_watch::GATES; gate++) begin
      string name = clock_gate_watch::name_of(gate);
      int rises = clock_gate_watch::rises[gate];
      bit busy;

      if (gate < 2) busy = buffer_busy(gate, edges);
      else if (gate == clock_gate_watch::REBUILD_GATE) busy = pass_busy(edges);
      else busy = unit_busy(gate - 2, edges);

      if (capture_edges[edges % RING]) begin
        if (rises == 0) report_error($sformatf("%s not clocked with scan_mode high", name));
      end else begin
        if (rises != 0 && !busy) report_error($sformatf("%s clocked while idle%s", name, after_start(edges)));
        if (rises == 0 && busy) report_error($sformatf("%s not clocked for a lookup or pass%s", name, after_start(edges)));
      end

      // rebuild gate idle from the last write of a pass to edge 0 of the next
      if (gate == clock_gate_watch::REBUILD_GATE) begin
        if (close_start && edges == pass_edge && rises == 0 && !capture_edges[edges % RING] &&
            last_rebuild_rise == edges - 2)
          close_gaps++;
        if (rises != 0) last_rebuild_rise = edges;
      end
      clock_gate_watch::rises[gate] = 0;
    end
  endfunction

  always @(negedge clk) begin
    if (checking && !stopping) begin
      check_products(expected[edges % RING]);
      check_done();
      if (gate_checks) check_gates();
    end
  end

  // a reset drops every lookup in flight and the pass that runs
  always @(negedge rst_n) begin
    released = 0;
    done_clock = -1;
    reset_edge = edges;
    for (int i = 0; i < RING; i++) expected[i] = '{sampled: -1, default: 0};
    resets++;
    #(0.1003);
    if (rb_done !== 1'b0 || prod_valid !== 1'b0 || prod_r !== '0 || prod_g !== '0 || prod_b !== '0)
      report_error($sformatf("outputs not cleared by rst_n: rb_done=%b prod_valid=%b products %0d %0d %0d",
                             rb_done, prod_valid, prod_r, prod_g, prod_b));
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

  // resets, and scan_mode changed only while rst_n is low
  task automatic pulse_reset(int low_edges, int mode = -1);
    @(negedge clk);
    #(offset(0.03 + $urandom_range(940) / 1000.0));
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    if (mode >= 0) begin
      #(offset(0.01));
      scan_mode = 1'(mode);
    end
    #(offset(0.03 + $urandom_range(940) / 1000.0));
    rst_n = 1'b1;
  endtask

  // tables
  function automatic void source_table();
    for (int i = 0; i < 4 * QUALIFIERS; i++) table_words[i] = '0;
    table_enables = '0;
    for (int address = 0; address < ADDRESSES; address++) begin
      int level = 4 * address + int'(slice_id);

      table_vertices[address] = '0;
      if (level <= LAST_LEVEL)
        table_vertices[address] = {10'(source(level / 289)), 10'(source(level / 17 % 17)), 10'(source(level % 17))};
    end
    table_name = "source colors";
  endfunction

  // Zero radii put every vertex inside the ellipsoid, and the matrix -256 with
  // offset 1023 turns each component c into 1023 - c. This sets bits that the
  // source colors leave clear, also in the halves past the last vertex, which
  // must still be written as zero.
  function automatic void inverting_table(int inverting);
    source_table();
    for (int i = 0; i < 4 * QUALIFIERS; i++) table_words[i] = {$urandom, $urandom};
    table_words[4 * inverting] = {8'($urandom), 24'h0, 1'b0, 31'($urandom)};
    table_words[4 * inverting + 1] = 64'h03FF_0000_0000_0F00;
    table_words[4 * inverting + 2] = 64'h03FF_0000_0F00_0000;
    table_words[4 * inverting + 3] = 64'h03FF_0F00_0000_0000;
    table_enables = QUALIFIERS'(1) << inverting;
    for (int address = 0; address < ADDRESSES; address++) begin
      if (4 * address + int'(slice_id) <= LAST_LEVEL) table_vertices[address] = ~table_vertices[address];
    end
    table_name = $sformatf("inverted by qualifier %0d", inverting);
  endfunction

  function automatic void qualified_table();
    for (int i = 0; i < 4 * QUALIFIERS; i++) table_words[i] = qualified_words[i][63:0];
    table_enables = qualified_enables[0][15:0];
    for (int address = 0; address < ADDRESSES; address++) table_vertices[address] = qualified_vertices[address][VERTEX_W-1:0];
    table_name = $sformatf("qualifiers %04h of the reference model from %s", table_enables, qualified_folder);
  endfunction

  task automatic load_qualified(string folder);
    bit complete = 1'b1;

    qualified_folder = folder;
    qualified_enables[0] = {1'b1, 16'h0};
    for (int i = 0; i < 4 * QUALIFIERS; i++) qualified_words[i] = {1'b1, 64'h0};
    for (int address = 0; address < ADDRESSES; address++) qualified_vertices[address] = {1'b1, 30'h0};
    $readmemh({folder, "/words.hex"}, qualified_words);
    $readmemh({folder, "/enables.hex"}, qualified_enables);
    $readmemh({folder, "/vertices.hex"}, qualified_vertices);
    complete &= !qualified_enables[0][16];
    for (int i = 0; i < 4 * QUALIFIERS; i++) complete &= !qualified_words[i][64];
    for (int address = 0; address < ADDRESSES; address++) complete &= !qualified_vertices[address][VERTEX_W];
    if (!complete) stop_run({"missing or short table files in ", folder});
  endtask

  // rebuild
  function automatic bit parameter_enable(int pass, int unit);
    int number = pass * QUAL_UNITS + unit;

    return number < QUALIFIERS && table_enables[number];
  endfunction

  function automatic logic [63:0] parameter_word(int pass, int unit, int word);
    int number = pass * QUAL_UNITS + unit;

    return number < QUALIFIERS ? table_words[4 * number + word] : '0;
  endfunction

  // passes that follow back to back keep the parameters of pass 0
  function automatic bit same_parameters();
    for (int pass = 1; pass < PASSES; pass++) begin
      for (int unit = 0; unit < QUAL_UNITS; unit++) begin
        if (parameter_enable(pass, unit) != parameter_enable(0, unit)) return 1'b0;
        for (int word = 0; word < 4; word++) begin
          if (parameter_word(pass, unit, word) !== parameter_word(0, unit, word)) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic send_parameters(int pass);
    for (int unit = 0; unit < QUAL_UNITS; unit++) begin
      for (int word = 0; word < 4; word++) begin
        @(negedge clk);
        rb_param_valid = 1'b1;
        rb_param_unit = 2'(unit);
        rb_param_word = 2'(word);
        rb_param_enable = parameter_enable(pass, unit);
        rb_param_data = parameter_word(pass, unit, word);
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

  // returns in the clock in which rb_done is high
  task automatic wait_done();
    int waited = 0;

    do begin
      @(negedge clk);
      waited++;
      if (waited > PASS_CLOCKS + 64) stop_run($sformatf("no rb_done %0d clocks after rb_start", waited));
    end while (rb_done !== 1'b1);
  endtask

  // Back to back, the parameters go before pass 0 alone and every later
  // rb_start is high in the clock after the rb_done of the pass before.
  task automatic rebuild(bit buffer, int cut_pass = -1, int cut_clock = 0, bit back_to_back = 1'b0);
    if (back_to_back && !same_parameters()) stop_run({"passes back to back need the same parameters, ", table_name});
    built[buffer] = 1'b0;
    for (int pass = 0; pass < PASSES; pass++) begin
      int ended_before = passes_ended;

      if (!back_to_back || pass == 0) send_parameters(pass);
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

      // rst_n in the second half of the clock in which rb_done is high
      if (pass == cut_pass && cut_clock == PASS_CLOCKS) begin
        while (edges < start_edge + PASS_CLOCKS - 1) @(negedge clk);
        #(offset(0.03 + $urandom_range(400) / 1000.0));
        if (rb_done !== 1'b1) report_error("rb_done low in its clock, before the reset meant to meet it");
        rst_n = 1'b0;
        repeat ($urandom_range(4, 1)) @(posedge clk);
        #(offset(0.03 + $urandom_range(940) / 1000.0));
        rst_n = 1'b1;
        passes_due++;
        $display("pass %0d into buffer %0d cut by rst_n in the clock of its rb_done", pass, buffer);
        return;
      end
      if (pass == cut_pass) begin
        repeat (cut_clock) @(negedge clk);
        pulse_reset($urandom_range(4, 1));
        // past the clock of the lost rb_done, which must not come
        while (edges < start_edge + PASS_CLOCKS + 8) @(negedge clk);
        $display("pass %0d into buffer %0d cut by rst_n %0d clocks after rb_start", pass, buffer, cut_clock);
        return;
      end
      if (back_to_back) wait_done();
      else wait_pass(ended_before);
      passes_due++;
    end
    vertices[buffer] = table_vertices;
    built[buffer] = 1'b1;
    read_back[buffer] = '{default: 1'b0};
    last_word_reads[buffer] = 0;
    tables_built++;
    $display("buffer %0d rebuilt in %0d passes of %0d clocks%s, %s", buffer, PASSES, PASS_CLOCKS,
             back_to_back ? " back to back" : "", table_name);
  endtask

  // every address of the last table rebuilt into a buffer, exact at full weight
  function automatic void check_readback(bit buffer);
    int exact = 0;

    for (int address = 0; address < ADDRESSES; address++) exact += int'(read_back[buffer][address]);
    if (exact != ADDRESSES || last_word_reads[buffer] < 2 * LAST_WORDS) begin
      report_error($sformatf("readback of buffer %0d: %0d of %0d addresses exact at weight 256, %0d exact lookups of words %0d to %0d",
                             buffer, exact, ADDRESSES, last_word_reads[buffer], WORDS - LAST_WORDS, WORDS - 1));
      return;
    end
    tables_read_back++;
    $display("readback of buffer %0d: %0d addresses exact at weight 256 since its rebuild, %0d exact lookups of words %0d to %0d",
             buffer, exact, last_word_reads[buffer], WORDS - LAST_WORDS, WORDS - 1);
  endfunction

  // lookups
  task automatic sweep(bit buffer);
    for (int address = 0; address < ADDRESSES; address++) lookup_queue.push_back('{1'b1, buffer, address, 256});
    while (lookup_queue.size() > 0) @(negedge clk);
    repeat (PRODUCT_EDGES + 2) @(negedge clk);
    check_readback(buffer);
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
    if (workload) begin
      if (passes_ended != PASSES || products_checked < 2 * FRAME_LINES * LINE_LOOKUPS)
        report_error($sformatf("%0d passes ended and %0d products checked", passes_ended, products_checked));
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        int seen = 0;

        for (int address = 0; address < ADDRESSES; address++) seen += int'(full_weight_seen[buffer][address]);
        if (seen != ADDRESSES)
          report_error($sformatf("buffer %0d: %0d of %0d addresses checked at weight 256", buffer, seen, ADDRESSES));
      end
      if (passes_ended != passes_due || passes_due < 3 * PASSES)
        report_error($sformatf("%0d passes ended, expected %0d", passes_ended, passes_due));
      if (tables_read_back != tables_built)
        report_error($sformatf("%0d of %0d rebuilt tables read back at every address", tables_read_back, tables_built));
      if (close_starts < PASSES - 1)
        report_error($sformatf("%0d passes started in the clock after an rb_done, expected %0d", close_starts, PASSES - 1));
      if (empty_checked == 0) report_error("no address above the last vertex was checked");
      if (second_edge_drops == 0 || third_edge_takes == 0)
        report_error("no lookup was given at the second and third edges after a release");
      if (capture_first_takes == 0) report_error("no lookup was given at the first edge after a release with scan_mode high");
    end
    if (gate_checks) begin
      if (clock_gate_watch::strays != 0) report_error($sformatf("%0d clock gates of unknown use", clock_gate_watch::strays));
      if (!workload && close_gaps < PASSES - 1)
        report_error($sformatf("rebuild gate idle between back-to-back passes checked %0d times, expected %0d",
                               close_gaps, PASSES - 1));
      for (int gate = 0; gate < clock_gate_watch::GATES; gate++) begin
        if (clock_gate_watch::probes[gate] != 1)
          report_error($sformatf("clock gate %0d has %0d probes, expected 1", gate, clock_gate_watch::probes[gate]));
      end
    end else begin
      $display("gated clocks not checked, because the run has no +clock_gates");
    end

    $display("slice %0d: %0d products checked, %0d of them above the last vertex, %0d resets, %0d clocks",
             slice_id, products_checked, empty_checked, resets, edges);
    if (!workload)
      $display("slice %0d: %0d of %0d rebuilt tables read back, %0d passes back to back, %0d idle gaps of the rebuild gate checked",
               slice_id, tables_read_back, tables_built, close_starts, close_gaps);
    $display("FIGURE cycles %0d", edges);
    if (errors == 0) $display("BENCH PASS");
    else stop_run($sformatf("%0d errors", errors));
    $finish;
  endtask

  // A frame of pass-through in which the slice sees no lookup, the rebuild of a
  // qualified table in the next frame, then two frames of lookups of that table
  // at 400 of 401 clocks. The slice's power is taken from this run.
  task automatic run_workload(bit buffer);
    qualified_table();
    while (edges < FIRST_FRAME_EDGE + FRAME_CLOCKS) @(negedge clk);
    rebuild(buffer);
    while (edges < FIRST_FRAME_EDGE + 2 * FRAME_CLOCKS) @(negedge clk);

    for (int line = 0; line < 2 * FRAME_LINES; line++) begin
      for (int column = 0; column < LINE_LOOKUPS; column++) begin
        int address = $urandom_range((LAST_LEVEL - int'(slice_id)) / 4);
        lookup_queue.push_back('{1'b1, buffer, address, random_weight()});
      end
      lookup_queue.push_back('{default: 0});
    end
    while (lookup_queue.size() > 0) @(negedge clk);
    repeat (PRODUCT_EDGES + 2) @(negedge clk);
    finish_run();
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
    bit first;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("slice_id=%d", id));
    if (id < 0 || id > 3) stop_run("give +slice_id=0 to +slice_id=3");
    if (!$value$plusargs("seed=%d", seed)) seed = id + 1;
    gate_checks = $test$plusargs("clock_gates");
    workload = $test$plusargs("workload");
    void'($urandom(seed));
    slice_id = 2'(id);
    first = slice_id[0];
    load_qualified($sformatf("tests/cases/slice_%0d", id));
    for (int i = 0; i < RING; i++) expected[i] = '{default: 0};
    $display("slice %0d, seed %0d, first table in buffer %0d", id, seed, first);

    // power-up reset
    #(1.0003);
    rst_n = 1'b0;
    checking = 1'b1;
    clock_gate_watch::rises = '{default: 0};
    repeat (4) @(posedge clk);
    #(offset(0.3));
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    if (workload) run_workload(first);

    // first table, with lookups of the unwritten buffer alongside
    source_table();
    stream_buffers = first ? 2'b01 : 2'b10;
    stream_percent = 50;
    stream_on = 1'b1;
    rebuild(first, $urandom_range(PASSES - 1), $urandom_range(PASS_CLOCKS - 40, 10));
    repeat ($urandom_range(30, 5)) @(negedge clk);
    rebuild(first);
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
    inverting_table($urandom_range(QUALIFIERS - 1));
    rebuild(!first, $urandom_range(2), $urandom_range(PASS_CLOCKS - 40, 10));
    repeat ($urandom_range(30, 5)) @(negedge clk);
    rebuild(!first);
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);

    sweep(!first);
    stream(2'b11, 100, 500);
    stream(2'b11, 70, 300);

    // table of the reference model over the first one, beside lookups of the inverted one
    qualified_table();
    stream_buffers = first ? 2'b01 : 2'b10;
    stream_percent = 100;
    stream_on = 1'b1;
    rebuild(first);
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);

    sweep(first);
    stream(2'b11, 100, 500);

    // capture mode, entered under rst_n while lookups stream
    stream_buffers = 2'b11;
    stream_percent = 100;
    stream_on = 1'b1;
    repeat ($urandom_range(12, 3)) @(negedge clk);
    pulse_reset($urandom_range(4, 1), 1);
    repeat (24) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      stream_percent = i < 3 ? 100 : 60;
      pulse_reset(i + 1);
      repeat (24) @(negedge clk);
    end

    // clamp edge table over the inverted one, once cut by rst_n while rb_done is high
    load_qualified($sformatf("tests/cases/slice_%0d/clamp", id));
    qualified_table();
    stream_buffers = first ? 2'b10 : 2'b01;
    rebuild(!first, $urandom_range(1), PASS_CLOCKS);
    repeat ($urandom_range(30, 5)) @(negedge clk);
    rebuild(!first);
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);

    sweep(!first);
    stream_buffers = 2'b11;
    stream_on = 1'b1;
    repeat (200) @(negedge clk);

    // back to functional mode under rst_n
    pulse_reset($urandom_range(4, 1), 0);
    repeat (200) @(negedge clk);
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);

    // source colors over the clamp table in passes back to back, once cut by rst_n
    source_table();
    stream_buffers = first ? 2'b10 : 2'b01;
    stream_percent = 100;
    stream_on = 1'b1;
    rebuild(!first, $urandom_range(2, 1), $urandom_range(PASS_CLOCKS - 40, 10), 1'b1);
    repeat ($urandom_range(30, 5)) @(negedge clk);
    rebuild(!first, -1, 0, 1'b1);
    stream_on = 1'b0;
    repeat (PRODUCT_EDGES + 2) @(negedge clk);

    sweep(!first);
    finish_run();
  end
endmodule
