module slice_buffer
  import olivenite_pkg::*;
#(
  parameter bit BUFFER = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    slice_rst_n,
  input  logic                    scan_mode,

  input  logic                    lookup_valid,
  input  logic                    lookup_buffer,
  input  logic [SLICE_ADDR_W-1:0] lookup_addr,

  input  logic                    request_buffer,
  input  logic [2:0]              request_enable,
  input  logic                    request_write,
  input  logic [ROW_W-1:0]        request_row,
  input  logic [63:0]             write_data,

  output logic [VERTEX_W-1:0]     vertex
);

  logic gated_clk;
  logic lookup_hit;
  logic rebuild_hit;
  logic [2:0] lookup_enable;

  logic [2:0] bank_enable;
  logic bank_write;
  logic [ROW_W-1:0] bank_row;
  logic bank_half;
  logic bank_pair;
  logic second_half;

  logic [5:0] select;
  logic [5:0] select_next;
  logic [63:0] dout [3];
  logic [VERTEX_W-1:0] vertex_next;

  // bank address register
  assign lookup_hit = lookup_valid && (lookup_buffer == BUFFER);
  assign rebuild_hit = request_buffer == BUFFER;

  for (genvar m = 0; m < 3; m++) begin : g_decode
    assign lookup_enable[m] = lookup_addr[10:9] == 2'(m);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 3'b000;
      bank_write <= 1'b0;
      bank_row <= '0;
      bank_half <= 1'b0;
      bank_pair <= 1'b0;
    end else if (lookup_hit) begin
      bank_enable <= lookup_enable;
      bank_write <= 1'b0;
      bank_row <= lookup_addr[8:1];
      bank_half <= lookup_addr[0];
      bank_pair <= 1'b0;
    end else begin
      bank_enable <= rebuild_hit ? request_enable : 3'b000;
      bank_write <= rebuild_hit && request_write;
      bank_row <= request_row;
      bank_half <= 1'b0;
      bank_pair <= rebuild_hit && !request_write && (request_enable != 3'b000);
    end
  end

  // a rebuild read keeps its macro select one more edge for the odd half.
  // dout is only held across a read or no operation, so that edge must be idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= bank_pair;
      // the slice's own reset input gates the check, because a simulation that starts
      // from random flops can clock this register once before its retimed reset acts
      if (second_half && slice_rst_n) begin
        idle_before_second_half: assert (bank_enable == 3'b000);
      end
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      ((bank_enable != 3'b000) || (select != 6'd0)),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // macros
  for (genvar m = 0; m < 3; m++) begin : g_macro
    sram_256x64 u_macro (
      .clk   (gated_clk),
      .enable (bank_enable[m]),
      .write (bank_write),
      .addr  (bank_row),
      .wdata (write_data),
      .mask  ({64{1'b1}}),
      .rdata (dout[m])
    );
  end

  // select register
  for (genvar m = 0; m < 3; m++) begin : g_select
    assign select_next[2*m] = bank_enable[m] && !bank_write && !bank_half;
    assign select_next[2*m+1] = (bank_enable[m] && !bank_write && bank_half) || (second_half && select[2*m]);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 6'd0;
    end else begin
      select <= select_next;
    end
  end

  // vertex register, and-or of six halves
  always_comb begin
    vertex_next = '0;
    for (int m = 0; m < 3; m++) begin
      for (int k = 0; k < VERTEX_W; k++) begin
        vertex_next[k] = vertex_next[k] | (select[2*m] & dout[m][2*k]) | (select[2*m+1] & dout[m][2*k+1]);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex <= '0;
    end else begin
      vertex <= vertex_next;
    end
  end

endmodule
