// Neuron cluster

module nc_cluster
  import nc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Command bus
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_kind,
  input  logic [2:0]  cmd_lane,
  input  logic [7:0]  cmd_addr,
  input  logic [63:0] cmd_data,
  output logic        cmd_credit,

  // Upward bus
  output logic        up_valid,
  output logic        up_kind,
  output logic [63:0] up_data,
  output logic [11:0] up_addr,
  input  logic        up_credit,

  output logic        idle
);

  // Spine copies: 0 feeds the lanes near the pins, 1 the far ones
  localparam int COPIES = 2;

  logic                    pin_valid;
  logic [2:0]              pin_kind;
  logic [2:0]              pin_lane;
  logic [7:0]              pin_addr;
  logic [63:0]             pin_data;
  logic                    pin_up_credit;
  logic                    pin_fire;

  logic [COPIES-1:0]       spine_valid;
  logic [COPIES-1:0][2:0]  spine_kind;
  logic [COPIES-1:0][2:0]  spine_lane;
  logic [COPIES-1:0][7:0]  spine_addr;
  logic [COPIES-1:0][63:0] spine_data;

  logic [LANES-1:0]        lane_pop;
  logic [LANES-1:0]        lane_skip;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        spike_valid;
  logic [LANES-1:0][3:0]   spike_mask;
  logic [LANES-1:0]        readback_request;
  logic [LANES-1:0]        readback_bank;
  logic [LANES-1:0][7:0]   readback_addr;
  logic [LANES-1:0]        readback_grant;
  logic [LANES-1:0][63:0]  lane_readback_data;
  logic [63:0]             readback_data;
  logic                    walk_stop;
  logic                    packer_busy;

  logic [LANES-1:0][2:0]   owed;
  logic [LANES-1:0]        owing;
  logic                    credit_ready;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // Register the inputs at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_up_credit <= 1'b0;
    end else begin
      pin_valid <= cmd_valid;
      pin_up_credit <= up_credit;
    end
  end

  always_ff @(posedge clk) begin
    pin_kind <= cmd_kind;
    pin_lane <= cmd_lane;
    pin_addr <= cmd_addr;
    pin_data <= cmd_data;
  end

  assign pin_fire = pin_valid && pin_kind == CMD_FIRE;

  // Spine stage, so that every lane sees a command in the same cycle
  for (genvar c = 0; c < COPIES; c++) begin : g_spine
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_valid[c] <= 1'b0;
      end else begin
        spine_valid[c] <= pin_valid;
      end
    end

    always_ff @(posedge clk) begin
      spine_kind[c] <= pin_kind;
      spine_lane[c] <= pin_lane;
      spine_addr[c] <= pin_addr;
      spine_data[c] <= pin_data;
    end
  end

  // Lanes 0 to LANES/2-1 stand in one column and the rest in the other, and
  // the lower half of each column takes the near copy.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int COPY = (i % (LANES / 2)) >= (LANES / 4) ? 1 : 0;

    nc_lane #(
      .LANE (i)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .cmd_valid        (spine_valid[COPY]),
      .cmd_kind         (spine_kind[COPY]),
      .cmd_lane         (spine_lane[COPY]),
      .cmd_addr         (spine_addr[COPY]),
      .cmd_data         (spine_data[COPY]),
      .pop              (lane_pop[i]),
      .skip             (lane_skip[i]),
      .busy             (lane_busy[i]),
      .walk_stop        (walk_stop),
      .spike_valid      (spike_valid[i]),
      .spike_mask       (spike_mask[i]),
      .readback_request (readback_request[i]),
      .readback_bank    (readback_bank[i]),
      .readback_addr    (readback_addr[i]),
      .readback_grant   (readback_grant[i]),
      .readback_data    (lane_readback_data[i])
    );
  end

  // Only the lane in its readback flight cycle drives a word, so an OR
  // gathers the lanes
  always_comb begin
    readback_data = '0;
    for (int l = 0; l < LANES; l++) begin
      readback_data = readback_data | lane_readback_data[l];
    end
  end

  nc_spike_packer u_spike_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fire_seen        (pin_fire),
    .fire_layer       (pin_data[39:34]),
    .fire_base        (pin_data[6:0]),
    .spike_valid      (spike_valid),
    .spike_mask       (spike_mask),
    .walk_stop        (walk_stop),
    .readback_request (readback_request),
    .readback_bank    (readback_bank),
    .readback_addr    (readback_addr),
    .readback_grant   (readback_grant),
    .readback_data    (readback_data),
    .up_credit        (pin_up_credit),
    .up_valid         (up_valid),
    .up_kind          (up_kind),
    .up_data          (up_data),
    .up_addr          (up_addr),
    .busy             (packer_busy)
  );

  // Count the entries that each lane has freed and not yet returned
  for (genvar l = 0; l < LANES; l++) begin : g_owed
    assign owing[l] = owed[l] != 3'd0;
  end

  assign credit_ready = &owing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        owed[l] <= owed[l] + {2'b00, lane_pop[l]} + {2'b00, lane_skip[l]} - {2'b00, credit_ready};
      end
    end
  end

  // A pop reaches cmd_credit and idle through two registers each, and a
  // command at the pins clears idle before any lane can pop it, so a credit
  // never arrives ahead of the busy state of its command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
      idle <= 1'b1;
    end else begin
      cmd_credit <= credit_ready;
      idle <= !pin_valid && spine_valid == '0 && lane_busy == '0 && !packer_busy;
    end
  end

endmodule
