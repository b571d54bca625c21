// Register port handshake

module ctr_reg_port
  import ctr_pkg::*;
(
  // register clock side
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  // every access is a whole word, so reg_addr[1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_ADDR_W-1:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // core clock side
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  access_valid,
  output logic                  access_we,
  output logic [REG_ADDR_W-1:2] access_addr,
  output logic [REG_DATA_W-1:0] access_wdata,
  input  logic                  access_done,
  input  logic [REG_DATA_W-1:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKED
  } port_state_t;

  port_state_t state;
  logic request_level;
  logic done_seen;
  logic held_we;
  logic [REG_ADDR_W-1:2] held_addr;
  logic [REG_DATA_W-1:0] held_wdata;

  logic request_seen;
  logic done_level;
  logic in_access;
  logic [REG_DATA_W-1:0] held_rdata;

  // bring the completion into the register clock
  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(done_level),
    .q(done_seen)
  );

  // run the four-phase handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !done_seen) begin
            request_level <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (done_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            if (!held_we)
              reg_rdata <= held_rdata;
            state <= ACKED;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // hold the request while it crosses
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && reg_req) begin
      held_we <= reg_we;
      held_addr <= reg_addr[REG_ADDR_W-1:2];
      held_wdata <= reg_wdata;
    end
  end

  // bring the request into the core clock
  ctr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_seen)
  );

  // perform one access per request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      in_access <= 1'b0;
      done_level <= 1'b0;
    end else begin
      access_valid <= request_seen & ~in_access & ~done_level;
      if (request_seen && !in_access && !done_level)
        in_access <= 1'b1;
      if (access_done) begin
        in_access <= 1'b0;
        done_level <= 1'b1;
      end
      if (!request_seen)
        done_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && !in_access && !done_level) begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
    if (access_done)
      held_rdata <= access_rdata;
  end

endmodule
