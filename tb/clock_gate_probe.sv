// The gate cell keeps its instance name through synthesis and layout, so the
// probe finds its gate by name in the RTL and in the netlists as written. It
// needs the cell as a module, which a netlist flattened into its cells' logic
// no longer has.
module clock_gate_probe (
  input wire GCLK
);

  int gate = -1;

  initial begin
    gate = clock_gate_watch::gate_of($sformatf("%m"));
    if (gate < 0) begin
      clock_gate_watch::strays++;
      $display("clock gate %m belongs to no table buffer or qualifier unit and is not the rebuild gate");
    end else begin
      clock_gate_watch::probes[gate]++;
    end
  end

  always @(posedge GCLK) begin
    if (gate >= 0) clock_gate_watch::rises[gate]++;
  end

endmodule

bind sg13g2_slgcp_1 clock_gate_probe probe (.GCLK(GCLK));
