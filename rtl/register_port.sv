module register_port
  import olivenite_pkg::*;
(
  input  logic                  reg_clk,
  input  logic                  rst_n,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  output logic                  request,
  output logic                  hold_write,
  output logic [REG_ADDR_W-1:0] hold_addr,
  output logic [REG_DATA_W-1:0] hold_wdata,

  input  logic                  acknowledge,
  input  logic                  core_busy,
  input  logic                  core_ready,
  input  logic [REG_DATA_W-1:0] read_data
);

  // synchronizers from clk
  logic acknowledge_seen;
  logic busy_seen;
  logic ready_seen;

  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_busy_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  sync_2ff u_ready_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // The core may still take a request that a reset withdrew up to three clk
  // edges after the assertion, and shows busy only then. Acceptance therefore
  // waits for a busy sample taken at the fifth reg_clk edge after the release or
  // later, which comes after those edges while clk is at least as fast as reg_clk.
  localparam int SETTLE_EDGES = 6;

  logic [2:0] settle_count;
  logic       settled;

  assign settled = settle_count == 3'(SETTLE_EDGES);

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // a new request waits until the core has ended every access and dropped its acknowledge
  logic accept;

  assign accept = reg_req & ~reg_ack & ~request & ~acknowledge_seen & ~busy_seen & settled & ready_seen;

  // holding registers keep an accepted transfer through a reg_clk reset, so they have no reset
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // request, acknowledge and read data
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= read_data;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
