module rebuild_control
  import olivenite_pkg::*;
(
  input  logic                clk,
  input  logic                rebuild_clk,
  input  logic                rst_n,
  input  logic [1:0]          slice_id,

  input  logic                rb_start,
  input  logic                rb_buffer,
  input  logic [PASS_W-1:0]   rb_pass,
  output logic                rb_done,
  output logic                running,

  output logic [VCOMP_W-1:0]  source_red,
  output logic [VCOMP_W-1:0]  source_green,
  output logic [VCOMP_W-1:0]  source_blue,

  input  logic [VERTEX_W-1:0] vertex0,
  input  logic [VERTEX_W-1:0] vertex1,
  output logic [VERTEX_W-1:0] chain_color,
  input  logic [VERTEX_W-1:0] chain_result,

  output logic                request_buffer,
  output logic [2:0]          request_enable,
  output logic                request_write,
  output logic [ROW_W-1:0]    request_row,
  output logic [63:0]         write_data
);

  // word n enters the hue conversion in slot n, reaches the chain COLOR_SLOT
  // slots later and is written back WRITE_SLOT slots later. the chain output is
  // padded so that its odd half arrives just before a write slot.
  localparam int CHAIN = 5 * QUAL_UNITS;
  localparam int PAD = (3 - (CHAIN + 2) % 3) % 3;
  localparam int COLOR_SLOT = 5;
  localparam int READ_SLOT = 3;
  localparam int WRITE_SLOT = (CHAIN + PAD + 2) / 3 + 4;
  localparam int LAST_SLOT = WORDS - 1 + WRITE_SLOT;

  logic pass_zero;
  logic [9:0] slot;
  logic [1:0] phase;
  logic read_request;
  logic write_request;
  logic [9:0] read_word;
  logic [9:0] write_word;
  logic write_last;
  logic done_delay;

  logic [14:0] lead;
  logic [14:0] lag;

  logic [VERTEX_W-1:0] result;
  logic [VERTEX_W-1:0] even_half;
  logic [VERTEX_W-1:0] odd_half;

  // pass state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_zero <= 1'b0;
      request_buffer <= 1'b0;
      slot <= '0;
      phase <= '0;
    end else if (rb_start) begin
      running <= 1'b1;
      pass_zero <= rb_pass == '0;
      request_buffer <= rb_buffer;
      slot <= '0;
      phase <= '0;
    end else if (running) begin
      if (done_delay) begin
        running <= 1'b0;
      end
      if (phase == 2'd2) begin
        phase <= 2'd0;
        slot <= slot + 10'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // grid walkers hold {r, g, b} and step L by 4, two halves a word
  function automatic logic [14:0] walk(input logic [14:0] index);
    logic [4:0] r;
    logic [4:0] g;
    logic [4:0] b;
    {r, g, b} = index;
    if (b >= 5'd13) begin
      b = b - 5'd13;
      if (g == 5'd16) begin
        g = 5'd0;
        r = r + 5'd1;
      end else begin
        g = g + 5'd1;
      end
    end else begin
      b = b + 5'd4;
    end
    return {r, g, b};
  endfunction

  function automatic logic [VCOMP_W-1:0] source(input logic [4:0] index);
    return (index == 5'd16) ? 10'd1023 : {index[3:0], 6'd0};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
      lag <= '0;
    end else if (rb_start) begin
      lead <= {10'd0, 3'b000, slice_id};
      lag <= {10'd0, 3'b000, slice_id};
    end else if (running && phase != 2'd2) begin
      lead <= walk(lead);
      if (slot >= 10'(COLOR_SLOT)) begin
        lag <= walk(lag);
      end
    end
  end

  assign source_red = source(lead[14:10]);
  assign source_green = source(lead[9:5]);
  assign source_blue = source(lead[4:0]);

  // chain input
  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_color <= '0;
    end else if (running && pass_zero) begin
      chain_color <= {source(lag[14:10]), source(lag[9:5]), source(lag[4:0])};
    end else if (running) begin
      chain_color <= request_buffer ? vertex1 : vertex0;
    end
  end

  // macro requests
  assign read_request = running && !pass_zero && phase == 2'd2 && slot >= 10'(READ_SLOT) && slot < 10'(READ_SLOT + WORDS);
  assign write_request = running && phase == 2'd1 && slot >= 10'(WRITE_SLOT) && slot <= 10'(LAST_SLOT);
  assign read_word = slot - 10'(READ_SLOT);
  assign write_word = slot - 10'(WRITE_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 3'b000;
      request_write <= 1'b0;
      request_row <= '0;
    end else if (read_request) begin
      request_enable <= 3'b001 << read_word[9:8];
      request_write <= 1'b0;
      request_row <= read_word[7:0];
    end else if (write_request) begin
      request_enable <= 3'b001 << write_word[9:8];
      request_write <= 1'b1;
      request_row <= write_word[7:0];
    end else begin
      request_enable <= 3'b000;
      request_write <= 1'b0;
    end
  end

  // last write and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      done_delay <= 1'b0;
      rb_done <= 1'b0;
    end else begin
      if (rb_start) begin
        write_last <= 1'b0;
      end else if (write_request) begin
        write_last <= slot == 10'(LAST_SLOT);
      end
      done_delay <= request_write && write_last;
      rb_done <= done_delay;
    end
  end

  // chain output alignment
  if (PAD == 0) begin : g_direct
    assign result = chain_result;
  end else begin : g_pad
    logic [VERTEX_W-1:0] line [PAD];

    always_ff @(posedge rebuild_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int d = 0; d < PAD; d++) begin
          line[d] <= '0;
        end
      end else begin
        line[0] <= chain_result;
        for (int d = 1; d < PAD; d++) begin
          line[d] <= line[d-1];
        end
      end
    end

    assign result = line[PAD-1];
  end

  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_half <= '0;
    end else if (running && phase == 2'd2) begin
      even_half <= result;
    end
  end

  // write word, halves past the last vertex are zero
  assign odd_half = write_last ? '0 : result;

  always_comb begin
    write_data = '0;
    for (int k = 0; k < VERTEX_W; k++) begin
      write_data[2*k] = (write_last && slice_id != 2'd0) ? 1'b0 : even_half[k];
      write_data[2*k+1] = odd_half[k];
    end
  end

endmodule
