// Mesh egress

module nc_egress
  import nc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             running,
  input  logic             scan_en,

  input  logic [3:0]       up_valid,
  input  logic [3:0]       up_kind,
  input  logic [3:0][63:0] up_data,
  input  logic [3:0][11:0] up_addr,
  output logic [3:0]       up_credit,

  output logic             buffer_write_enable,
  output logic [5:0]       buffer_write_address,
  output logic [63:0]      buffer_write_data,
  output logic             buffer_read_enable,
  output logic [5:0]       buffer_read_address,
  input  logic [63:0]      buffer_read_data,

  output logic             mesh_out_valid,
  output logic [127:0]     mesh_out_flit,
  input  logic             mesh_out_credit,

  output logic [1:0]       spikes_sent,
  output logic             egress_empty
);

  // Upward buffers, one entry for each credit that a cluster holds
  localparam int SLOT_BITS = $clog2(UP_CREDITS);

  logic                 slot_kind [4][UP_CREDITS];
  logic [11:0]          slot_addr [4][UP_CREDITS];
  logic [63:0]          slot_data [4][UP_CREDITS];
  logic [SLOT_BITS-1:0] slot_write_ptr [4];
  logic [SLOT_BITS-1:0] slot_read_ptr  [4];
  logic [SLOT_BITS:0]   slot_used      [4];
  logic [SLOT_BITS:0]   slot_used_next [4];
  logic [3:0]           release_slot;
  logic [3:0]           waiting;

  // Gate each entry on its own write
  for (genvar c = 0; c < 4; c++) begin : g_cluster
    for (genvar k = 0; k < UP_CREDITS; k++) begin : g_slot
      logic        write;
      logic        slot_clk;
      logic        kind;
      logic [11:0] addr;
      logic [63:0] data;

      assign write = up_valid[c] && slot_write_ptr[c] == SLOT_BITS'(k);

      nc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        kind <= up_kind[c];
        addr <= up_addr[c];
        data <= up_data[c];
      end

      assign slot_kind[c][k] = kind;
      assign slot_addr[c][k] = addr;
      assign slot_data[c][k] = data;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      slot_used_next[c] = slot_used[c] + (SLOT_BITS + 1)'(up_valid[c]) - (SLOT_BITS + 1)'(release_slot[c]);
    end
  end

  // Register the waiting flags ahead of the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_credit <= 4'b0000;
      waiting <= 4'b0000;
      for (int c = 0; c < 4; c++) begin
        slot_write_ptr[c] <= '0;
        slot_read_ptr[c] <= '0;
        slot_used[c] <= '0;
      end
    end else begin
      up_credit <= release_slot;
      for (int c = 0; c < 4; c++) begin
        if (up_valid[c]) begin
          slot_write_ptr[c] <= slot_write_ptr[c] + 1'b1;
        end
        if (release_slot[c]) begin
          slot_read_ptr[c] <= slot_read_ptr[c] + 1'b1;
        end
        slot_used[c] <= slot_used_next[c];
        waiting[c] <= slot_used_next[c] != '0;
      end
    end
  end

  // Head record of each cluster
  logic        head_kind [4];
  logic [11:0] head_addr [4];
  logic [63:0] head_data [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      head_kind[c] = slot_kind[c][slot_read_ptr[c]];
      head_addr[c] = slot_addr[c][slot_read_ptr[c]];
      head_data[c] = slot_data[c][slot_read_ptr[c]];
    end
  end

  // Round robin over the clusters, one buffer word a cycle
  logic [1:0]  last_grant;
  logic [3:0]  pick;
  logic        data_word;
  logic [1:0]  data_cluster;
  logic        stage_valid;
  logic [63:0] stage_data;
  logic [6:0]  buffer_used;
  logic        buffer_room;
  logic [3:0]  grant_select;
  logic        grant_valid;
  logic [1:0]  grant;

  // Priority starts at the cluster after the last one granted
  logic [3:0] rotated;
  logic [3:0] first_rotated;

  always_comb begin
    case (last_grant)
      2'd0: rotated = {waiting[0], waiting[3], waiting[2], waiting[1]};
      2'd1: rotated = {waiting[1], waiting[0], waiting[3], waiting[2]};
      2'd2: rotated = {waiting[2], waiting[1], waiting[0], waiting[3]};
      default: rotated = waiting;
    endcase
  end

  assign first_rotated[0] = rotated[0];
  assign first_rotated[1] = rotated[1] & !rotated[0];
  assign first_rotated[2] = rotated[2] & !rotated[1] & !rotated[0];
  assign first_rotated[3] = rotated[3] & !rotated[2] & !rotated[1] & !rotated[0];

  always_comb begin
    case (last_grant)
      2'd0: pick = {first_rotated[2:0], first_rotated[3]};
      2'd1: pick = {first_rotated[1:0], first_rotated[3:2]};
      2'd2: pick = {first_rotated[0], first_rotated[3:1]};
      default: pick = first_rotated;
    endcase
  end

  // A readback holds the grant for its data word
  always_comb begin
    grant_select = 4'b0000;
    if (data_word) begin
      grant_select[data_cluster] = 1'b1;
    end else if (buffer_room) begin
      grant_select = pick;
    end
  end

  assign grant_valid = grant_select != 4'b0000;
  assign grant = {grant_select[3] | grant_select[2], grant_select[3] | grant_select[1]};

  // Format each cluster's next word ahead of the grant
  // A readback takes two buffer words, a header with its bank, cluster, lane and word, then its data.
  logic [3:0]  readback_head;
  logic [63:0] next_word [4];
  logic        grant_kind;
  logic [63:0] record_word;

  always_comb begin
    grant_kind = 1'b0;
    record_word = 64'd0;
    for (int c = 0; c < 4; c++) begin
      readback_head[c] = head_kind[c] == UP_READBACK;
      if (data_word) begin
        next_word[c] = head_data[c];
      end else if (readback_head[c]) begin
        next_word[c] = {UP_READBACK, 49'd0, head_addr[c][11], 2'(c), head_addr[c][10:0]};
      end else begin
        next_word[c] = {UP_SPIKE, 16'd0, head_data[c][44:39], 2'(c), head_data[c][38:0]};
      end
      release_slot[c] = grant_select[c] & (data_word | !readback_head[c]);
      grant_kind = grant_kind | (grant_select[c] & readback_head[c]);
      record_word = record_word | ({64{grant_select[c]}} & next_word[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      data_word <= 1'b0;
      data_cluster <= 2'd0;
      stage_valid <= 1'b0;
    end else begin
      if (grant_valid && !data_word) begin
        last_grant <= grant;
      end
      data_word <= grant_valid & !data_word & grant_kind;
      data_cluster <= grant;
      stage_valid <= grant_valid;
    end
  end

  logic stage_clk;

  nc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= record_word;
  end

  // Spike buffer
  logic [5:0] buffer_write_ptr;
  logic [5:0] buffer_read_ptr;
  logic       read_pending;
  logic [2:0] word_used;

  assign buffer_write_enable = stage_valid;
  assign buffer_write_address = buffer_write_ptr;
  assign buffer_write_data = stage_data;
  assign buffer_read_enable = buffer_used != 7'd0 && word_used + {2'd0, read_pending} <= 3'd3;
  assign buffer_read_address = buffer_read_ptr;

  // Keep two words free for a readback, counting the word in the write stage
  logic [6:0] buffer_used_next;

  assign buffer_used_next = buffer_used + {6'd0, buffer_write_enable} - {6'd0, buffer_read_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_ptr <= 6'd0;
      buffer_read_ptr <= 6'd0;
      buffer_used <= 7'd0;
      buffer_room <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      if (buffer_write_enable) begin
        buffer_write_ptr <= buffer_write_ptr + 6'd1;
      end
      if (buffer_read_enable) begin
        buffer_read_ptr <= buffer_read_ptr + 6'd1;
      end
      buffer_used <= buffer_used_next;
      buffer_room <= buffer_used_next <= 7'd61;
      read_pending <= buffer_read_enable;
    end
  end

  // Words read back, in a ring of four
  logic [63:0] word [4];
  logic [1:0]  word_write_ptr;
  logic [1:0]  word_read_ptr;
  logic [46:0] first;
  logic [63:0] second;
  logic        first_readback;
  logic        second_readback;
  logic        more_waiting;

  assign first = word[word_read_ptr][46:0];
  assign second = word[word_read_ptr + 2'd1];
  assign first_readback = word[word_read_ptr][63] == UP_READBACK;
  assign second_readback = second[63] == UP_READBACK;
  assign more_waiting = read_pending || buffer_used != 7'd0;

  // Gate each ring word on its own write
  for (genvar k = 0; k < 4; k++) begin : g_word
    logic        write;
    logic        word_clk;
    logic [63:0] value;

    assign write = read_pending && word_write_ptr == 2'(k);

    nc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= buffer_read_data;
    end

    assign word[k] = value;
  end

  // Egress credits, counted from zero after reset
  logic       credit_in;
  logic [7:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= mesh_out_credit;
    end
  end

  // Build flits
  // A lone spike record waits while another word is still on its way from the buffer.
  logic         flit_ready;
  logic         send;
  logic [1:0]   consumed;
  logic         pair;
  logic [127:0] flit;

  always_comb begin
    flit_ready = 1'b0;
    pair = 1'b0;
    if (word_used != 3'd0) begin
      if (first_readback) begin
        flit_ready = word_used >= 3'd2;
      end else if (word_used >= 3'd2) begin
        flit_ready = 1'b1;
        pair = !second_readback;
      end else begin
        flit_ready = !more_waiting;
      end
    end
  end

  assign send = running && credits != 8'd0 && flit_ready;
  assign consumed = send ? ((first_readback | pair) ? 2'd2 : 2'd1) : 2'd0;

  always_comb begin
    if (first_readback) begin
      flit = {4'h9, first[12:11], 8'd0, 2'd1, 34'd0, first[13:0], second};
    end else begin
      flit = {4'h8, first[40:39], 8'd0, pair ? 2'd2 : 2'd1,
              pair ? {9'd0, second[46:0]} : 56'd0, 9'd0, first[46:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write_ptr <= 2'd0;
      word_read_ptr <= 2'd0;
      word_used <= 3'd0;
      credits <= 8'd0;
      mesh_out_valid <= 1'b0;
      spikes_sent <= 2'd0;
    end else begin
      if (read_pending) begin
        word_write_ptr <= word_write_ptr + 2'd1;
      end
      word_read_ptr <= word_read_ptr + consumed;
      word_used <= word_used - {1'b0, consumed} + {2'd0, read_pending};
      credits <= credits + {7'd0, credit_in & running} - {7'd0, send};
      mesh_out_valid <= send;
      spikes_sent <= (send && !first_readback) ? consumed : 2'd0;
    end
  end

  // Clock the flit register only to send a flit and to clear it in the next cycle
  // Between those cycles it already holds 0, which is what it would load.
  logic flit_load;
  logic flit_clk;

  assign flit_load = !rst_n | send | mesh_out_valid;

  nc_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_load),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (!rst_n) begin
      mesh_out_flit <= 128'd0;
    end else begin
      mesh_out_flit <= send ? flit : 128'd0;
    end
  end

  // Status
  always_comb begin
    egress_empty = !data_word && !stage_valid && buffer_used == 7'd0 && !read_pending && word_used == 3'd0;
    for (int c = 0; c < 4; c++) begin
      egress_empty = egress_empty && !waiting[c];
    end
  end

endmodule
