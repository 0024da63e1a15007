// Lane accumulator and fire walk

module nc_lane_acc
  import nc_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_active,

  // Decoded update
  input  logic        update_valid,
  input  logic [8:0]  update_location,
  input  logic [3:0]  update_weight,
  input  logic [7:0]  update_payload,

  // Command at the FIFO head
  input  logic        head_present,
  input  logic [2:0]  head_kind,
  input  logic [6:0]  head_addr,
  input  logic [63:0] head_data,
  output logic        pop,

  // State readback
  output logic        readback_ready,
  input  logic        readback_grant,
  output logic        readback_issue,

  // Fire walk and spikes
  input  logic        walk_stop,
  output logic        spike_valid,
  output logic [3:0]  spike_mask,

  // State bank
  output logic        bank_read,
  output logic [6:0]  bank_read_addr,
  input  logic [63:0] bank_rdata,
  output logic        bank_write,
  output logic [6:0]  bank_write_addr,
  output logic [63:0] bank_wdata,
  output logic [3:0]  bank_write_slots,

  output logic        busy
);

  // Update in its read cycle
  logic               read_valid;
  logic [8:0]         read_location;
  logic [3:0]         read_weight;
  logic [7:0]         read_payload;

  // Read data in flight
  logic               flight_update;
  logic               flight_fire;
  logic [8:0]         flight_location;
  logic [11:0]        flight_product;

  // Registered read data
  logic               add_update;
  logic               add_fire;
  logic [8:0]         add_location;
  logic [11:0]        add_product;
  logic [63:0]        add_word;
  logic               match_write;
  logic               match_older;
  logic               match_oldest;

  // Write stage
  logic               write_valid;
  logic               write_update;
  logic [8:0]         write_location;
  logic [3:0]         write_slots;
  logic [63:0]        write_data;

  // Updates written in the last two cycles, compared a cycle ahead
  logic               older_valid;
  logic [8:0]         older_location;
  logic [15:0]        older_sum;
  logic [15:0]        oldest_sum;

  // Fire walk
  logic               fire_walk;
  logic               fire_tail;
  logic [6:0]         fire_addr;
  logic [3:0]         fire_leak;
  logic [15:0]        fire_threshold;
  logic               fire_clk;

  logic               drained;
  logic               head_fire;
  logic               fire_start;
  logic               fire_read;
  logic               fire_last;
  logic               fire_done;
  logic               state_load;

  logic signed [11:0] product;
  logic [1:0]         slot;
  logic [15:0]        stored;
  logic [15:0]        previous;
  logic [16:0]        wide_sum;
  logic               overflow;
  logic [15:0]        sum;

  logic [3:0]         fired;
  logic [63:0]        leaked_word;
  logic [63:0]        fired_clear;

  assign drained = !read_valid && !flight_update && !flight_fire && !add_update && !add_fire && !write_valid;

  // Commands on the state bank wait until the last update is written
  assign head_fire = head_present && head_kind == CMD_FIRE;
  assign fire_start = head_fire && !fire_walk && !fire_tail && drained;
  assign fire_read = fire_walk && !walk_stop;
  assign fire_last = fire_addr == head_data[13:7];
  assign fire_done = fire_tail && drained;
  assign state_load = head_present && head_kind == CMD_SLOAD && drained;
  assign readback_ready = head_present && head_kind == CMD_SREAD && drained;
  assign readback_issue = readback_ready && readback_grant;
  assign pop = state_load || readback_issue || fire_done;

  // Take the decoded update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_location <= update_location;
    read_weight <= update_weight;
    read_payload <= update_payload;
  end

  // Read the state word
  assign bank_read = read_valid || fire_read || readback_issue;

  assign bank_read_addr = read_valid ? read_location[8:2] : (fire_walk ? fire_addr : head_addr);

  assign product = $signed(read_payload) * $signed(read_weight);

  // Walk the state window one word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_walk <= 1'b0;
      fire_tail <= 1'b0;
    end else begin
      if (fire_start) begin
        fire_walk <= 1'b1;
      end else if (fire_read && fire_last) begin
        fire_walk <= 1'b0;
      end
      if (fire_read && fire_last) begin
        fire_tail <= 1'b1;
      end else if (fire_done) begin
        fire_tail <= 1'b0;
      end
    end
  end

  // Copy the fire operands, so that the slot arithmetic starts from
  // registers next to it. The address also counts, so it stays on the lane
  // clock. The gate takes the free clock and ANDs the lane's enable into
  // its own, so that no gate sits below the lane's gate and the tree is
  // balanced on one level.
  nc_clock_gate u_fire_gate (
    .clk         (free_clk),
    .enable      (lane_active && fire_start),
    .test_enable (scan_en),
    .gated_clk   (fire_clk)
  );

  always_ff @(posedge fire_clk) begin
    fire_leak <= head_data[17:14];
    fire_threshold <= head_data[33:18];
  end

  always_ff @(posedge clk) begin
    if (fire_start) begin
      fire_addr <= head_data[6:0];
    end else if (fire_read) begin
      fire_addr <= fire_addr + 7'd1;
    end
  end

  // Carry the update while the bank reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_update <= 1'b0;
      flight_fire <= 1'b0;
      add_update <= 1'b0;
      add_fire <= 1'b0;
    end else begin
      flight_update <= read_valid;
      flight_fire <= fire_read;
      add_update <= flight_update;
      add_fire <= flight_fire;
    end
  end

  always_ff @(posedge clk) begin
    flight_location <= read_valid ? read_location : {fire_addr, 2'b00};
    flight_product <= product;
    add_location <= flight_location;
    add_product <= flight_product;
    add_word <= bank_rdata;
  end

  // Compare a cycle ahead with the three writes that the read misses. Each
  // moves one register on by the add cycle, where the newest match wins.
  always_ff @(posedge clk) begin
    match_write <= add_update && add_location == flight_location;
    match_older <= write_update && write_location == flight_location;
    match_oldest <= older_valid && older_location == flight_location;
  end

  assign slot = add_location[1:0];
  assign stored = add_word[slot*16 +: 16];

  assign previous = match_write ? write_data[15:0] : (match_older ? older_sum : (match_oldest ? oldest_sum : stored));

  // Add with saturation
  assign wide_sum = {previous[15], previous} + {{5{add_product[11]}}, add_product};

  assign overflow = wide_sum[16] != wide_sum[15];
  assign sum = overflow ? {wide_sum[16], {15{!wide_sum[16]}}} : wide_sum[15:0];

  // Leak and threshold every slot of the word. The write register takes the
  // leaked value whether or not the neuron fires, so that the threshold test
  // only feeds the spike mask.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic signed [15:0] potential;
    logic signed [15:0] leaked;
    assign potential = add_word[16*s +: 16];
    assign leaked = potential - (potential >>> fire_leak);
    assign leaked_word[16*s +: 16] = leaked;
    assign fired[s] = leaked >= $signed(fire_threshold);
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_update <= 1'b0;
    end else begin
      write_valid <= add_update || add_fire || state_load;
      write_update <= add_update;
    end
  end

  always_ff @(posedge clk) begin
    if (add_update) begin
      write_location <= add_location;
      write_slots <= 4'b0001 << slot;
      write_data <= {4{sum}};
    end else if (add_fire) begin
      write_location <= add_location;
      write_slots <= 4'b1111;
      write_data <= leaked_word;
    end else begin
      write_location <= {head_addr, 2'b00};
      write_slots <= 4'b1111;
      write_data <= head_data;
    end
  end

  // Clear the fired slots on the way to the bank. The spike mask register
  // holds them in the cycle in which a walked word is written.
  assign fired_clear = {{16{spike_mask[3]}}, {16{spike_mask[2]}}, {16{spike_mask[1]}}, {16{spike_mask[0]}}};

  assign bank_write = write_valid;
  assign bank_write_addr = write_location[8:2];
  assign bank_wdata = spike_valid ? write_data & ~fired_clear : write_data;
  assign bank_write_slots = write_slots;

  // Keep the sums until no later read can miss them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_valid <= 1'b0;
    end else begin
      older_valid <= write_update;
    end
  end

  always_ff @(posedge clk) begin
    older_location <= write_location;
    older_sum <= write_data[15:0];
    oldest_sum <= older_sum;
  end

  // Spike mask of each walked word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spike_valid <= 1'b0;
    end else begin
      spike_valid <= add_fire;
    end
  end

  always_ff @(posedge clk) begin
    spike_mask <= fired;
  end

  assign busy = !drained || older_valid || fire_walk || fire_tail || spike_valid;

endmodule
