module pixel_front_end
  import olivenite_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             pix_in_valid,
  input  logic                             pix_in_sof,
  input  logic                             pix_in_eol,
  input  logic [PIXEL_W-1:0]               pix_in_rgb,

  output logic                             in_valid,
  output logic                             in_sof,
  output logic                             in_eol,
  output logic [PIXEL_W-1:0]               in_rgb,

  input  logic                             pixel_buffer,
  input  logic                             pixel_bypass,
  output logic                             sort_lookup,

  output logic [3:0]                       lkp_valid,
  output logic [3:0]                       lkp_buffer,
  output logic [3:0][SLICE_ADDR_W-1:0]     lkp_addr,
  output logic [3:0][WEIGHT_W-1:0]         lkp_weight
);

  localparam int INDEX_BITS = 13;

  typedef enum logic [1:0] {
    AXIS_R = 2'd0,
    AXIS_G = 2'd1,
    AXIS_B = 2'd2
  } axis_t;

  // edge 1: input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
      in_rgb <= '0;
    end else begin
      in_valid <= pix_in_valid;
      in_sof <= pix_in_valid & pix_in_sof;
      in_eol <= pix_in_valid & pix_in_eol;
      in_rgb <= pix_in_rgb;
    end
  end

  // grid index and fraction
  logic [INDEX_W-1:0] index_r;
  logic [INDEX_W-1:0] index_g;
  logic [INDEX_W-1:0] index_b;
  logic [FRAC_W-1:0]  frac_r;
  logic [FRAC_W-1:0]  frac_g;
  logic [FRAC_W-1:0]  frac_b;

  assign index_r = in_rgb[35:32];
  assign frac_r = in_rgb[31:24];
  assign index_g = in_rgb[23:20];
  assign frac_g = in_rgb[19:12];
  assign index_b = in_rgb[11:8];
  assign frac_b = in_rgb[7:0];

  // every pairwise difference in parallel, so that the sort only selects
  logic [FRAC_W:0]   diff_rg;
  logic [FRAC_W:0]   diff_gb;
  logic [FRAC_W:0]   diff_rb;
  logic [FRAC_W-1:0] diff_gr;
  logic [FRAC_W-1:0] diff_bg;
  logic [FRAC_W-1:0] diff_br;

  assign diff_rg = {1'b0, frac_r} - {1'b0, frac_g};
  assign diff_gb = {1'b0, frac_g} - {1'b0, frac_b};
  assign diff_rb = {1'b0, frac_r} - {1'b0, frac_b};
  assign diff_gr = frac_g - frac_r;
  assign diff_bg = frac_b - frac_g;
  assign diff_br = frac_b - frac_r;

  logic [WEIGHT_W-1:0] rest_r;
  logic [WEIGHT_W-1:0] rest_g;
  logic [WEIGHT_W-1:0] rest_b;

  assign rest_r = WEIGHT_W'(256) - WEIGHT_W'(frac_r);
  assign rest_g = WEIGHT_W'(256) - WEIGHT_W'(frac_g);
  assign rest_b = WEIGHT_W'(256) - WEIGHT_W'(frac_b);

  // fraction sort, ties in the order r, g, b
  logic r_before_g;
  logic g_before_b;
  logic r_before_b;

  assign r_before_g = ~diff_rg[FRAC_W];
  assign g_before_b = ~diff_gb[FRAC_W];
  assign r_before_b = ~diff_rb[FRAC_W];

  logic [WEIGHT_W-1:0] rest_first;
  logic [FRAC_W-1:0] frac_third;
  logic [FRAC_W-1:0] step_first;
  logic [FRAC_W-1:0] step_second;
  axis_t             axis_first;
  axis_t             axis_third;

  // the two orders that the comparisons cannot give fall to the default
  always_comb begin
    case ({r_before_g, g_before_b, r_before_b})
      3'b101: begin
        rest_first = rest_r;
        frac_third = frac_g;
        step_first = diff_rb[FRAC_W-1:0];
        step_second = diff_bg;
        axis_first = AXIS_R;
        axis_third = AXIS_G;
      end
      3'b100: begin
        rest_first = rest_b;
        frac_third = frac_g;
        step_first = diff_br;
        step_second = diff_rg[FRAC_W-1:0];
        axis_first = AXIS_B;
        axis_third = AXIS_G;
      end
      3'b011: begin
        rest_first = rest_g;
        frac_third = frac_b;
        step_first = diff_gr;
        step_second = diff_rb[FRAC_W-1:0];
        axis_first = AXIS_G;
        axis_third = AXIS_B;
      end
      3'b010: begin
        rest_first = rest_g;
        frac_third = frac_r;
        step_first = diff_gb[FRAC_W-1:0];
        step_second = diff_br;
        axis_first = AXIS_G;
        axis_third = AXIS_R;
      end
      3'b000: begin
        rest_first = rest_b;
        frac_third = frac_r;
        step_first = diff_bg;
        step_second = diff_gr;
        axis_first = AXIS_B;
        axis_third = AXIS_R;
      end
      default: begin
        rest_first = rest_r;
        frac_third = frac_b;
        step_first = diff_rg[FRAC_W-1:0];
        step_second = diff_gb[FRAC_W-1:0];
        axis_first = AXIS_R;
        axis_third = AXIS_B;
      end
    endcase
  end

  // base vertex index
  logic [INDEX_BITS-1:0] base_index;

  assign base_index = INDEX_BITS'(index_r) * INDEX_BITS'(289)
                    + INDEX_BITS'(index_g) * INDEX_BITS'(17)
                    + INDEX_BITS'(index_b);

  // edge 2: sort register
  logic [INDEX_BITS-1:0]    sort_base;
  axis_t                    sort_first;
  axis_t                    sort_third;
  logic [3:0][WEIGHT_W-1:0] sort_weight;
  logic                     sort_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_base <= '0;
      sort_first <= AXIS_R;
      sort_third <= AXIS_B;
      sort_weight <= '0;
      sort_buffer <= 1'b0;
      sort_lookup <= 1'b0;
    end else begin
      sort_base <= base_index;
      sort_first <= axis_first;
      sort_third <= axis_third;
      sort_weight[0] <= rest_first;
      sort_weight[1] <= WEIGHT_W'(step_first);
      sort_weight[2] <= WEIGHT_W'(step_second);
      sort_weight[3] <= WEIGHT_W'(frac_third);
      sort_buffer <= pixel_buffer;
      sort_lookup <= in_valid & ~pixel_bypass;
    end
  end

  // vertex indices
  logic [INDEX_BITS-1:0] first_step;
  logic [INDEX_BITS-1:0] second_step;
  logic [3:0][INDEX_BITS-1:0] vertex_index;

  // the second vertex steps along both leading axes, which leaves out the third
  always_comb begin
    case (sort_first)
      AXIS_G: first_step = INDEX_BITS'(17);
      AXIS_B: first_step = INDEX_BITS'(1);
      default: first_step = INDEX_BITS'(289);
    endcase
    case (sort_third)
      AXIS_R: second_step = INDEX_BITS'(18);
      AXIS_G: second_step = INDEX_BITS'(290);
      default: second_step = INDEX_BITS'(306);
    endcase
  end

  assign vertex_index[0] = sort_base;
  assign vertex_index[1] = sort_base + first_step;
  assign vertex_index[2] = sort_base + second_step;
  assign vertex_index[3] = sort_base + INDEX_BITS'(307);

  // rotation: slice j takes vertex (j - base) mod 4
  logic [3:0][SLICE_ADDR_W-1:0] slice_addr;
  logic [3:0][WEIGHT_W-1:0]     slice_weight;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] vertex;
      vertex = 2'(j) - sort_base[1:0];
      slice_addr[j] = vertex_index[vertex][INDEX_BITS-1:2];
      slice_weight[j] = sort_weight[vertex];
    end
  end

  // edge 3: distribution registers, driving the slice ports directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lkp_valid <= '0;
      lkp_buffer <= '0;
      lkp_addr <= '0;
      lkp_weight <= '0;
    end else begin
      lkp_valid <= {4{sort_lookup}};
      lkp_buffer <= {4{sort_buffer}};
      lkp_addr <= slice_addr;
      lkp_weight <= slice_weight;
    end
  end

endmodule
