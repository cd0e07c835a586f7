module lut_slice
  import olivenite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              slice_id,

  input  logic                    lkp_valid,
  input  logic                    lkp_buffer,
  input  logic [SLICE_ADDR_W-1:0] lkp_addr,
  input  logic [WEIGHT_W-1:0]     lkp_weight,

  input  logic                    rb_start,
  input  logic                    rb_buffer,
  input  logic [PASS_W-1:0]       rb_pass,
  input  logic                    rb_param_valid,
  input  logic [UNIT_SEL_W-1:0]   rb_param_unit,
  input  logic [1:0]              rb_param_word,
  input  logic                    rb_param_enable,
  input  logic [PARAM_W-1:0]      rb_param_data,
  output logic                    rb_done,

  output logic                    prod_valid,
  output logic [PRODUCT_W-1:0]    prod_r,
  output logic [PRODUCT_W-1:0]    prod_g,
  output logic [PRODUCT_W-1:0]    prod_b,

  input  logic                    scan_mode,
  // scan shift is wired up when the chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic reset_n;

  logic running;
  logic request_buffer;
  logic [2:0] request_enable;
  logic request_write;
  logic [ROW_W-1:0] request_row;
  logic [63:0] write_data;
  logic [VERTEX_W-1:0] vertex [2];

  logic [VCOMP_W-1:0] source_red;
  logic [VCOMP_W-1:0] source_green;
  logic [VCOMP_W-1:0] source_blue;
  logic [10:0] hue;
  logic [VCOMP_W-1:0] saturation;
  logic [VCOMP_W-1:0] luma;
  logic [VERTEX_W-1:0] chain [QUAL_UNITS+1];

  reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reset_n)
  );

  // table buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    slice_buffer #(.BUFFER(1'(b))) u_buffer (
      .clk            (clk),
      .rst_n          (reset_n),
      .slice_rst_n    (rst_n),
      .scan_mode      (scan_mode),
      .lookup_valid   (lkp_valid),
      .lookup_buffer  (lkp_buffer),
      .lookup_addr    (lkp_addr),
      .request_buffer (request_buffer),
      .request_enable (request_enable),
      .request_write  (request_write),
      .request_row    (request_row),
      .write_data     (write_data),
      .vertex         (vertex[b])
    );
  end

  // lookup products
  lookup_multiply u_multiply (
    .clk           (clk),
    .rst_n         (reset_n),
    .lookup_valid  (lkp_valid),
    .lookup_buffer (lkp_buffer),
    .lookup_weight (lkp_weight),
    .vertex0       (vertex[0]),
    .vertex1       (vertex[1]),
    .prod_valid    (prod_valid),
    .prod_r        (prod_r),
    .prod_g        (prod_g),
    .prod_b        (prod_b)
  );

  // rebuild
  logic rebuild_clk;

  clock_gate u_rebuild_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_mode),
    .gated_clk   (rebuild_clk)
  );

  rebuild_control u_control (
    .clk            (clk),
    .rebuild_clk    (rebuild_clk),
    .rst_n          (reset_n),
    .slice_id       (slice_id),
    .rb_start       (rb_start),
    .rb_buffer      (rb_buffer),
    .rb_pass        (rb_pass),
    .rb_done        (rb_done),
    .running        (running),
    .source_red     (source_red),
    .source_green   (source_green),
    .source_blue    (source_blue),
    .vertex0        (vertex[0]),
    .vertex1        (vertex[1]),
    .chain_color    (chain[0]),
    .chain_result   (chain[QUAL_UNITS]),
    .request_buffer (request_buffer),
    .request_enable (request_enable),
    .request_write  (request_write),
    .request_row    (request_row),
    .write_data     (write_data)
  );

  hsl_convert u_convert (
    .clk        (rebuild_clk),
    .rst_n      (reset_n),
    .red        (source_red),
    .green      (source_green),
    .blue       (source_blue),
    .hue        (hue),
    .saturation (saturation),
    .luma       (luma)
  );

  for (genvar u = 0; u < QUAL_UNITS; u++) begin : g_unit
    qualifier_unit #(.UNIT(u)) u_unit (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_mode       (scan_mode),
      .running         (running),
      .rb_param_valid  (rb_param_valid),
      .rb_param_unit   (rb_param_unit),
      .rb_param_word   (rb_param_word),
      .rb_param_enable (rb_param_enable),
      .rb_param_data   (rb_param_data),
      .hue             (hue),
      .saturation      (saturation),
      .luma            (luma),
      .color_in        (chain[u]),
      .color_out       (chain[u+1])
    );
  end

  assign scan_out = '0;

endmodule
