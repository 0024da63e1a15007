// Event latency probe

`timescale 1ns / 1ps

module nc_latency_tb;

  localparam int LANES_TOTAL = 32;
  localparam int LIMIT = 12;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.49 clk = ~clk;
  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic mesh_in_valid = 1'b0;
  logic mesh_in_vc = 1'b0;
  logic [127:0] mesh_in_flit = '0;
  logic [1:0] mesh_in_credit;
  logic mesh_out_valid;
  logic [127:0] mesh_out_flit;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [17:0] scan_out;

  nc_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_vc(mesh_in_vc),
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_flit(mesh_out_flit),
    .mesh_out_credit(1'b0),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'b0),
    .scan_out(scan_out)
  );

  // first decoded pair of every lane
  logic [LANES_TOTAL-1:0] pair_valid;
  for (genvar lane = 0; lane < 8; lane++) begin : g_probe
    assign pair_valid[lane] = dut.u_cluster0.g_lane[lane].u_lane.u_agu.pair_valid;
    assign pair_valid[8 + lane] = dut.u_cluster1.g_lane[lane].u_lane.u_agu.pair_valid;
    assign pair_valid[16 + lane] = dut.u_cluster2.g_lane[lane].u_lane.u_agu.pair_valid;
    assign pair_valid[24 + lane] = dut.u_cluster3.g_lane[lane].u_lane.u_agu.pair_valid;
  end

  int credits [2];
  int unsigned cycle;
  always @(posedge clk) begin
    cycle++;
    for (int v = 0; v < 2; v++) begin
      if (mesh_in_credit[v]) credits[v]++;
    end
    if (cycle > 20000) begin
      $display("latency probe FAIL: no result after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end
  end

  task automatic send(bit channel, logic [127:0] flit);
    @(posedge clk);
    while (credits[channel] == 0) @(posedge clk);
    credits[channel]--;
    mesh_in_valid <= 1'b1;
    mesh_in_vc <= channel;
    mesh_in_flit <= flit;
    @(posedge clk);
    mesh_in_valid <= 1'b0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= data;
    do @(posedge reg_clk); while (!reg_ack);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= addr;
    do @(posedge reg_clk); while (!reg_ack);
    data = reg_rdata;
    reg_req <= 1'b0;
  endtask

  int first_edge [LANES_TOTAL];

  initial begin
    logic [31:0] status;
    logic [1:0] cluster;
    logic [2:0] lane;
    int worst = 0;
    int unsigned start;

    // reset
    repeat (40) @(posedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (credits[0] < 4 || credits[1] < 8) @(posedge clk);
    $display("core out of reset at cycle %0d", cycle);

    // layer 0 walks row pointer 0: three pairs, the first one nonzero
    reg_write(16'h0400, (7'd0 << 17) | (8'd1 << 9) | (8'd0 << 1) | 1'b1);
    reg_write(16'h0404, (16'd100 << 11) | (4'd1 << 7) | 7'd0);
    for (int unit = 0; unit < LANES_TOTAL; unit++) begin
      cluster = unit[4:3];
      lane = unit[2:0];
      send(1'b1, {4'd4, 47'b0, cluster, lane, 8'd0, 32'b0, 4'b0, 12'd3, 5'b0, 3'd0, 8'd1});
      send(1'b1, {4'd4, 47'b0, cluster, lane, 8'd1, 40'b0, 8'h12, 8'h11, 8'h21});
    end
    do reg_read(16'h0004, status); while (status[2:0] != 3'b111);
    repeat (20) @(posedge clk);
    if (pair_valid != 0) $fatal(1, "a lane decodes pairs while the core is idle");
    $display("weights loaded, core idle at cycle %0d", cycle);

    // one event; cycle 0 is the edge that samples mesh_in_valid
    for (int unit = 0; unit < LANES_TOTAL; unit++) first_edge[unit] = -1;
    @(posedge clk);
    while (credits[0] == 0) @(posedge clk);
    mesh_in_valid <= 1'b1;
    mesh_in_vc <= 1'b0;
    mesh_in_flit <= {4'd1, 9'b0, 3'd1, 84'b0, 6'd0, 14'd0, 8'sd5};
    @(posedge clk);
    start = cycle;
    mesh_in_valid <= 1'b0;
    repeat (3 * LIMIT) begin
      @(posedge clk);
      for (int unit = 0; unit < LANES_TOTAL; unit++) begin
        if (pair_valid[unit] && first_edge[unit] < 0) first_edge[unit] = cycle - start;
      end
    end

    // report
    for (int unit = 0; unit < LANES_TOTAL; unit++) begin
      $display("cluster %0d lane %0d: first pair at edge %0d", unit / 8, unit % 8, first_edge[unit]);
      if (first_edge[unit] < 0) worst = 1000;
      else if (first_edge[unit] > worst) worst = first_edge[unit];
    end
    $display("worst lane: %0d cycles, limit %0d", worst, LIMIT);
    if (worst > LIMIT) begin
      $display("latency probe FAIL: first pair later than %0d cycles", LIMIT);
      $fatal(1, "latency");
    end
    $display("latency probe PASS");
    $finish;
  end

endmodule
