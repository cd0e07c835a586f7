module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import olivenite_pkg::*;

  localparam realtime CLK_HALF = 3.333;
  localparam realtime REG_HALF = 20.0;
  localparam realtime REG_FIRST_EDGE = 7.1;
  localparam int FRAMES = 3;
  localparam int FRAME_LINES = 4;
  localparam int LINE_PIXELS = 16;
  localparam int LINE_BLANK = 3;
  localparam int TRANSFER_LIMIT = 200;
  localparam int ERROR_LIMIT = 20;
  localparam realtime WATCHDOG = 100_000.0;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_IDENT = 12'h003;
  localparam logic [11:0] ADDR_STAGED_EN = 12'h010;
  localparam logic [11:0] ADDR_STAGED = 12'h100;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  pix_in_valid = 1'b0;
  logic                  pix_in_sof = 1'b0;
  logic                  pix_in_eol = 1'b0;
  logic [PIXEL_W-1:0]    pix_in_rgb = '0;
  logic                  pix_out_valid;
  logic                  pix_out_sof;
  logic                  pix_out_eol;
  logic [PIXEL_W-1:0]    pix_out_rgb;
  logic                  reg_clk = 1'b0;
  logic                  reg_rst_n = 1'b1;
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [REG_DATA_W-1:0] reg_wdata = '0;
  logic                  reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic                  scan_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  olivenite_lut dut (.*);

  always #(CLK_HALF) clk = !clk;
  initial begin
    #(REG_FIRST_EDGE);
    forever #(REG_HALF) reg_clk = !reg_clk;
  end

  logic checking = 1'b0;
  int errors = 0;
  int pixels_in = 0;
  int pixels_out = 0;
  int transfers = 0;

  // slice boundaries, ports only
  logic [3:0] prod_valid;
  logic [3:0] rb_done;
  assign prod_valid = {dut.u_slice3.prod_valid, dut.u_slice2.prod_valid, dut.u_slice1.prod_valid, dut.u_slice0.prod_valid};
  assign rb_done = {dut.u_slice3.rb_done, dut.u_slice2.rb_done, dut.u_slice1.rb_done, dut.u_slice0.rb_done};

  task automatic report(input string what);
    errors++;
    if (errors <= ERROR_LIMIT) $error("%0.1f ns: %s", $realtime, what);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({pix_out_valid, pix_out_sof, pix_out_eol}))
        report($sformatf("pix_out valid, sof, eol = %b%b%b", pix_out_valid, pix_out_sof, pix_out_eol));
      if ($isunknown(prod_valid)) report($sformatf("prod_valid of slices 3 to 0 = %b", prod_valid));
      if ($isunknown(rb_done)) report($sformatf("rb_done of slices 3 to 0 = %b", rb_done));
      if (pix_out_valid === 1'b1) pixels_out++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) report($sformatf("reg_ack = %b", reg_ack));
  end

  // register transfers, four-phase on reg_clk
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TRANSFER_LIMIT);
    if (reg_ack !== 1'b1) begin
      report($sformatf("no acknowledge for address %h", addr));
      rdata = 'x;
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < TRANSFER_LIMIT);
    if (reg_ack !== 1'b0) report($sformatf("acknowledge for address %h never fell", addr));
    transfers++;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    transfer(1'b0, addr, '0, data);
    if (data !== expected) report($sformatf("read of %h gave %h, expected %h", addr, data, expected));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, addr, data, ignored);
  endtask

  task automatic registers();
    expect_read(ADDR_IDENT, 32'h4F4C_0000 + QUAL_UNITS);
    write_register(ADDR_CONTROL, 32'h1);
    expect_read(ADDR_CONTROL, 32'h1);
    write_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_STAGED + 12'd5, 32'h1234_5678);
    expect_read(ADDR_STAGED + 12'd5, 32'h1234_5678);
    write_register(ADDR_STAGED_EN, 32'h0000_8001);
    expect_read(ADDR_STAGED_EN, 32'h0000_8001);
    // no commit was made, so no table is valid and nothing is pending; with
    // no valid table the pixels bypass the LUT, so bit 6 (bypass_active) is set
    expect_read(ADDR_STATUS, 32'h40);
  endtask

  // pass-through frames on clk
  task automatic frames();
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int line = 0; line < FRAME_LINES; line++) begin
        for (int pixel = 0; pixel < LINE_PIXELS; pixel++) begin
          @(posedge clk);
          pix_in_valid <= 1'b1;
          pix_in_sof <= (line == 0 && pixel == 0);
          pix_in_eol <= (pixel == LINE_PIXELS - 1);
          pix_in_rgb <= {$urandom, $urandom};
          pixels_in++;
        end
        repeat (LINE_BLANK) begin
          @(posedge clk);
          pix_in_valid <= 1'b0;
          pix_in_sof <= 1'b0;
          pix_in_eol <= 1'b0;
          pix_in_rgb <= '0;
        end
      end
    end
  endtask

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: the test did not end within %0.0f ns", WATCHDOG);
  end

  initial begin
    // the design's assertions mean nothing on the unknown state before reset
    $assertoff(0, dut);
    repeat (20) @(posedge clk);

    if (!$isunknown({pix_out_valid, pix_out_sof, pix_out_eol, reg_ack, prod_valid, rb_done}))
      report("no control output is unknown before reset, so the simulation did not start from X");

    // Both resets arrive only after the clocks have run on the unknown start state. The reg_clk
    // domain goes first, and the two are released in the other order.
    #1 reg_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    checking = 1'b1;
    repeat (4) @(posedge reg_clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    $asserton(0, dut);
    repeat (10) @(posedge reg_clk);

    fork
      frames();
      registers();
    join
    repeat (40) @(posedge clk);

    if (pixels_out != pixels_in) report($sformatf("%0d pixels in, %0d out", pixels_in, pixels_out));
    $display("%0d pixels, %0d register transfers, %0d unknown or wrong values", pixels_in, transfers, errors);
    if (errors == 0) $display("RESET X PASS");
    else $fatal(1, "RESET X FAIL");
    $finish;
  end

endmodule
