module qualifier_unit
  import olivenite_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  running,

  input  logic                  rb_param_valid,
  input  logic [UNIT_SEL_W-1:0] rb_param_unit,
  input  logic [1:0]            rb_param_word,
  input  logic                  rb_param_enable,
  // bit 31 of table word 0 has no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARAM_W-1:0]    rb_param_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [10:0]           hue,
  input  logic [VCOMP_W-1:0]    saturation,
  input  logic [VCOMP_W-1:0]    luma,

  input  logic [VERTEX_W-1:0]   color_in,
  output logic [VERTEX_W-1:0]   color_out
);

  // the color reaches unit u 5u clocks after unit 0, so its membership is held as long
  localparam int DELAY = 5 * UNIT;

  logic gated_clk;
  logic load;

  logic enable;
  logic [10:0] hue_c;
  logic [9:0] sat_c;
  logic [9:0] luma_c;
  logic [7:0] hue_k;
  logic [7:0] sat_k;
  logic [7:0] luma_k;
  logic [7:0] softness;
  logic signed [11:0] matrix [3][3];
  logic signed [10:0] offset [3];

  logic signed [11:0] hue_diff;
  logic signed [10:0] sat_diff;
  logic signed [10:0] luma_diff;
  logic signed [11:0] hue_wrap;
  logic [9:0] distance [3];
  logic [17:0] scaled_distance [3];
  logic [7:0] axis [3];
  logic [15:0] square_next [3];
  logic [14:0] square [3];
  logic [11:0] ellipse;
  logic [11:0] excess;
  logic [15:0] slope;
  logic [8:0] membership;
  logic [8:0] weight;

  logic [VCOMP_W-1:0] color [3];
  logic [VCOMP_W-1:0] delayed [4][3];
  logic signed [21:0] term [3][3];
  logic signed [23:0] row_total [3];
  logic signed [15:0] row_sum [3];
  logic signed [16:0] target [3];
  logic signed [16:0] target_step [3];
  logic signed [10:0] step [3];
  logic signed [18:0] blend_next [3];
  logic [10:0] blend [3];
  logic [10:0] result [3];

  assign load = rb_param_valid && (rb_param_unit == UNIT_SEL_W'(UNIT));

  clock_gate u_gate (
    .clk         (clk),
    .enable      (running || load),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // parameters
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      hue_c <= '0;
      sat_c <= '0;
      luma_c <= '0;
      hue_k <= '0;
      sat_k <= '0;
      luma_k <= '0;
      softness <= '0;
    end else if (load) begin
      enable <= rb_param_enable;
      if (rb_param_word == 2'd0) begin
        hue_c <= rb_param_data[10:0];
        sat_c <= rb_param_data[20:11];
        luma_c <= rb_param_data[30:21];
        hue_k <= rb_param_data[39:32];
        sat_k <= rb_param_data[47:40];
        luma_k <= rb_param_data[55:48];
        softness <= rb_param_data[63:56];
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_row
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        matrix[i][0] <= '0;
        matrix[i][1] <= '0;
        matrix[i][2] <= '0;
        offset[i] <= '0;
      end else if (load && rb_param_word == 2'(i + 1)) begin
        matrix[i][0] <= rb_param_data[11:0];
        matrix[i][1] <= rb_param_data[27:16];
        matrix[i][2] <= rb_param_data[43:32];
        offset[i] <= rb_param_data[58:48];
      end
    end
  end

  // membership: distances
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hue_diff <= '0;
      sat_diff <= '0;
      luma_diff <= '0;
    end else begin
      hue_diff <= $signed({1'b0, hue}) - $signed({1'b0, hue_c});
      sat_diff <= $signed({1'b0, saturation}) - $signed({1'b0, sat_c});
      luma_diff <= $signed({1'b0, luma}) - $signed({1'b0, luma_c});
    end
  end

  always_comb begin
    if (hue_diff > 12'sd767) begin
      hue_wrap = hue_diff - 12'sd1536;
    end else if (hue_diff < -12'sd768) begin
      hue_wrap = hue_diff + 12'sd1536;
    end else begin
      hue_wrap = hue_diff;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance[0] <= '0;
      distance[1] <= '0;
      distance[2] <= '0;
    end else begin
      distance[0] <= hue_wrap[11] ? 10'(-hue_wrap) : 10'(hue_wrap);
      distance[1] <= sat_diff[10] ? 10'(-sat_diff) : 10'(sat_diff);
      distance[2] <= luma_diff[10] ? 10'(-luma_diff) : 10'(luma_diff);
    end
  end

  // membership: axes and squares
  assign scaled_distance[0] = 18'(distance[0]) * 18'(hue_k);
  assign scaled_distance[1] = 18'(distance[1]) * 18'(sat_k);
  assign scaled_distance[2] = 18'(distance[2]) * 18'(luma_k);

  // bit 1 of a square is always zero and is not stored
  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign square_next[a] = 16'(axis[a]) * 16'(axis[a]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        axis[a] <= '0;
        square[a] <= '0;
      end else begin
        axis[a] <= (scaled_distance[a][17:14] != 4'd0) ? 8'd255 : scaled_distance[a][13:6];
        square[a] <= {square_next[a][15:2], square_next[a][0]};
      end
    end
  end

  // membership: ellipsoid and softness
  assign ellipse = 12'((18'({square[0][14:1], 1'b0, square[0][0]}) + 18'({square[1][14:1], 1'b0, square[1][0]})
                      + 18'({square[2][14:1], 1'b0, square[2][0]})) >> 6);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      excess <= '0;
      slope <= '0;
      membership <= '0;
    end else begin
      excess <= (ellipse[11:8] != 4'd0) ? {ellipse[11:8] - 4'd1, ellipse[7:0]} : 12'd0;
      slope <= 16'((20'(excess) * 20'(softness)) >> 4);
      membership <= (enable && slope <= 16'd256) ? 9'(16'd256 - slope) : 9'd0;
    end
  end

  if (DELAY == 0) begin : g_direct
    assign weight = membership;
  end else begin : g_delay
    logic [8:0] line [DELAY];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int d = 0; d < DELAY; d++) begin
          line[d] <= '0;
        end
      end else begin
        line[0] <= membership;
        for (int d = 1; d < DELAY; d++) begin
          line[d] <= line[d-1];
        end
      end
    end

    assign weight = line[DELAY-1];
  end

  // correction: running color travels with the stages
  for (genvar i = 0; i < 3; i++) begin : g_color
    assign color[i] = color_in[(2-i)*VCOMP_W +: VCOMP_W];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < 4; s++) begin
          delayed[s][i] <= '0;
        end
      end else begin
        delayed[0][i] <= color[i];
        for (int s = 1; s < 4; s++) begin
          delayed[s][i] <= delayed[s-1][i];
        end
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_correct
    // matrix terms
    for (genvar j = 0; j < 3; j++) begin : g_term
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          term[i][j] <= '0;
        end else begin
          term[i][j] <= 22'(matrix[i][j]) * 22'($signed({1'b0, color[j]}));
        end
      end
    end

    // matrix row
    assign row_total[i] = 24'(term[i][0]) + 24'(term[i][1]) + 24'(term[i][2]) + 24'sd128;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_sum[i] <= '0;
      end else begin
        row_sum[i] <= row_total[i][23:8];
      end
    end

    // offset and clamp, with the difference to the color formed beside the clamp
    assign target[i] = 17'(row_sum[i]) + 17'(offset[i]);
    assign target_step[i] = 17'(row_sum[i]) + 17'(offset[i]) - 17'($signed({1'b0, delayed[1][i]}));

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        step[i] <= '0;
      end else if (target[i] < 0) begin
        step[i] <= -$signed({1'b0, delayed[1][i]});
      end else if (target[i] > 17'sd1023) begin
        step[i] <= $signed({1'b0, ~delayed[1][i]});
      end else begin
        step[i] <= target_step[i][10:0];
      end
    end

    // Blend, keeping product bits 17:7 because the lower ones never carry past the rounding bit.
    // A zero weight selects zero: a four-state multiply gives X for an unknown step even at zero
    // weight, and a disabled qualifier whose words were never written has such a step.
    assign blend_next[i] = (weight == 9'd0) ? 19'sd0 : 19'($signed({1'b0, weight})) * 19'(step[i]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        blend[i] <= '0;
      end else begin
        blend[i] <= blend_next[i][17:7];
      end
    end

    assign result[i] = {delayed[3][i], 1'b1} + blend[i];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        color_out[(2-i)*VCOMP_W +: VCOMP_W] <= '0;
      end else begin
        color_out[(2-i)*VCOMP_W +: VCOMP_W] <= result[i][10:1];
      end
    end
  end

endmodule
