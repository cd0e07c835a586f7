module product_sum
  import olivenite_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    prod_valid,
  input  logic [3:0][PRODUCT_W-1:0]     prod_r,
  input  logic [3:0][PRODUCT_W-1:0]     prod_g,
  input  logic [3:0][PRODUCT_W-1:0]     prod_b,

  input  logic                          late_valid,
  input  logic                          late_sof,
  input  logic                          late_eol,
  input  logic [PIXEL_W-1:0]            late_rgb,
  input  logic                          late_lookup,

  output logic                          pix_out_valid,
  output logic                          pix_out_sof,
  output logic                          pix_out_eol,
  output logic [PIXEL_W-1:0]            pix_out_rgb
);

  localparam int SUM_W = PRODUCT_W - 5;

  // edge 9: product input registers, nothing but the load enable at the ports
  logic [3:0][PRODUCT_W-1:0] product_r;
  logic [3:0][PRODUCT_W-1:0] product_g;
  logic [3:0][PRODUCT_W-1:0] product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_r <= '0;
      product_g <= '0;
      product_b <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (prod_valid[j]) begin
          product_r[j] <= prod_r[j];
          product_g[j] <= prod_g[j];
          product_b[j] <= prod_b[j];
        end
      end
    end
  end

  // edge 10: sum of four products, without the five bits that rounding drops
  logic [SUM_W-1:0] sum_r;
  logic [SUM_W-1:0] sum_g;
  logic [SUM_W-1:0] sum_b;

  function automatic logic [SUM_W-1:0] sum_of(input logic [3:0][PRODUCT_W-1:0] product);
    logic [PRODUCT_W-1:0] total;
    total = product[0] + product[1] + product[2] + product[3];
    return SUM_W'(total >> 5);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_r <= '0;
      sum_g <= '0;
      sum_b <= '0;
    end else begin
      sum_r <= sum_of(product_r);
      sum_g <= sum_of(product_g);
      sum_b <= sum_of(product_b);
    end
  end

  // edge 11: (sum + 32) >> 6, clamped to 12 bits
  function automatic logic [COMP_W-1:0] round_clamp(input logic [SUM_W-1:0] sum);
    logic [SUM_W-1:0] rounded;
    rounded = (sum + 1'b1) >> 1;
    return rounded > SUM_W'(4095) ? COMP_W'(4095) : rounded[COMP_W-1:0];
  endfunction

  logic [PIXEL_W-1:0] result_rgb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_rgb <= '0;
    end else begin
      result_rgb <= {round_clamp(sum_r), round_clamp(sum_g), round_clamp(sum_b)};
    end
  end

  // edge 12: output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_rgb <= '0;
    end else begin
      pix_out_valid <= late_valid;
      pix_out_sof <= late_sof;
      pix_out_eol <= late_eol;
      if (late_lookup) begin
        pix_out_rgb <= result_rgb;
      end else if (late_valid) begin
        pix_out_rgb <= late_rgb;
      end else begin
        pix_out_rgb <= '0;
      end
    end
  end

endmodule
