module hsl_convert
  import olivenite_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [VCOMP_W-1:0] red,
  input  logic [VCOMP_W-1:0] green,
  input  logic [VCOMP_W-1:0] blue,

  output logic [10:0]        hue,
  output logic [VCOMP_W-1:0] saturation,
  output logic [VCOMP_W-1:0] luma
);

  localparam int STEPS = 9;

  logic [VCOMP_W-1:0] red_1;
  logic [VCOMP_W-1:0] green_1;
  logic [VCOMP_W-1:0] blue_1;
  logic signed [VCOMP_W:0] red_green;
  logic signed [VCOMP_W:0] green_blue;
  logic signed [VCOMP_W:0] red_blue;
  logic [16:0] luma_red;
  logic [16:0] luma_green;
  logic [14:0] luma_blue;

  logic red_max;
  logic green_max;
  logic [VCOMP_W-1:0] maximum;
  logic [VCOMP_W-1:0] minimum;
  logic signed [VCOMP_W:0] numerator;
  logic [VCOMP_W-1:0] magnitude;
  logic [VCOMP_W-1:0] luma_next;

  logic [VCOMP_W-1:0] remainder [STEPS];
  logic [VCOMP_W-1:0] divisor [STEPS+1];
  logic negative [STEPS+1];
  logic [1:0] sector [STEPS+1];
  logic [VCOMP_W-1:0] luma_delay [STEPS+1];

  logic [8:0] q;
  logic [10:0] base;

  // stage 1, differences and luma terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      red_1 <= '0;
      green_1 <= '0;
      blue_1 <= '0;
      red_green <= '0;
      green_blue <= '0;
      red_blue <= '0;
      luma_red <= '0;
      luma_green <= '0;
      luma_blue <= '0;
    end else begin
      red_1 <= red;
      green_1 <= green;
      blue_1 <= blue;
      red_green <= $signed({1'b0, red}) - $signed({1'b0, green});
      green_blue <= $signed({1'b0, green}) - $signed({1'b0, blue});
      red_blue <= $signed({1'b0, red}) - $signed({1'b0, blue});
      luma_red <= 17'(red) * 17'd77;
      luma_green <= 17'(green) * 17'd75;
      luma_blue <= 15'(blue) * 15'd29;
    end
  end

  // stage 2, sector, chroma and hue numerator
  assign red_max = !red_green[VCOMP_W] && !red_blue[VCOMP_W];
  assign green_max = !red_max && !green_blue[VCOMP_W];

  always_comb begin
    if (red_max) begin
      maximum = red_1;
      numerator = green_blue;
    end else if (green_max) begin
      maximum = green_1;
      numerator = red_blue;
    end else begin
      maximum = blue_1;
      numerator = red_green;
    end
  end

  always_comb begin
    if (red_green[VCOMP_W]) begin
      minimum = red_blue[VCOMP_W] ? red_1 : blue_1;
    end else begin
      minimum = green_blue[VCOMP_W] ? green_1 : blue_1;
    end
  end

  // numerator is b - r when green is largest, held here as r - b
  assign magnitude = numerator[VCOMP_W] ? 10'(-numerator) : 10'(numerator);
  assign luma_next = 10'((18'(luma_red) + {luma_green, 1'b0} + 18'(luma_blue) + 18'd128) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder[0] <= '0;
      divisor[0] <= '0;
      negative[0] <= 1'b0;
      sector[0] <= 2'd0;
      luma_delay[0] <= '0;
    end else begin
      remainder[0] <= magnitude;
      divisor[0] <= maximum - minimum;
      negative[0] <= green_max ? !numerator[VCOMP_W] : numerator[VCOMP_W];
      sector[0] <= red_max ? 2'd0 : (green_max ? 2'd1 : 2'd2);
      luma_delay[0] <= luma_next;
    end
  end

  // stages 3 to 11, one restoring step each
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    logic [VCOMP_W:0] partial;
    logic [VCOMP_W+1:0] trial;
    logic take;
    logic [s:0] quotient;

    // |n| never exceeds the chroma, so the first step takes it unshifted
    if (s == 0) begin : g_first
      assign partial = {1'b0, remainder[0]};
    end else begin : g_next
      assign partial = {remainder[s], 1'b0};
    end

    assign trial = {1'b0, partial} - {2'b00, divisor[s]};
    assign take = !trial[VCOMP_W+1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        divisor[s+1] <= '0;
        negative[s+1] <= 1'b0;
        sector[s+1] <= 2'd0;
        luma_delay[s+1] <= '0;
      end else begin
        divisor[s+1] <= divisor[s];
        negative[s+1] <= negative[s];
        sector[s+1] <= sector[s];
        luma_delay[s+1] <= luma_delay[s];
      end
    end

    if (s < STEPS - 1) begin : g_remainder
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder[s+1] <= '0;
        end else begin
          remainder[s+1] <= take ? trial[VCOMP_W-1:0] : partial[VCOMP_W-1:0];
        end
      end
    end

    if (s == 0) begin : g_first_bit
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient <= '0;
        end else begin
          quotient <= take;
        end
      end
    end else begin : g_next_bit
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient <= '0;
        end else begin
          quotient <= {g_step[s-1].quotient, take};
        end
      end
    end
  end

  // stage 12, hue from sector and quotient
  assign q = g_step[STEPS-1].quotient;
  assign base = (sector[STEPS] == 2'd0 && q != 9'd0) ? 11'd1536 : {sector[STEPS], 9'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hue <= '0;
      saturation <= '0;
      luma <= '0;
    end else begin
      if (divisor[STEPS] == '0) begin
        hue <= '0;
      end else if (negative[STEPS]) begin
        hue <= base - 11'(q);
      end else begin
        hue <= {sector[STEPS], q};
      end
      saturation <= divisor[STEPS];
      luma <= luma_delay[STEPS];
    end
  end

endmodule
