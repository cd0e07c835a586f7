module register_core
  import olivenite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,

  input  logic                  request,
  input  logic                  hold_write,
  input  logic [REG_ADDR_W-1:0] hold_addr,
  input  logic [REG_DATA_W-1:0] hold_wdata,
  output logic                  acknowledge,
  output logic                  core_busy,
  output logic                  core_ready,
  output logic [REG_DATA_W-1:0] read_data,

  input  logic                  commit_pending,
  input  logic                  rebuild_busy,
  input  logic                  swap_pending,
  input  logic                  table_valid,
  input  logic                  active_buf,
  input  logic                  bypass_active,
  output logic                  bypass,
  output logic                  commit_request,

  input  logic                  copy_enables,
  output logic [QUALIFIERS-1:0] active_enables,

  output logic                  core_staged_enable,
  output logic                  core_staged_write,
  output logic [5:0]            core_staged_addr,
  output logic [PARAM_W-1:0]    core_staged_wdata,
  output logic [PARAM_W-1:0]    core_staged_mask,
  output logic                  core_active_enable,
  output logic [5:0]            core_active_addr,
  input  logic                  core_staged_grant,
  input  logic                  core_active_grant,
  input  logic [PARAM_W-1:0]    staged_rdata,
  input  logic [PARAM_W-1:0]    active_rdata
);

  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL   = 12'h000;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS    = 12'h001;
  localparam logic [REG_ADDR_W-1:0] ADDR_COMMAND   = 12'h002;
  localparam logic [REG_ADDR_W-1:0] ADDR_IDENT     = 12'h003;
  localparam logic [REG_ADDR_W-1:0] ADDR_STAGED_EN = 12'h010;
  localparam logic [REG_ADDR_W-1:0] ADDR_ACTIVE_EN = 12'h011;
  localparam logic [4:0]            PAGE_STAGED    = 5'h02;
  localparam logic [4:0]            PAGE_ACTIVE    = 5'h04;
  localparam logic [REG_DATA_W-1:0] IDENT_VALUE    = 32'h4F4C_0000 + REG_DATA_W'(QUAL_UNITS);

  // The request synchronizer has no reset, so that the acknowledge can follow
  // the request through a core reset.
  logic request_seen;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Ready falls with the core reset itself, without a clock, so that the port
  // stops accepting while clk is stopped. It rises only after this module has
  // left its own later reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= rst_n;
    end
  end

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACCESS = 2'd1,
    READ   = 2'd2
  } state_t;

  state_t                  state;
  logic                    access_write;
  logic [REG_ADDR_W-1:0]   access_addr;
  logic [REG_DATA_W-1:0]   access_wdata;
  logic                    dropped;
  logic                    read_active;
  logic                    read_high;
  logic                    stage_error;
  logic [QUALIFIERS-1:0]   staged_enables;

  // address decode
  logic is_control;
  logic is_status;
  logic is_command;
  logic is_ident;
  logic is_staged_enables;
  logic is_active_enables;
  logic is_staged;
  logic is_active;

  assign is_control = access_addr == ADDR_CONTROL;
  assign is_status = access_addr == ADDR_STATUS;
  assign is_command = access_addr == ADDR_COMMAND;
  assign is_ident = access_addr == ADDR_IDENT;
  assign is_staged_enables = access_addr == ADDR_STAGED_EN;
  assign is_active_enables = access_addr == ADDR_ACTIVE_EN;
  assign is_staged = access_addr[11:7] == PAGE_STAGED;
  assign is_active = access_addr[11:7] == PAGE_ACTIVE;

  // access steps, where only table accesses can wait for the sequencer
  logic accessing;
  logic refused;
  logic macro_read;
  logic waiting;
  logic performed;
  logic register_write;
  logic finished;
  logic still_requested;

  assign accessing = state == ACCESS;
  assign refused = access_write & (is_staged | is_staged_enables) & commit_pending;
  assign core_staged_enable = accessing & is_staged & ~refused;
  assign core_active_enable = accessing & is_active & ~access_write;
  assign macro_read = (core_staged_enable & ~access_write) | core_active_enable;
  assign waiting = (core_staged_enable & ~core_staged_grant) | (core_active_enable & ~core_active_grant);
  assign performed = accessing & ~waiting;
  assign register_write = accessing & access_write & ~refused;
  assign finished = (performed & ~macro_read) | (state == READ);
  assign still_requested = request_seen & ~dropped;

  // a 32-bit register is one half of a 64-bit word, written through the bit mask
  assign core_staged_write = access_write;
  assign core_staged_addr = access_addr[6:1];
  assign core_staged_wdata = {access_wdata, access_wdata};
  assign core_staged_mask = access_addr[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
  assign core_active_addr = access_addr[6:1];

  assign commit_request = register_write & is_command & access_wdata[0];

  // register read value
  logic [REG_DATA_W-1:0] register_value;

  always_comb begin
    register_value = '0;
    if (is_control) begin
      register_value[0] = bypass;
    end
    if (is_status) begin
      register_value[6:0] = {bypass_active, stage_error, active_buf, table_valid, swap_pending, rebuild_busy, commit_pending};
    end
    if (is_ident) begin
      register_value = IDENT_VALUE;
    end
    if (is_staged_enables) begin
      register_value[QUALIFIERS-1:0] = staged_enables;
    end
    if (is_active_enables) begin
      register_value[QUALIFIERS-1:0] = active_enables;
    end
  end

  // macro data goes through one and-or level only, because it arrives late in the cycle
  logic                  take_register;
  logic                  take_staged_low;
  logic                  take_staged_high;
  logic                  take_active_low;
  logic                  take_active_high;
  logic [REG_DATA_W-1:0] next_read_data;

  assign take_register = state == ACCESS && !access_write;
  assign take_staged_low = state == READ && !read_active && !read_high;
  assign take_staged_high = state == READ && !read_active && read_high;
  assign take_active_low = state == READ && read_active && !read_high;
  assign take_active_high = state == READ && read_active && read_high;

  assign next_read_data = ({REG_DATA_W{take_register}} & register_value)
                        | ({REG_DATA_W{take_staged_low}} & staged_rdata[31:0])
                        | ({REG_DATA_W{take_staged_high}} & staged_rdata[63:32])
                        | ({REG_DATA_W{take_active_low}} & active_rdata[31:0])
                        | ({REG_DATA_W{take_active_high}} & active_rdata[63:32]);

  // access steps
  logic starting;

  assign starting = state == IDLE && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      dropped <= 1'b0;
      read_active <= 1'b0;
      read_high <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (starting) begin
            state <= ACCESS;
            access_write <= hold_write;
            access_addr <= hold_addr;
            access_wdata <= hold_wdata;
            dropped <= 1'b0;
          end
        end
        ACCESS: begin
          dropped <= dropped | ~request_seen;
          if (performed && macro_read) begin
            state <= READ;
            read_active <= is_active;
            read_high <= access_addr[0];
          end
        end
        READ: begin
          dropped <= dropped | ~request_seen;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (finished) begin
        state <= IDLE;
      end
    end
  end

  // The acknowledge and the read data have no reset. An acknowledge raised
  // before a core reset stays up until the request falls, so the reg_clk side
  // always takes it with its own read data, and the access is not performed
  // again. An access that the reset cut before its acknowledge is performed
  // again on the reset state. A request withdrawn by a reg_clk reset is
  // finished without an acknowledge.
  logic next_acknowledge;

  assign next_acknowledge = request_seen & (acknowledge | (finished & still_requested & rst_n));

  always_ff @(posedge clk) begin
    acknowledge <= next_acknowledge;
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      read_data <= next_read_data;
    end
  end

  // busy from the start of an access until its acknowledge has fallen, for the reg_clk side
  always_ff @(posedge clk) begin
    core_busy <= (rst_n & (starting | (state != IDLE && !finished))) | next_acknowledge;
  end

  // control and enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= 1'b0;
      stage_error <= 1'b0;
      staged_enables <= '0;
      active_enables <= '0;
    end else begin
      if (register_write && is_control) begin
        bypass <= access_wdata[0];
      end
      if (accessing && refused) begin
        stage_error <= 1'b1;
      end else if (register_write && is_command && access_wdata[1]) begin
        stage_error <= 1'b0;
      end
      if (register_write && is_staged_enables) begin
        staged_enables <= access_wdata[QUALIFIERS-1:0];
      end
      if (copy_enables) begin
        active_enables <= staged_enables;
      end
    end
  end

  // the flops here take the core reset only at the third clk edge after it, so
  // the checks also wait while core_rst_n is low
  no_staged_write_in_commit: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    (core_staged_enable && core_staged_write && core_staged_grant) |-> !commit_pending);
  no_enable_write_in_copy: assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    copy_enables |-> !(register_write && is_staged_enables));

endmodule
