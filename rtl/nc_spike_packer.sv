// Spike packer and upward bus

module nc_spike_packer
  import nc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Fire command at the cluster pins
  input  logic                   fire_seen,
  input  logic [5:0]             fire_layer,
  input  logic [6:0]             fire_base,

  // Lane masks
  input  logic [LANES-1:0]       spike_valid,
  input  logic [LANES-1:0][3:0]  spike_mask,
  output logic                   walk_stop,

  // Lane readbacks
  input  logic [LANES-1:0]       readback_request,
  input  logic [LANES-1:0]       readback_bank,
  input  logic [LANES-1:0][7:0]  readback_addr,
  output logic [LANES-1:0]       readback_grant,
  input  logic [63:0]            readback_data,

  // Upward bus
  input  logic                   up_credit,
  output logic                   up_valid,
  output logic                   up_kind,
  output logic [63:0]            up_data,
  output logic [11:0]            up_addr,

  output logic                   busy
);

  localparam int MASK = 4 * LANES;
  localparam int LANE_BITS = $clog2(LANES);

  // Masks that can still arrive once the stop is raised: one in each of the
  // lane's read, read data, add and mask registers, and the read of the
  // cycle in which the stop is decided. Two more entries hold the record in
  // the gather stage and the one being sent, so that the walk keeps one word
  // a cycle while records leave one a cycle.
  localparam int IN_FLIGHT = 5;
  localparam int DEPTH = IN_FLIGHT + 2;
  localparam int INDEX = $clog2(DEPTH);

  logic [5:0]                    layer;
  logic [6:0]                    word;

  logic                          gather_valid;
  logic [6:0]                    gather_word;
  logic [MASK-1:0]               gather_mask;

  logic [DEPTH-1:0][6:0]         buffer_word;
  logic [DEPTH-1:0][MASK-1:0]    buffer_mask;
  logic [INDEX-1:0]              buffer_head;
  logic [INDEX-1:0]              buffer_tail;
  logic [INDEX:0]                buffer_count;

  logic [2:0]                    credits;
  logic [LANE_BITS-1:0]          last_lane;
  logic [LANE_BITS-1:0]          chosen_lane;
  logic                          chosen_found;

  // Readback word on its way from a lane
  logic                          granted;
  logic                          flight;
  logic [LANE_BITS-1:0]          readback_lane;
  logic                          hold_valid;
  logic                          hold_bank;
  logic [7:0]                    hold_addr;
  logic [63:0]                   hold_data;
  logic                          hold_clk;
  logic                          readback_free;

  logic                          any_spike;
  logic [MASK-1:0]               lane_masks;
  logic                          have_spike;
  logic                          have_readback;
  logic                          send_spike;
  logic                          send_readback;

  // Gather the lane masks of one word
  assign any_spike = |spike_valid;
  assign lane_masks = spike_mask;

  always_ff @(posedge clk) begin
    if (fire_seen) begin
      layer <= fire_layer;
    end
    if (fire_seen) begin
      word <= fire_base;
    end else if (any_spike) begin
      word <= word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= any_spike && lane_masks != '0;
    end
  end

  always_ff @(posedge clk) begin
    gather_word <= word;
    gather_mask <= lane_masks;
  end

  // Record buffer, nonzero masks only
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    nc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (gather_valid && buffer_tail == INDEX'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_word[e] <= gather_word;
      buffer_mask[e] <= gather_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (gather_valid) begin
        buffer_tail <= buffer_tail == INDEX'(DEPTH - 1) ? '0 : buffer_tail + 1'b1;
      end
      if (send_spike) begin
        buffer_head <= buffer_head == INDEX'(DEPTH - 1) ? '0 : buffer_head + 1'b1;
      end
      buffer_count <= buffer_count + (INDEX + 1)'(gather_valid) - (INDEX + 1)'(send_spike);
    end
  end

  // Stop every lane's walk while the buffer lacks room for the masks in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_stop <= 1'b0;
    end else begin
      walk_stop <= 32'(buffer_count) + 32'(gather_valid) + IN_FLIGHT > DEPTH;
    end
  end

  // Grant the readback register to one lane, round robin
  always_comb begin
    chosen_lane = last_lane;
    chosen_found = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      if (!chosen_found && readback_request[(int'(last_lane) + k) % LANES]) begin
        chosen_lane = LANE_BITS'((int'(last_lane) + k) % LANES);
        chosen_found = 1'b1;
      end
    end
  end

  assign readback_free = !granted && !flight && !hold_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_grant
    assign readback_grant[l] = granted && readback_lane == LANE_BITS'(l);
  end

  // The granted lane reads its bank in the grant cycle, and its raw word
  // arrives in the flight cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      flight <= 1'b0;
      hold_valid <= 1'b0;
      last_lane <= '0;
    end else begin
      granted <= readback_free && chosen_found;
      flight <= granted;
      if (flight) begin
        hold_valid <= 1'b1;
      end else if (send_readback) begin
        hold_valid <= 1'b0;
      end
      if (readback_free && chosen_found) begin
        last_lane <= chosen_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_free) begin
      readback_lane <= chosen_lane;
    end
    if (granted) begin
      hold_bank <= readback_bank[readback_lane];
      hold_addr <= readback_addr[readback_lane];
    end
  end

  // Take the raw word in its flight cycle
  nc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (flight),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= readback_data;
  end

  // Send spikes first, then the readback, while a credit is held
  assign have_spike = buffer_count != '0;
  assign have_readback = hold_valid;
  assign send_spike = credits != 3'd0 && have_spike;
  assign send_readback = credits != 3'd0 && !have_spike && have_readback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(UP_CREDITS);
    end else begin
      credits <= credits - {2'b00, send_spike || send_readback} + {2'b00, up_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_kind <= UP_SPIKE;
      up_data <= '0;
      up_addr <= '0;
    end else begin
      up_valid <= send_spike || send_readback;
      if (send_spike) begin
        up_kind <= UP_SPIKE;
        up_data <= 64'({layer, buffer_word[buffer_head], 32'(buffer_mask[buffer_head])});
        up_addr <= '0;
      end else if (send_readback) begin
        up_kind <= UP_READBACK;
        up_data <= hold_data;
        up_addr <= {hold_bank, 3'(readback_lane), hold_addr};
      end
    end
  end

  assign busy = have_spike || gather_valid || !readback_free;

endmodule
