module macro_start_state;

  // The kit's model leaves every word and its read register unknown until written. Each
  // instance draws from a seed of its own, made from the start seed and its path.
  initial begin
    string words;
    string path;
    int seed;
    bit ones;
    bit zeros;

    if ($value$plusargs("start_words=%s", words)) begin
      ones = words == "ones";
      zeros = words == "zeros";
      if (!$value$plusargs("start_seed=%d", seed)) seed = 1;
      path = $sformatf("%m");
      for (int i = 0; i < path.len(); i++) seed = seed * 31 + path[i];

      for (int address = 0; address < $size(SRAM_1P_behavioral_bm_bist.memory); address++) begin
        SRAM_1P_behavioral_bm_bist.memory[address] = ones ? '1 : zeros ? '0 : {$random(seed), $random(seed)};
      end
      SRAM_1P_behavioral_bm_bist.dr_r = ones ? '1 : zeros ? '0 : {$random(seed), $random(seed)};
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist macro_start_state u_start_state ();
