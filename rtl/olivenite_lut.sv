module olivenite_lut
  import olivenite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pix_in_valid,
  input  logic                  pix_in_sof,
  input  logic                  pix_in_eol,
  input  logic [PIXEL_W-1:0]    pix_in_rgb,
  output logic                  pix_out_valid,
  output logic                  pix_out_sof,
  output logic                  pix_out_eol,
  output logic [PIXEL_W-1:0]    pix_out_rgb,

  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // The register core, the frame state and the rebuild sequencer drive the
  // qualifier tables, whose contents a core reset keeps. They take the core
  // reset through a second synchronizer, so that it reaches the macro inputs
  // only at clk edges.
  logic table_rst_n;

  reset_retime u_table_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (table_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // pixel front end
  logic                         in_valid;
  logic                         in_sof;
  logic                         in_eol;
  logic [PIXEL_W-1:0]           in_rgb;
  logic                         pixel_buffer;
  logic                         pixel_bypass;
  logic                         bypass_active;
  logic                         sort_lookup;
  logic [3:0]                   lkp_valid;
  logic [3:0]                   lkp_buffer;
  logic [3:0][SLICE_ADDR_W-1:0] lkp_addr;
  logic [3:0][WEIGHT_W-1:0]     lkp_weight;

  pixel_front_end u_front_end (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pix_in_valid (pix_in_valid),
    .pix_in_sof   (pix_in_sof),
    .pix_in_eol   (pix_in_eol),
    .pix_in_rgb   (pix_in_rgb),
    .in_valid     (in_valid),
    .in_sof       (in_sof),
    .in_eol       (in_eol),
    .in_rgb       (in_rgb),
    .pixel_buffer (pixel_buffer),
    .pixel_bypass (pixel_bypass),
    .sort_lookup  (sort_lookup),
    .lkp_valid    (lkp_valid),
    .lkp_buffer   (lkp_buffer),
    .lkp_addr     (lkp_addr),
    .lkp_weight   (lkp_weight)
  );

  // frame state
  logic bypass;
  logic commit_request;
  logic copy_done;
  logic rebuild_done;
  logic rebuild_start;
  logic active_buf;
  logic table_valid;
  logic swap_pending;
  logic commit_pending;
  logic rebuild_busy;

  frame_control u_frame_control (
    .clk            (clk),
    .rst_n          (table_rst_n),
    .core_rst_n     (core_rst_n),
    .frame_start    (in_sof),
    .bypass         (bypass),
    .commit_request (commit_request),
    .copy_done      (copy_done),
    .rebuild_done   (rebuild_done),
    .pixel_buffer   (pixel_buffer),
    .pixel_bypass   (pixel_bypass),
    .bypass_active  (bypass_active),
    .rebuild_start  (rebuild_start),
    .active_buf     (active_buf),
    .table_valid    (table_valid),
    .swap_pending   (swap_pending),
    .commit_pending (commit_pending),
    .rebuild_busy   (rebuild_busy)
  );

  // pixel delay line
  logic               late_valid;
  logic               late_sof;
  logic               late_eol;
  logic [PIXEL_W-1:0] late_rgb;
  logic               late_lookup;

  pixel_delay u_delay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (in_valid),
    .in_sof      (in_sof),
    .in_eol      (in_eol),
    .in_rgb      (in_rgb),
    .sort_lookup (sort_lookup),
    .late_valid  (late_valid),
    .late_sof    (late_sof),
    .late_eol    (late_eol),
    .late_rgb    (late_rgb),
    .late_lookup (late_lookup)
  );

  // products to output
  logic [3:0]                prod_valid;
  logic [3:0][PRODUCT_W-1:0] prod_r;
  logic [3:0][PRODUCT_W-1:0] prod_g;
  logic [3:0][PRODUCT_W-1:0] prod_b;

  product_sum u_product_sum (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .prod_valid    (prod_valid),
    .prod_r        (prod_r),
    .prod_g        (prod_g),
    .prod_b        (prod_b),
    .late_valid    (late_valid),
    .late_sof      (late_sof),
    .late_eol      (late_eol),
    .late_rgb      (late_rgb),
    .late_lookup   (late_lookup),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_rgb   (pix_out_rgb)
  );

  // rebuild sequencer
  logic [QUALIFIERS-1:0]  active_enables;
  logic                   copy_enables;
  logic                   sequencer_staged_enable;
  logic [5:0]             sequencer_staged_addr;
  logic                   sequencer_active_enable;
  logic                   sequencer_active_write;
  logic [5:0]             sequencer_active_addr;
  logic [PARAM_W-1:0]     sequencer_active_wdata;
  logic [PARAM_W-1:0]     staged_rdata;
  logic [PARAM_W-1:0]     active_rdata;
  logic                   rb_start;
  logic                   rb_buffer;
  logic [PASS_W-1:0]      rb_pass;
  logic                   rb_param_valid;
  logic [UNIT_SEL_W-1:0]  rb_param_unit;
  logic [1:0]             rb_param_word;
  logic                   rb_param_enable;
  logic [PARAM_W-1:0]     rb_param_data;
  logic [3:0]             rb_done;

  rebuild_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (table_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .rebuild_start   (rebuild_start),
    .rebuild_busy    (rebuild_busy),
    .commit_pending  (commit_pending),
    .idle_buffer     (~active_buf),
    .active_enables  (active_enables),
    .copy_enables    (copy_enables),
    .copy_done       (copy_done),
    .rebuild_done    (rebuild_done),
    .staged_enable   (sequencer_staged_enable),
    .staged_addr     (sequencer_staged_addr),
    .staged_rdata    (staged_rdata),
    .active_enable   (sequencer_active_enable),
    .active_write    (sequencer_active_write),
    .active_addr     (sequencer_active_addr),
    .active_wdata    (sequencer_active_wdata),
    .active_rdata    (active_rdata),
    .rb_start        (rb_start),
    .rb_buffer       (rb_buffer),
    .rb_pass         (rb_pass),
    .rb_param_valid  (rb_param_valid),
    .rb_param_unit   (rb_param_unit),
    .rb_param_word   (rb_param_word),
    .rb_param_enable (rb_param_enable),
    .rb_param_data   (rb_param_data),
    .rb_done         (rb_done)
  );

  // staged and active tables
  logic               core_staged_enable;
  logic               core_staged_write;
  logic [5:0]         core_staged_addr;
  logic [PARAM_W-1:0] core_staged_wdata;
  logic [PARAM_W-1:0] core_staged_mask;
  logic               core_active_enable;
  logic [5:0]         core_active_addr;
  logic               core_staged_grant;
  logic               core_active_grant;

  qualifier_tables u_tables (
    .clk                     (clk),
    .sequencer_staged_enable (sequencer_staged_enable),
    .sequencer_staged_addr   (sequencer_staged_addr),
    .sequencer_active_enable (sequencer_active_enable),
    .sequencer_active_write  (sequencer_active_write),
    .sequencer_active_addr   (sequencer_active_addr),
    .sequencer_active_wdata  (sequencer_active_wdata),
    .core_staged_enable      (core_staged_enable),
    .core_staged_write       (core_staged_write),
    .core_staged_addr        (core_staged_addr),
    .core_staged_wdata       (core_staged_wdata),
    .core_staged_mask        (core_staged_mask),
    .core_active_enable      (core_active_enable),
    .core_active_addr        (core_active_addr),
    .core_staged_grant       (core_staged_grant),
    .core_active_grant       (core_active_grant),
    .staged_rdata            (staged_rdata),
    .active_rdata            (active_rdata)
  );

  // register port, reg_clk side
  logic                  request;
  logic                  hold_write;
  logic [REG_ADDR_W-1:0] hold_addr;
  logic [REG_DATA_W-1:0] hold_wdata;
  logic                  acknowledge;
  logic                  core_busy;
  logic                  core_ready;
  logic [REG_DATA_W-1:0] read_data;

  register_port u_register_port (
    .reg_clk     (reg_clk),
    .rst_n       (port_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .core_busy   (core_busy),
    .core_ready  (core_ready),
    .read_data   (read_data)
  );

  // register port, clk side
  register_core u_register_core (
    .clk                (clk),
    .rst_n              (table_rst_n),
    .core_rst_n         (core_rst_n),
    .request            (request),
    .hold_write         (hold_write),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .acknowledge        (acknowledge),
    .core_busy          (core_busy),
    .core_ready         (core_ready),
    .read_data          (read_data),
    .commit_pending     (commit_pending),
    .rebuild_busy       (rebuild_busy),
    .swap_pending       (swap_pending),
    .table_valid        (table_valid),
    .active_buf         (active_buf),
    .bypass_active      (bypass_active),
    .bypass             (bypass),
    .commit_request     (commit_request),
    .copy_enables       (copy_enables),
    .active_enables     (active_enables),
    .core_staged_enable (core_staged_enable),
    .core_staged_write  (core_staged_write),
    .core_staged_addr   (core_staged_addr),
    .core_staged_wdata  (core_staged_wdata),
    .core_staged_mask   (core_staged_mask),
    .core_active_enable (core_active_enable),
    .core_active_addr   (core_active_addr),
    .core_staged_grant  (core_staged_grant),
    .core_active_grant  (core_active_grant),
    .staged_rdata       (staged_rdata),
    .active_rdata       (active_rdata)
  );

  // slices
  logic [3:0][SLICE_CHAINS-1:0] slice_scan_out;

  lut_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_id        (2'd0),
    .lkp_valid       (lkp_valid[0]),
    .lkp_buffer      (lkp_buffer[0]),
    .lkp_addr        (lkp_addr[0]),
    .lkp_weight      (lkp_weight[0]),
    .rb_start        (rb_start),
    .rb_buffer       (rb_buffer),
    .rb_pass         (rb_pass),
    .rb_param_valid  (rb_param_valid),
    .rb_param_unit   (rb_param_unit),
    .rb_param_word   (rb_param_word),
    .rb_param_enable (rb_param_enable),
    .rb_param_data   (rb_param_data),
    .rb_done         (rb_done[0]),
    .prod_valid      (prod_valid[0]),
    .prod_r          (prod_r[0]),
    .prod_g          (prod_g[0]),
    .prod_b          (prod_b[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (slice_scan_out[0])
  );

  lut_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_id        (2'd1),
    .lkp_valid       (lkp_valid[1]),
    .lkp_buffer      (lkp_buffer[1]),
    .lkp_addr        (lkp_addr[1]),
    .lkp_weight      (lkp_weight[1]),
    .rb_start        (rb_start),
    .rb_buffer       (rb_buffer),
    .rb_pass         (rb_pass),
    .rb_param_valid  (rb_param_valid),
    .rb_param_unit   (rb_param_unit),
    .rb_param_word   (rb_param_word),
    .rb_param_enable (rb_param_enable),
    .rb_param_data   (rb_param_data),
    .rb_done         (rb_done[1]),
    .prod_valid      (prod_valid[1]),
    .prod_r          (prod_r[1]),
    .prod_g          (prod_g[1]),
    .prod_b          (prod_b[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (slice_scan_out[1])
  );

  lut_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_id        (2'd2),
    .lkp_valid       (lkp_valid[2]),
    .lkp_buffer      (lkp_buffer[2]),
    .lkp_addr        (lkp_addr[2]),
    .lkp_weight      (lkp_weight[2]),
    .rb_start        (rb_start),
    .rb_buffer       (rb_buffer),
    .rb_pass         (rb_pass),
    .rb_param_valid  (rb_param_valid),
    .rb_param_unit   (rb_param_unit),
    .rb_param_word   (rb_param_word),
    .rb_param_enable (rb_param_enable),
    .rb_param_data   (rb_param_data),
    .rb_done         (rb_done[2]),
    .prod_valid      (prod_valid[2]),
    .prod_r          (prod_r[2]),
    .prod_g          (prod_g[2]),
    .prod_b          (prod_b[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (slice_scan_out[2])
  );

  lut_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_id        (2'd3),
    .lkp_valid       (lkp_valid[3]),
    .lkp_buffer      (lkp_buffer[3]),
    .lkp_addr        (lkp_addr[3]),
    .lkp_weight      (lkp_weight[3]),
    .rb_start        (rb_start),
    .rb_buffer       (rb_buffer),
    .rb_pass         (rb_pass),
    .rb_param_valid  (rb_param_valid),
    .rb_param_unit   (rb_param_unit),
    .rb_param_word   (rb_param_word),
    .rb_param_enable (rb_param_enable),
    .rb_param_data   (rb_param_data),
    .rb_done         (rb_done[3]),
    .prod_valid      (prod_valid[3]),
    .prod_r          (prod_r[3]),
    .prod_g          (prod_g[3]),
    .prod_b          (prod_b[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (slice_scan_out[3])
  );

endmodule
