module lookup_multiply
  import olivenite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lookup_valid,
  input  logic                 lookup_buffer,
  input  logic [WEIGHT_W-1:0]  lookup_weight,

  input  logic [VERTEX_W-1:0]  vertex0,
  input  logic [VERTEX_W-1:0]  vertex1,

  output logic                 prod_valid,
  output logic [PRODUCT_W-1:0] prod_r,
  output logic [PRODUCT_W-1:0] prod_g,
  output logic [PRODUCT_W-1:0] prod_b
);

  logic [2:0] valid;
  logic [2:0] buffer;
  logic [WEIGHT_W-1:0] weight [3];

  logic [VERTEX_W-1:0] vertex;
  logic [PRODUCT_W-1:0] product_next [3];
  logic [PRODUCT_W-1:0] product [3];
  logic product_valid;

  // edges 4 to 6, weight is zero on idle cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'b000;
      buffer <= 3'b000;
      weight[0] <= '0;
      weight[1] <= '0;
      weight[2] <= '0;
    end else begin
      valid <= {valid[1:0], lookup_valid};
      buffer <= {buffer[1:0], lookup_buffer};
      weight[0] <= lookup_valid ? lookup_weight : '0;
      weight[1] <= weight[0];
      weight[2] <= weight[1];
    end
  end

  // Edge 7, stored 1023 stands for 1024. A zero weight selects zero, so that an idle cycle's
  // product stays known in four-state simulation when the vertex comes from a buffer never written.
  assign vertex = buffer[2] ? vertex1 : vertex0;

  for (genvar c = 0; c < 3; c++) begin : g_product
    logic [VCOMP_W-1:0] component;

    assign component = vertex[c*VCOMP_W +: VCOMP_W];
    assign product_next[c] = (weight[2] == '0) ? '0 : (component == 10'd1023) ? {weight[2], 10'd0} : PRODUCT_W'(component) * PRODUCT_W'(weight[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product[0] <= '0;
      product[1] <= '0;
      product[2] <= '0;
    end else begin
      product_valid <= valid[2];
      product[0] <= product_next[0];
      product[1] <= product_next[1];
      product[2] <= product_next[2];
    end
  end

  // edge 8, output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_r <= '0;
      prod_g <= '0;
      prod_b <= '0;
    end else begin
      prod_valid <= product_valid;
      prod_r <= product[2];
      prod_g <= product[1];
      prod_b <= product[0];
    end
  end

endmodule
