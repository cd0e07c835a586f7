module rebuild_sequencer
  import olivenite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_mode,

  input  logic                  rebuild_start,
  input  logic                  rebuild_busy,
  input  logic                  commit_pending,
  input  logic                  idle_buffer,
  input  logic [QUALIFIERS-1:0] active_enables,

  output logic                  copy_enables,
  output logic                  copy_done,
  output logic                  rebuild_done,

  output logic                  staged_enable,
  output logic [5:0]            staged_addr,
  input  logic [PARAM_W-1:0]    staged_rdata,

  output logic                  active_enable,
  output logic                  active_write,
  output logic [5:0]            active_addr,
  output logic [PARAM_W-1:0]    active_wdata,
  input  logic [PARAM_W-1:0]    active_rdata,

  output logic                  rb_start,
  output logic                  rb_buffer,
  output logic [PASS_W-1:0]     rb_pass,
  output logic                  rb_param_valid,
  output logic [UNIT_SEL_W-1:0] rb_param_unit,
  output logic [1:0]            rb_param_word,
  output logic                  rb_param_enable,
  output logic [PARAM_W-1:0]    rb_param_data,
  input  logic [3:0]            rb_done
);

  localparam int TABLE_WORDS = 64;
  localparam int COPY_STEPS = TABLE_WORDS + 2;
  localparam int PARAM_WORDS = 4 * QUAL_UNITS;
  localparam int PARAM_STEPS = PARAM_WORDS + 2;
  localparam int STEP_W = 7;
  localparam int QUALIFIER_W = 5;

  // clock gate, open during reset, which acts at clock edges
  logic sequencer_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (rebuild_busy | commit_pending | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (sequencer_clk)
  );

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    COPY  = 2'd1,
    PARAM = 2'd2,
    WAIT  = 2'd3
  } state_t;

  state_t                 state;
  logic [STEP_W-1:0]      step;
  logic [PASS_W-1:0]      pass;
  logic [QUALIFIER_W-1:0] qualifier;
  logic [UNIT_SEL_W-1:0]  unit;
  logic [1:0]             word;
  logic [3:0]             done_seen;

  logic                   stage_valid;
  logic [UNIT_SEL_W-1:0]  stage_unit;
  logic [1:0]             stage_word;
  logic                   stage_enable;
  logic                   stage_in_use;

  // step decode
  logic copy_read;
  logic copy_write;
  logic param_read;
  logic qualifier_in_use;
  logic last_param_step;
  logic last_pass;
  logic all_done;

  assign copy_read = state == COPY && step < STEP_W'(TABLE_WORDS);
  assign copy_write = state == COPY && step >= STEP_W'(2);
  assign param_read = state == PARAM && step < STEP_W'(PARAM_WORDS);
  assign qualifier_in_use = qualifier < QUALIFIER_W'(QUALIFIERS);
  assign last_param_step = step == STEP_W'(PARAM_STEPS - 1);
  assign last_pass = pass == PASS_W'(PASSES - 1);
  assign all_done = &done_seen;

  assign copy_enables = state == COPY && step == '0;
  assign copy_done = state == COPY && step == STEP_W'(COPY_STEPS - 1);
  assign rebuild_done = state == WAIT && all_done && last_pass;

  // table ports, two steps between a staged read and its active write
  assign staged_enable = copy_read;
  assign staged_addr = step[5:0];
  assign active_enable = copy_write | (param_read & qualifier_in_use);
  assign active_write = copy_write;
  assign active_addr = copy_write ? step[5:0] - 6'd2 : {qualifier[3:0], word};
  assign active_wdata = rb_param_data;

  // copy, parameters, pass
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      pass <= '0;
      qualifier <= '0;
      unit <= '0;
      word <= '0;
      done_seen <= '0;
      rb_start <= 1'b0;
      rb_buffer <= 1'b0;
      rb_pass <= '0;
    end else begin
      rb_start <= 1'b0;
      case (state)
        IDLE: begin
          if (rebuild_start) begin
            state <= COPY;
            step <= '0;
          end
        end
        COPY: begin
          step <= step + 1'b1;
          if (copy_done) begin
            state <= PARAM;
            step <= '0;
            pass <= '0;
            qualifier <= '0;
            unit <= '0;
            word <= '0;
          end
        end
        PARAM: begin
          step <= step + 1'b1;
          if (param_read) begin
            word <= word + 1'b1;
            if (word == 2'd3) begin
              unit <= unit + 1'b1;
              qualifier <= qualifier + 1'b1;
            end
          end
          if (last_param_step) begin
            state <= WAIT;
            done_seen <= '0;
            rb_start <= 1'b1;
            rb_pass <= pass;
            rb_buffer <= idle_buffer;
          end
        end
        WAIT: begin
          done_seen <= done_seen | rb_done;
          if (all_done) begin
            if (last_pass) begin
              state <= IDLE;
            end else begin
              state <= PARAM;
              step <= '0;
              pass <= pass + 1'b1;
              unit <= '0;
              word <= '0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // parameter words reach the bus two clocks after their read
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_unit <= '0;
      stage_word <= '0;
      stage_enable <= 1'b0;
      stage_in_use <= 1'b0;
      rb_param_valid <= 1'b0;
      rb_param_unit <= '0;
      rb_param_word <= '0;
      rb_param_enable <= 1'b0;
    end else begin
      stage_valid <= param_read;
      stage_unit <= unit;
      stage_word <= word;
      stage_enable <= qualifier_in_use & active_enables[qualifier[3:0]];
      stage_in_use <= param_read & qualifier_in_use;
      rb_param_valid <= stage_valid;
      rb_param_unit <= stage_unit;
      rb_param_word <= stage_word;
      rb_param_enable <= stage_enable;
    end
  end

  // one word register serves the copy and the parameter bus
  logic take_staged;

  assign take_staged = state == COPY;

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      rb_param_data <= '0;
    end else begin
      rb_param_data <= ({PARAM_W{take_staged}} & staged_rdata) | ({PARAM_W{stage_in_use}} & active_rdata);
    end
  end

  // the flops here take the core reset only at the third clk edge after it, so
  // the checks also wait while core_rst_n is low
  // a slice reports each pass once, and only while it runs
  done_in_pass: assert property (@(posedge sequencer_clk) disable iff (!rst_n || !core_rst_n) rb_done != '0 |-> state == WAIT);
  done_once: assert property (@(posedge sequencer_clk) disable iff (!rst_n || !core_rst_n) (rb_done & done_seen) == '0);
  start_after_done: assert property (@(posedge sequencer_clk) disable iff (!rst_n || !core_rst_n) (state == PARAM && pass != '0) |-> all_done);

endmodule
