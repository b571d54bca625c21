// Register-port reset sweep

// The bench keeps the cells' time unit, since Icarus drops every INTERCONNECT delay when the testbench's unit
// differs. Times are held in integer picoseconds and converted at each delay.
`timescale 1ns/1ps

module reset_sdf_tb;

  // run settings
  real clk_period;
  real reg_clk_period;
  string sdf_file;
  string offset_file;
  integer read_drops;

  // old configuration words, every field away from its reset value
  localparam [31:0] LOOP_WORD = 32'h001F_FFFF;
  localparam [31:0] FRAME_WORD = 32'hFF03_FFFF;
  localparam integer CONTEXTS_USED = 4;
  localparam integer TAG_BASE = 64;
  localparam integer REG_LAUNCH = 10000;
  localparam integer ACCESS_EDGES = 20;

  // ports
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_clk = 1'b0;
  reg reg_rst_n = 1'b0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  reg [3:0] lane_valid = 4'd0;
  wire [3:0] lane_ready;
  reg [7:0] lane_tag [0:3];
  wire sym0_valid;
  wire sym1_valid;
  wire [9:0] sym0_i;
  wire [9:0] sym0_q;
  wire [9:0] sym1_i;
  wire [9:0] sym1_q;
  wire [3:0] sym0_ctx;
  wire [3:0] sym1_ctx;
  wire sym0_sof;
  wire sym1_sof;
  wire sym0_pilot;
  wire sym1_pilot;
  wire frm_ready;
  wire tdo;
  wire tdo_en;
  wire [19:0] scan_out;

  davos_ctr dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp0_valid(lane_valid[0]),
    .smp0_ready(lane_ready[0]),
    .smp0_i(lane_tag[0]),
    .smp0_q(8'd0),
    .smp0_ctx(4'd0),
    .smp1_valid(lane_valid[1]),
    .smp1_ready(lane_ready[1]),
    .smp1_i(lane_tag[1]),
    .smp1_q(8'd1),
    .smp1_ctx(4'd1),
    .smp2_valid(lane_valid[2]),
    .smp2_ready(lane_ready[2]),
    .smp2_i(lane_tag[2]),
    .smp2_q(8'd2),
    .smp2_ctx(4'd2),
    .smp3_valid(lane_valid[3]),
    .smp3_ready(lane_ready[3]),
    .smp3_i(lane_tag[3]),
    .smp3_q(8'd3),
    .smp3_ctx(4'd3),
    .sym0_valid(sym0_valid),
    .sym0_ready(1'b1),
    .sym0_i(sym0_i),
    .sym0_q(sym0_q),
    .sym0_ctx(sym0_ctx),
    .sym0_sof(sym0_sof),
    .sym0_pilot(sym0_pilot),
    .sym1_valid(sym1_valid),
    .sym1_ready(1'b1),
    .sym1_i(sym1_i),
    .sym1_q(sym1_q),
    .sym1_ctx(sym1_ctx),
    .sym1_sof(sym1_sof),
    .sym1_pilot(sym1_pilot),
    .frm_valid(1'b0),
    .frm_ready(frm_ready),
    .frm_msg(12'd0),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // probe pins of this netlist
  `include "probe.svh"

  // clocks on an absolute grid, so that every clk edge sits at a known picosecond
  integer port_edge = 0;

  function integer edge_time(input integer index);
    edge_time = $rtoi(index * clk_period + 0.5);
  endfunction

  function integer now;
    now = $rtoi($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    if (!$value$plusargs("clk_period=%f", clk_period))
      clk_period = 7272.7;
    if (!$value$plusargs("reg_clk_period=%f", reg_clk_period))
      reg_clk_period = 37037.0;
    if (!$value$plusargs("sdf=%s", sdf_file))
      $fatal(1, "RESET_SDF: no +sdf given");
    if (!$value$plusargs("offsets=%s", offset_file))
      $fatal(1, "RESET_SDF: no +offsets given");
    if (!$value$plusargs("read_drops=%d", read_drops))
      read_drops = 1;
    $display("RESET_SDF: annotating %s", sdf_file);
    $sdf_annotate(sdf_file, dut);
  end

  initial begin
    integer index;

    #1;
    index = 0;
    forever begin
      index = index + 1;
      #((edge_time(index) - now()) * 0.001) clk = 1'b1;
      #(($rtoi((index + 0.5) * clk_period + 0.5) - now()) * 0.001) clk = 1'b0;
    end
  end

  always @(posedge clk)
    port_edge = port_edge + 1;

  initial begin
    #1.3;
    forever begin
      #($rtoi(reg_clk_period / 2.0 + 0.5) * 0.001) reg_clk = 1'b1;
      #($rtoi(reg_clk_period / 2.0 + 0.5) * 0.001) reg_clk = 1'b0;
    end
  end

  // measure the annotated delays
  integer reference_latency = -1;
  integer probe_latency = -1;
  integer engine_latency [0:3];
  integer probe_clk_time = 0;
  integer probe_done = 0;
  integer wire_time = 0;
  integer wire_done = 0;

  initial
    if (!$value$plusargs("reference_latency=%d", reference_latency))
      $fatal(1, "RESET_SDF: no +reference_latency given");

  initial begin
    integer start;

    repeat (3) @(posedge clk);
    start = now();
    fork
      begin
        @(posedge `PROBE_CLK);
        probe_latency = now() - start;
      end
      begin
        @(posedge dut.u_engine0.clk);
        engine_latency[0] = now() - start;
      end
      begin
        @(posedge dut.u_engine1.clk);
        engine_latency[1] = now() - start;
      end
      begin
        @(posedge dut.u_engine2.clk);
        engine_latency[2] = now() - start;
      end
      begin
        @(posedge dut.u_engine3.clk);
        engine_latency[3] = now() - start;
      end
    join
    $display("RESET_SDF: measured clk latency %0d ps at %s/CLK", probe_latency, `PROBE_NAME);
    $display("RESET_SDF: measured clk latency %0d %0d %0d %0d ps at the engine clk pins",
      engine_latency[0], engine_latency[1], engine_latency[2], engine_latency[3]);
    for (int e = 0; e < 4; e++)
      if (engine_latency[e] >= clk_period)
        $fatal(1, "RESET_SDF: engine %0d clock arrives a period or more after the clk port", e);
  end

  // stop if a clock pin never rises
  initial begin
    repeat (12) @(posedge clk);
    if (probe_latency < 0)
      $fatal(1, "RESET_SDF: no clock edge at %s/CLK", `PROBE_NAME);
  end

  always @(posedge `WIRE_FROM)
    if (!wire_done)
      wire_time = now();

  always @(posedge `WIRE_TO)
    if (!wire_done && port_edge > 2) begin
      $display("RESET_SDF: measured wire %s rise %0d ps", `WIRE_NAME, now() - wire_time);
      wire_done = 1;
    end

  always @(posedge `PROBE_CLK)
    probe_clk_time = now();

  always @(posedge `PROBE_Q)
    if (!probe_done && now() - probe_clk_time < clk_period) begin
      $display("RESET_SDF: measured %s CLK to Q rise %0d ps", `PROBE_NAME, now() - probe_clk_time);
      probe_done = 1;
    end

  // Inputs of the core clock change a fixed time after the clock of the interface's reference pin, inside the port
  // budget, and ready is read at that pin's clock, before a new value can leave the lane flops. The latency comes
  // from OpenSTA, because the reference pin can sit behind a clock gate.
  localparam integer LAUNCH_AFTER_REFERENCE = 1500;

  integer sample_first = 1000000;
  integer sample_last = -1000000;
  integer step_edge = 0;
  integer accept_edge [0:3][0:255];
  integer next_tag [0:3];

  initial
    for (int lane = 0; lane < 4; lane++)
      lane_tag[lane] = 8'd0;

  always @(posedge clk) begin
    if (reference_latency > 0) begin
      #(reference_latency * 0.001);
      for (int lane = 0; lane < 4; lane++)
        if (lane_valid[lane] && lane_ready[lane] === 1'b1) begin
          accept_edge[lane][lane_tag[lane]] = port_edge - step_edge;
          next_tag[lane] = lane_tag[lane] + 1;
        end
      #(LAUNCH_AFTER_REFERENCE * 0.001);
      for (int lane = 0; lane < 4; lane++) begin
        if (port_edge + 1 >= sample_first && port_edge + 1 <= sample_last) begin
          if (!lane_valid[lane])
            next_tag[lane] = port_edge + 1 - step_edge + TAG_BASE;
          lane_valid[lane] = 1'b1;
          lane_tag[lane] = next_tag[lane];
        end else begin
          lane_valid[lane] = 1'b0;
        end
      end
    end
  end

  // engine requests, one engine at each edge from the step edge on
  always @(posedge clk) begin
    if (reference_latency > 0) begin
      #((reference_latency + LAUNCH_AFTER_REFERENCE) * 0.001);
      dut.u_engine0.request = (port_edge == step_edge - 2);
      dut.u_engine1.request = (port_edge == step_edge - 1);
      dut.u_engine2.request = (port_edge == step_edge);
      dut.u_engine3.request = (port_edge == step_edge + 1);
    end
  end

  // register port, four-phase handshake
  task access(input we, input [11:0] address, input [31:0] data);
    integer edges;
    begin
      @(posedge reg_clk);
      #(REG_LAUNCH * 0.001);
      reg_req = 1'b1;
      reg_we = we;
      reg_addr = address;
      reg_wdata = data;
      edges = 0;
      while (reg_ack !== 1'b1) begin
        @(posedge reg_clk);
        #(REG_LAUNCH * 0.001);
        edges = edges + 1;
        if (edges > ACCESS_EDGES)
          $fatal(1, "RESET_SDF: no reg_ack for address 0x%03h", address);
      end
      reg_req = 1'b0;
      while (reg_ack !== 1'b0) begin
        @(posedge reg_clk);
        #(REG_LAUNCH * 0.001);
        edges = edges + 1;
        if (edges > 2 * ACCESS_EDGES)
          $fatal(1, "RESET_SDF: reg_ack stays high for address 0x%03h", address);
      end
    end
  endtask

  // one step of the sweep
  task run_step(input integer offset);
    integer fall_time;
    integer load_edge;
    integer beats;
    integer kept;
    reg [47:0] word;
    begin
      // reset both domains
      @(posedge reg_clk);
      #(REG_LAUNCH * 0.001);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (6) @(posedge reg_clk);
      #(REG_LAUNCH * 0.001);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (4) @(posedge reg_clk);

      // write old words, FRAME before LOOP
      for (int slot = 0; slot < CONTEXTS_USED; slot++) begin
        access(1'b1, 12'h404 + 12'h020 * slot, FRAME_WORD);
        access(1'b1, 12'h400 + 12'h020 * slot, LOOP_WORD);
      end

      // clear the records
      dut.u_engine0.clear;
      dut.u_engine1.clear;
      dut.u_engine2.clear;
      dut.u_engine3.clear;
      for (int lane = 0; lane < 4; lane++)
        for (int tag = 0; tag < 256; tag++)
          accept_edge[lane][tag] = -1000;

      // samples from 8 edges before the step edge to 8 after, reads at the step edge and the three after it
      @(posedge clk);
      step_edge = port_edge + 16;
      sample_first = step_edge - 8;
      sample_last = step_edge + 8;
      fall_time = edge_time(step_edge) + offset;
      #((fall_time - now()) * 0.001);
      reg_rst_n = 1'b0;
      while (port_edge < step_edge + 14)
        @(posedge clk);
      #(reference_latency * 0.001);

      // report the snapshots
      for (int engine = 0; engine < 4; engine++) begin
        case (engine)
          0: begin word = dut.u_engine0.config_word; load_edge = dut.u_engine0.load_edge; beats = dut.u_engine0.beats; end
          1: begin word = dut.u_engine1.config_word; load_edge = dut.u_engine1.load_edge; beats = dut.u_engine1.beats; end
          2: begin word = dut.u_engine2.config_word; load_edge = dut.u_engine2.load_edge; beats = dut.u_engine2.beats; end
          default: begin word = dut.u_engine3.config_word; load_edge = dut.u_engine3.load_edge; beats = dut.u_engine3.beats; end
        endcase
        $display("READ offset=%0d engine=%0d load=%0d beats=%0d word=%h", offset, engine, load_edge - step_edge, beats,
          word);
      end

      // report the samples
      for (int lane = 0; lane < 4; lane++) begin
        for (int tag = 0; tag < 256; tag++) begin
          if (accept_edge[lane][tag] > -1000) begin
            case (lane)
              0: kept = dut.u_engine0.sample_seen[tag];
              1: kept = dut.u_engine1.sample_seen[tag];
              2: kept = dut.u_engine2.sample_seen[tag];
              default: kept = dut.u_engine3.sample_seen[tag];
            endcase
            $display("SAMPLE offset=%0d lane=%0d edge=%0d kept=%0d", offset, lane, accept_edge[lane][tag], kept);
          end
        end
      end
      $display("UNKNOWN offset=%0d samples=%0d", offset, dut.u_engine0.unknown_samples + dut.u_engine1.unknown_samples +
        dut.u_engine2.unknown_samples + dut.u_engine3.unknown_samples);

      // read the drop count once the port is out of reset
      if (read_drops) begin
        repeat (6) @(posedge reg_clk);
        #(REG_LAUNCH * 0.001);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        access(1'b0, 12'h008, 32'd0);
        $display("DROPS offset=%0d counted=%0d", offset, reg_rdata);
      end
      $display("STEP offset=%0d done at %0d ns", offset, now() / 1000);
      $fflush;
    end
  endtask

  // steps from the offset file
  initial begin
    integer channel;
    integer offset;
    integer count;

    channel = $fopen(offset_file, "r");
    if (channel == 0)
      $fatal(1, "RESET_SDF: cannot read %s", offset_file);
    count = 0;
    // The driver feeds offsets one at a time through a pipe, so the format must not wait for the next line.
    while ($fscanf(channel, "%d", offset) == 1) begin
      run_step(offset);
      count = count + 1;
    end
    $fclose(channel);
    if (count == 0)
      $fatal(1, "RESET_SDF: no offsets in %s", offset_file);
    $display("RESET_SDF: %0d steps done", count);
    $fflush;
    $finish;
  end

endmodule
