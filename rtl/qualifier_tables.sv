module qualifier_tables
  import olivenite_pkg::*;
(
  input  logic               clk,

  input  logic               sequencer_staged_enable,
  input  logic [5:0]         sequencer_staged_addr,
  input  logic               sequencer_active_enable,
  input  logic               sequencer_active_write,
  input  logic [5:0]         sequencer_active_addr,
  input  logic [PARAM_W-1:0] sequencer_active_wdata,

  input  logic               core_staged_enable,
  input  logic               core_staged_write,
  input  logic [5:0]         core_staged_addr,
  input  logic [PARAM_W-1:0] core_staged_wdata,
  input  logic [PARAM_W-1:0] core_staged_mask,
  input  logic               core_active_enable,
  input  logic [5:0]         core_active_addr,
  output logic               core_staged_grant,
  output logic               core_active_grant,

  output logic [PARAM_W-1:0] staged_rdata,
  output logic [PARAM_W-1:0] active_rdata
);

  // the sequencer takes priority, and the register core waits for a free cycle
  assign core_staged_grant = core_staged_enable & ~sequencer_staged_enable;
  assign core_active_grant = core_active_enable & ~sequencer_active_enable;

  // staged table
  logic               staged_enable;
  logic               staged_write;
  logic [5:0]         staged_addr;
  logic [PARAM_W-1:0] staged_mask;

  assign staged_enable = sequencer_staged_enable | core_staged_enable;
  assign staged_write = ~sequencer_staged_enable & core_staged_write;
  assign staged_addr = sequencer_staged_enable ? sequencer_staged_addr : core_staged_addr;
  assign staged_mask = sequencer_staged_enable ? '0 : core_staged_mask;

  sram_64x64 u_staged (
    .clk    (clk),
    .enable (staged_enable),
    .write  (staged_write),
    .addr   (staged_addr),
    .wdata  (core_staged_wdata),
    .mask   (staged_mask),
    .rdata  (staged_rdata)
  );

  // active table
  logic               active_enable;
  logic               active_write;
  logic [5:0]         active_addr;

  assign active_enable = sequencer_active_enable | core_active_enable;
  assign active_write = sequencer_active_enable & sequencer_active_write;
  assign active_addr = sequencer_active_enable ? sequencer_active_addr : core_active_addr;

  sram_64x64 u_active (
    .clk    (clk),
    .enable (active_enable),
    .write  (active_write),
    .addr   (active_addr),
    .wdata  (sequencer_active_wdata),
    .mask   ({PARAM_W{1'b1}}),
    .rdata  (active_rdata)
  );

endmodule
