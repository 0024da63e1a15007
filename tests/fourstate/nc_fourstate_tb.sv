// nc_core four-state reset bench

`timescale 1ns / 1ps

module nc_fourstate_tb;

  localparam int CLUSTERS = 4;
  localparam int LANES = 8;

  localparam real CLK_PERIOD = 0.98;
  localparam real REG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int ACK_TIMEOUT = 40;
  localparam real WATCHDOG_NS = 2000.0;

  // Start reg_clk off the 10 ps grid, so that none of its edges meets a clk edge
  localparam real REG_OFFSET = 3.333;

  // Judge the lane gated clocks in reset too, from this rising clk edge on.
  // Icarus takes a change from 0 to X on a clock as a rising edge, so a gate
  // with an unknown enable still resets the registers behind it here, where
  // silicon may leave them as they powered up. The first two edges carry rst_n
  // through the reset synchronizer into cluster_rst_n, and the gate's latch
  // takes the enable in the low phase after.
  localparam int GATE_KNOWN_EDGE = 3;

  // Sample the controls this long after each clk edge, once the zero-delay logic has settled
  localparam real SETTLE = 0.1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h4E43_0100;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // Inputs, every one known from time 0
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic mesh_in_valid = 1'b0;
  logic mesh_in_vc = 1'b0;
  logic [127:0] mesh_in_flit = '0;
  logic mesh_out_credit = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;

  logic [1:0] mesh_in_credit;
  logic mesh_out_valid;
  logic [127:0] mesh_out_flit;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [17:0] scan_out;

  nc_core dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mesh_in_valid   (mesh_in_valid),
    .mesh_in_vc      (mesh_in_vc),
    .mesh_in_flit    (mesh_in_flit),
    .mesh_in_credit  (mesh_in_credit),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_flit   (mesh_out_flit),
    .mesh_out_credit (mesh_out_credit),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Probe the cluster boundaries and every lane
  wire [CLUSTERS-1:0]            cluster_cmd_credit;
  wire [CLUSTERS-1:0]            cluster_up_valid;
  wire [CLUSTERS-1:0]            cluster_idle;
  wire [CLUSTERS*LANES-1:0]      lane_pop;
  wire [CLUSTERS*LANES-1:0]      lane_skip;
  wire [CLUSTERS*LANES-1:0]      lane_busy;
  wire [CLUSTERS*LANES-1:0]      gate_enable;
  wire [CLUSTERS*LANES-1:0]      gated_clock;

  `define PROBE_CLUSTER(c, cluster) \
    assign cluster_cmd_credit[c] = cluster.cmd_credit; \
    assign cluster_up_valid[c] = cluster.up_valid; \
    assign cluster_idle[c] = cluster.idle; \
    for (genvar l = 0; l < LANES; l++) begin : g_probe_lane_``c \
      assign lane_pop[c*LANES+l] = cluster.g_lane[l].u_lane.pop; \
      assign lane_skip[c*LANES+l] = cluster.g_lane[l].u_lane.skip; \
      assign lane_busy[c*LANES+l] = cluster.g_lane[l].u_lane.busy; \
      assign gate_enable[c*LANES+l] = cluster.g_lane[l].u_lane.u_clock_gate.enable; \
      assign gated_clock[c*LANES+l] = cluster.g_lane[l].u_lane.u_clock_gate.gated_clk; \
    end

  `PROBE_CLUSTER(0, dut.u_cluster0)
  `PROBE_CLUSTER(1, dut.u_cluster1)
  `PROBE_CLUSTER(2, dut.u_cluster2)
  `PROBE_CLUSTER(3, dut.u_cluster3)

  `undef PROBE_CLUSTER

  localparam int PROBES = 4 + CLUSTERS * (3 + 5 * LANES);

  // Verdicts
  task automatic stop(string reason);
    $fatal(1, "fourstate FAIL: %s", reason);
  endtask

  task automatic judge(logic value, string name);
    if (value === 1'bx || value === 1'bz) begin
      stop($sformatf("%s unknown at %0.3f ns", name, $realtime));
    end
  endtask

  task automatic judge_cluster(logic value, int c, string name);
    if (value === 1'bx || value === 1'bz) begin
      judge(value, $sformatf("u_cluster%0d.%s", c, name));
    end
  endtask

  task automatic judge_lane(logic value, int c, int l, string name);
    if (value === 1'bx || value === 1'bz) begin
      judge(value, $sformatf("u_cluster%0d.g_lane[%0d].u_lane.%s", c, l, name));
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop($sformatf("no verdict within %0.0f ns", WATCHDOG_NS));
  end

  // Release the resets after their minimum pulses
  bit checking = 1'b0;

  initial begin
    $display("rst_n low for %0d clk cycles, reg_rst_n low for %0d reg_clk cycles", RESET_CYCLES,
             REG_RESET_CYCLES);
    fork
      begin
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        $display("%9.3f ns: rst_n released", $realtime);
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD);
        reg_rst_n = 1'b1;
        $display("%9.3f ns: reg_rst_n released", $realtime);
      end
    join
    checking = 1'b1;
    $display("%9.3f ns: checking %0d control bits on every clk edge", $realtime, PROBES);
  end

  // Count the rising clk edges from time 0
  int unsigned clk_rises = 0;

  always @(posedge clk) begin
    clk_rises++;
    if (clk_rises == GATE_KNOWN_EDGE) begin
      $display("%9.3f ns: judging the lane gated clocks from rising clk edge %0d on", $realtime, clk_rises);
    end
  end

  // Check the controls on both clk edges
  int unsigned checked_cycles = 0;

  always @(clk) begin
    #(SETTLE);
    if (clk_rises >= GATE_KNOWN_EDGE) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int l = 0; l < LANES; l++) begin
          judge_lane(gated_clock[c*LANES+l], c, l, "u_clock_gate.gated_clk");
        end
      end
    end
    if (checking) begin
      judge(mesh_in_credit[0], "mesh_in_credit[0]");
      judge(mesh_in_credit[1], "mesh_in_credit[1]");
      judge(mesh_out_valid, "mesh_out_valid");
      judge(reg_ack, "reg_ack");
      for (int c = 0; c < CLUSTERS; c++) begin
        judge_cluster(cluster_cmd_credit[c], c, "cmd_credit");
        judge_cluster(cluster_up_valid[c], c, "up_valid");
        judge_cluster(cluster_idle[c], c, "idle");
        for (int l = 0; l < LANES; l++) begin
          judge_lane(lane_pop[c*LANES+l], c, l, "pop");
          judge_lane(lane_skip[c*LANES+l], c, l, "skip");
          judge_lane(lane_busy[c*LANES+l], c, l, "busy");
          judge_lane(gate_enable[c*LANES+l], c, l, "u_clock_gate.enable");
        end
      end
      if (clk) begin
        checked_cycles++;
        if (checked_cycles % 100 == 0) begin
          $display("%9.3f ns: %0d cycles checked, every control known", $realtime, checked_cycles);
        end
      end
    end
  end

  // Count the initial credits
  int credit_pulses [2] = '{0, 0};

  always @(posedge clk) begin
    if (rst_n) begin
      if (mesh_in_credit[0] === 1'b1) credit_pulses[0]++;
      if (mesh_in_credit[1] === 1'b1) credit_pulses[1]++;
    end
  end

  // Read ID once the core has been idle for a while
  int ack_wait = 0;

  initial begin
    wait (checking);
    repeat (QUIET_CYCLES) @(posedge clk);
    $display("%9.3f ns: %0d credit pulses on channel 0 and %0d on channel 1 since rst_n rose", $realtime,
             credit_pulses[0], credit_pulses[1]);

    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    $display("%9.3f ns: reading ID at 0x%04h", $realtime, ADDR_ID);

    do begin
      @(negedge reg_clk);
      ack_wait++;
    end while (reg_ack !== 1'b1 && ack_wait < ACK_TIMEOUT);

    if (reg_ack !== 1'b1) begin
      stop($sformatf("reg_ack did not rise within %0d reg_clk cycles", ACK_TIMEOUT));
    end
    judge(^reg_rdata, "reg_rdata at reg_ack");
    $display("%9.3f ns: reg_ack after %0d reg_clk cycles, reg_rdata 0x%08h", $realtime, ack_wait, reg_rdata);
    if (reg_rdata !== ID_VALUE) begin
      stop($sformatf("ID read 0x%08h, expected 0x%08h", reg_rdata, ID_VALUE));
    end
    reg_req = 1'b0;

    repeat (TAIL_CYCLES) @(posedge clk);
    $display("%9.3f ns: %0d cycles checked in all", $realtime, checked_cycles);
    $display("fourstate PASS");
    $finish;
  end

endmodule
