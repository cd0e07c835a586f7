module frame_control (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,

  input  logic frame_start,
  input  logic bypass,
  input  logic commit_request,
  input  logic copy_done,
  input  logic rebuild_done,

  output logic pixel_buffer,
  output logic pixel_bypass,
  output logic bypass_active,
  output logic rebuild_start,

  output logic active_buf,
  output logic table_valid,
  output logic swap_pending,
  output logic commit_pending,
  output logic rebuild_busy
);

  logic frame_bypass;

  // values after the swap, for the frame-start pixel
  logic swap;
  logic next_active_buf;
  logic next_table_valid;

  assign swap = frame_start & swap_pending;
  assign next_active_buf = active_buf ^ swap;
  assign next_table_valid = table_valid | swap;

  // frame_bypass alone would be clear before the first frame start
  assign pixel_buffer = next_active_buf;
  assign pixel_bypass = frame_start ? bypass | ~next_table_valid : frame_bypass | ~table_valid;
  assign bypass_active = frame_bypass | ~table_valid;
  assign rebuild_start = frame_start & commit_pending & ~rebuild_busy;

  // frame start: swap, then bypass, then commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_buf <= 1'b0;
      table_valid <= 1'b0;
      swap_pending <= 1'b0;
      frame_bypass <= 1'b0;
    end else begin
      active_buf <= next_active_buf;
      table_valid <= next_table_valid;
      if (rebuild_done) begin
        swap_pending <= 1'b1;
      end else if (swap) begin
        swap_pending <= 1'b0;
      end
      if (frame_start) begin
        frame_bypass <= bypass | ~next_table_valid;
      end
    end
  end

  // commit and rebuild
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      rebuild_busy <= 1'b0;
    end else begin
      if (commit_pending) begin
        commit_pending <= ~copy_done;
      end else begin
        commit_pending <= commit_request;
      end
      if (rebuild_start) begin
        rebuild_busy <= 1'b1;
      end else if (rebuild_done) begin
        rebuild_busy <= 1'b0;
      end
    end
  end

  // the flops here take the core reset only at the third clk edge after it, so
  // the checks also wait while core_rst_n is low
  // swap_pending is clear while a rebuild runs, so the idle buffer stays put
  no_swap_in_rebuild: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) !(rebuild_busy && swap));
  done_only_when_busy: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) rebuild_done |-> rebuild_busy);
  copy_only_on_commit: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) copy_done |-> commit_pending);

endmodule
