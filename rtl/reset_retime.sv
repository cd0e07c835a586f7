module reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic retimed_n;

  // both edges pass through the synchronizer, so the reset acts only at clock edges
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (retimed_n)
  );

  // scan takes the reset straight from its input
  assign rst_out_n = scan_mode ? rst_in_n : retimed_n;

endmodule
