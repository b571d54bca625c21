// Engine memory test collar

module ctr_engine_bist (
  input  logic        clk,
  input  logic        rst_n,

  // test control from the pin registers
  input  logic        bist_en,
  input  logic [2:0]  bist_cmd,
  input  logic        bist_go,
  output logic        bist_busy,
  output logic [3:0]  bist_fail,

  // macro ownership
  output logic        mem_bist_en,
  output logic        mem_quiet,

  // two-port macros, written on port A and read on port B
  output logic        dual_write,
  output logic        dual_read,
  output logic [7:0]  dual_addr,
  output logic        dual_data,

  // single-port macro
  output logic        single_men,
  output logic        single_wen,
  output logic        single_ren,
  output logic [5:0]  single_addr,
  output logic        single_data,

  // read data, registered at the macro pins
  input  logic [31:0] burst0_rdata,
  input  logic [31:0] burst1_rdata,
  input  logic [63:0] state_rdata,
  input  logic [31:0] symbol_rdata
);

  // March element encoding
  localparam logic [2:0] CMD_W0_UP = 3'd0;
  localparam logic [2:0] CMD_R0W1_UP = 3'd1;
  localparam logic [2:0] CMD_R1W0_UP = 3'd2;
  localparam logic [2:0] CMD_R0W1_DOWN = 3'd3;
  localparam logic [2:0] CMD_R1W0_DOWN = 3'd4;
  localparam logic [2:0] CMD_R0 = 3'd5;

  logic [2:0] enable_delay;
  logic owned;

  logic running;
  logic go_pending;
  logic down;
  logic has_read;
  logic has_write;
  logic read_value;
  logic write_value;
  logic write_phase;
  logic [7:0] address;
  logic last_address;
  logic [2:0] drain;

  logic issue_read;
  logic dual_expect;
  logic issue_write;
  logic [1:0] read_pending;
  logic [1:0] read_expect;
  logic [1:0] read_single;

  logic [31:0] burst0_expect;
  logic [31:0] burst1_expect;
  logic [63:0] state_expect;
  logic [31:0] symbol_expect;

  // hand the macros over with a quiet cycle on each side
  // The macro test enable lags bist_en by two cycles. Test accesses are issued only while
  // bist_en has been high for three cycles, and functional access stays off until the
  // enable has been low for three, so both enables are low around every change even
  // though the macro pins are driven from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[1:0], bist_en};
    end
  end

  assign mem_bist_en = enable_delay[1];
  assign mem_quiet = bist_en || (enable_delay != 3'b000);
  assign owned = bist_en && enable_delay[0] && enable_delay[1];

  // step through the addresses of one element
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign issue_read = running && owned && has_read && !write_phase;
  assign issue_write = running && owned && has_write && (write_phase || !has_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      down <= 1'b0;
      has_read <= 1'b0;
      has_write <= 1'b0;
      read_value <= 1'b0;
      write_value <= 1'b0;
      write_phase <= 1'b0;
      address <= '0;
      drain <= '0;
    end else if (!owned) begin
      running <= 1'b0;
      write_phase <= 1'b0;
      drain <= '0;
    end else if ((bist_go || go_pending) && !running && drain == 3'd0) begin
      running <= bist_cmd <= CMD_R0;
      down <= (bist_cmd == CMD_R0W1_DOWN) || (bist_cmd == CMD_R1W0_DOWN);
      has_read <= bist_cmd != CMD_W0_UP;
      has_write <= bist_cmd != CMD_R0;
      read_value <= (bist_cmd == CMD_R1W0_UP) || (bist_cmd == CMD_R1W0_DOWN);
      write_value <= (bist_cmd == CMD_R0W1_UP) || (bist_cmd == CMD_R0W1_DOWN);
      write_phase <= 1'b0;
      address <= ((bist_cmd == CMD_R0W1_DOWN) || (bist_cmd == CMD_R1W0_DOWN)) ? 8'd255 : 8'd0;
    end else if (running) begin
      if (issue_read && has_write) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        address <= down ? address - 8'd1 : address + 8'd1;
        if (last_address) begin
          running <= 1'b0;
          drain <= 3'd4;
        end
      end
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  assign bist_busy = go_pending || running || (drain != 3'd0);

  // keep a start that comes before the macros are handed over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_pending <= 1'b0;
    end else if (!bist_en || owned) begin
      go_pending <= 1'b0;
    end else if (bist_go) begin
      go_pending <= 1'b1;
    end
  end

  // drive the macro test pins from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dual_write <= 1'b0;
      dual_read <= 1'b0;
      dual_addr <= '0;
      dual_data <= 1'b0;
      dual_expect <= 1'b0;
      single_men <= 1'b0;
      single_wen <= 1'b0;
      single_ren <= 1'b0;
      single_addr <= '0;
      single_data <= 1'b0;
    end else begin
      dual_write <= issue_write;
      dual_read <= issue_read;
      dual_addr <= address;
      dual_data <= write_value;
      dual_expect <= read_value;
      single_men <= (issue_write || issue_read) && (address[7:6] == 2'b00);
      single_wen <= issue_write;
      single_ren <= issue_read;
      single_addr <= address[5:0];
      single_data <= write_value;
    end
  end

  // follow each read to its registered data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_expect <= '0;
      read_single <= '0;
    end else begin
      read_pending <= {read_pending[0], dual_read};
      read_expect <= {read_expect[0], dual_expect};
      read_single <= {read_single[0], single_men && single_ren};
    end
  end

  assign burst0_expect = {32{read_expect[1]}};
  assign burst1_expect = {32{read_expect[1]}};
  assign state_expect = {64{read_expect[1]}};
  assign symbol_expect = {32{read_expect[1]}};

  // compare and hold failures until the next test enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_en && !enable_delay[0]) begin
      bist_fail <= '0;
    end else begin
      if (read_pending[1] && (burst0_rdata != burst0_expect)) begin
        bist_fail[0] <= 1'b1;
      end
      if (read_pending[1] && (burst1_rdata != burst1_expect)) begin
        bist_fail[1] <= 1'b1;
      end
      if (read_single[1] && (state_rdata != state_expect)) begin
        bist_fail[2] <= 1'b1;
      end
      if (read_pending[1] && (symbol_rdata != symbol_expect)) begin
        bist_fail[3] <= 1'b1;
      end
    end
  end

endmodule
