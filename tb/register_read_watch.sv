// Bound to the register port. The read data must stay as it is from the edge at which the
// core's acknowledge enters the synchronizer until the edge after the one that raises reg_ack.
module register_read_watch (
  input wire        reg_clk,
  input wire        rst_n,
  input wire        request,
  input wire        arrived,
  input wire        reg_ack,
  input wire [31:0] read_data
);

  bit          armed = 1'b0;
  logic [31:0] held = '0;
  int          followed = 0;
  int          faults = 0;

  // An acknowledge that arrives with no request open belongs to an access that
  // reg_rst_n withdrew, and no reg_ack follows it.
  always @(posedge arrived) begin
    if (rst_n === 1'b1 && request === 1'b1) begin
      armed = 1'b1;
      held = read_data;
    end
  end

  always @(read_data) begin
    if (armed) begin
      faults++;
      if (faults <= 10)
        $display("ERROR %0.3f ns: %m: read_data changed from 0x%08h to 0x%08h before the transfer took it",
                 $realtime, held, read_data);
      held = read_data;
    end
  end

  // reg_ack sampled high here rose at the edge before, which loaded reg_rdata
  always @(posedge reg_clk) begin
    if (armed && reg_ack === 1'b1) begin
      armed = 1'b0;
      followed++;
    end
  end

  always @(negedge rst_n) armed = 1'b0;

  final begin
    $display("register_read_watch %m: %0d acknowledges followed, %0d changes of read_data", followed, faults);
    if (followed == 0) $display("BENCH FAIL: register read watch %m followed no acknowledge");
    if (faults > 0) $display("BENCH FAIL: register read watch %m saw read_data change %0d times", faults);
  end

endmodule

bind register_port register_read_watch read_watch (
  .reg_clk   (reg_clk),
  .rst_n     (rst_n),
  .request   (request),
  .arrived   (u_acknowledge_sync.stage1),
  .reg_ack   (reg_ack),
  .read_data (read_data)
);
