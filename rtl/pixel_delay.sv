module pixel_delay
  import olivenite_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_sof,
  input  logic               in_eol,
  input  logic [PIXEL_W-1:0] in_rgb,
  input  logic               sort_lookup,

  output logic               late_valid,
  output logic               late_sof,
  output logic               late_eol,
  output logic [PIXEL_W-1:0] late_rgb,
  output logic               late_lookup
);

  localparam int PIXEL_BITS = PIXEL_W + 3;

  // edges 2 to 11 for the pixel, 3 to 11 for the lookup flag set at edge 2
  logic [PIXEL_BITS-1:0] pixel_stage [2:11];
  logic                  lookup_stage [3:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 2; n <= 11; n++) begin
        pixel_stage[n] <= '0;
      end
      for (int n = 3; n <= 11; n++) begin
        lookup_stage[n] <= 1'b0;
      end
    end else begin
      pixel_stage[2] <= {in_valid, in_sof, in_eol, in_rgb};
      for (int n = 3; n <= 11; n++) begin
        pixel_stage[n] <= pixel_stage[n-1];
      end
      lookup_stage[3] <= sort_lookup;
      for (int n = 4; n <= 11; n++) begin
        lookup_stage[n] <= lookup_stage[n-1];
      end
    end
  end

  assign {late_valid, late_sof, late_eol, late_rgb} = pixel_stage[11];
  assign late_lookup = lookup_stage[11];

endmodule
