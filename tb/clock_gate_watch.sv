package clock_gate_watch;

  import olivenite_pkg::*;

  // gates 0 and 1 clock the table buffers, gates 2 and up the qualifier units,
  // and the last one the rebuild datapath
  localparam int REBUILD_GATE = 2 + QUAL_UNITS;
  localparam int GATES = REBUILD_GATE + 1;

  int rises [GATES] = '{default: 0};
  int probes [GATES] = '{default: 0};
  int strays = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int gate_of(string path);
    for (int b = 0; b < 2; b++) begin
      if (contains(path, $sformatf("g_buffer[%0d]", b))) return b;
    end
    for (int u = 0; u < QUAL_UNITS; u++) begin
      if (contains(path, $sformatf("g_unit[%0d]", u))) return 2 + u;
    end
    if (contains(path, "u_rebuild_gate")) return REBUILD_GATE;
    return -1;
  endfunction

  function automatic string name_of(int gate);
    if (gate < 2) return $sformatf("buffer %0d", gate);
    if (gate == REBUILD_GATE) return "rebuild gate";
    return $sformatf("qualifier unit %0d", gate - 2);
  endfunction

endpackage
