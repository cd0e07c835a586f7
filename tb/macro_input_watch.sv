// Bound to every 64x64 table macro, in the RTL and in the netlists. The inputs may change
// only at a rising edge of A_CLK, from the first one on.
module macro_input_watch (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire        A_REN,
  input wire [5:0]  A_ADDR,
  input wire [63:0] A_DIN,
  input wire [63:0] A_BM
);

  realtime last_rise = -1.0;
  realtime pending = -1.0;
  int      changes = 0;
  int      faults = 0;

  // A change is judged only once time has moved on, because the rising edge that
  // causes it can be seen later in the same time step.
  function automatic void judge();
    if (pending < 0.0 || pending == $realtime) return;
    changes++;
    if (pending != last_rise) begin
      faults++;
      if (faults <= 10)
        $display("ERROR %0.3f ns: %m: macro inputs changed between rising edges of A_CLK, the last at %0.3f ns",
                 pending, last_rise);
    end
    pending = -1.0;
  endfunction

  always @(A_CLK) begin
    judge();
    if (A_CLK === 1'b1) last_rise = $realtime;
  end

  always @(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM) begin
    judge();
    if (last_rise >= 0.0) pending = $realtime;
  end

  final begin
    if (pending >= 0.0) begin
      changes++;
      if (pending != last_rise) faults++;
    end
    $display("macro_input_watch %m: %0d input changes checked, %0d between clock edges", changes, faults);
    if (changes == 0) $display("BENCH FAIL: macro input watch %m saw no input change");
    if (faults > 0) $display("BENCH FAIL: macro input watch %m saw %0d changes between clock edges", faults);
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_input_watch input_watch (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN),
  .A_BM   (A_BM)
);
