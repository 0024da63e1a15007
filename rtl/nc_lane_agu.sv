// Lane address generator and row decoder

module nc_lane_agu
  import nc_pkg::*;
#(
  parameter int DEPTH = CMD_CREDITS
) (
  input  logic                       clk,
  input  logic                       free_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       lane_active,

  // Command FIFO
  input  logic [DEPTH-1:0][2:0]      entry_kind,
  input  logic [DEPTH-1:0][7:0]      entry_addr,
  input  logic [DEPTH-1:0][63:0]     entry_data,
  input  logic [$clog2(DEPTH):0]     head,
  input  logic [$clog2(DEPTH):0]     tail,
  output logic                       pop,

  // Row pointer noted into its event entry
  output logic                       note,
  output logic [$clog2(DEPTH)-1:0]   note_slot,
  output logic [25:0]                note_fields,

  // Weight readback
  output logic                       readback_ready,
  input  logic                       readback_grant,

  // Weight bank
  output logic                       bank_enable,
  output logic                       bank_write,
  output logic [7:0]                 bank_addr,
  output logic [63:0]                bank_wdata,
  input  logic [63:0]                bank_rdata,

  // Decoded pairs
  output logic                       pair_valid,
  output logic                       update_valid,
  output logic [8:0]                 update_location,
  output logic [3:0]                 update_weight,
  output logic [7:0]                 update_payload
);

  localparam int INDEX = $clog2(DEPTH);

  // Row pointer fields of every event entry, in data bits that events leave
  // free: first word [31:24], first pair [34:32], pairs [46:35], and flags
  // for a nonempty row [47], a row within its first word [48] and a row of
  // one pair [49]
  logic [DEPTH-1:0][7:0]  row_first_word;
  logic [DEPTH-1:0][2:0]  row_first_pair;
  logic [DEPTH-1:0][11:0] row_pairs;
  logic [DEPTH-1:0]       row_nonempty;
  logic [DEPTH-1:0]       row_fits;
  logic [DEPTH-1:0]       row_single;
  logic [DEPTH-1:0][7:0]  entry_row;

  // Pointer read stream
  logic [INDEX:0]   prefetch;
  logic             raw_pointer;
  logic [INDEX-1:0] raw_slot;
  logic             raw_half;

  // Word read stream
  logic [INDEX:0]   fetch;
  logic             fetch_row;
  logic             fetch_first_done;
  logic [7:0]       fetch_addr;
  logic [9:0]       fetch_left;
  logic             fetch_clk;
  logic             raw_word;

  // Word buffer
  logic [1:0][63:0] word_buffer;
  logic             word_head;
  logic [1:0]       word_count;

  // Row walk
  logic             walk_active;
  logic [2:0]       walk_pair;
  logic [11:0]      walk_left;
  logic             walk_last;
  logic [8:0]       walk_location;

  logic [INDEX-1:0] head_slot;
  logic             head_present;
  logic [2:0]       head_kind;
  logic [63:0]      head_data;
  logic             head_event;
  logic             head_pointer_ready;
  logic [7:0]       head_payload;
  logic [6:0]       head_base;

  logic [INDEX-1:0] prefetch_slot;
  logic             prefetch_present;
  logic [2:0]       prefetch_kind;
  logic [7:0]       prefetch_row;
  logic             prefetch_event;
  logic             prefetch_pass;

  logic [INDEX-1:0] fetch_slot;
  logic             fetch_present;
  logic             fetch_event;
  logic             fetch_raw;
  logic             fetch_start;
  logic             fetch_pass;

  logic [31:0]      raw_row_pointer;
  logic [7:0]       raw_first_word;
  logic [2:0]       raw_first_pair;
  logic [11:0]      raw_pairs;
  logic             raw_nonempty;
  logic [4:0]       raw_first_span;
  logic             raw_fits;
  logic             raw_single;

  logic             slot_free;
  logic             bypass_issue;
  logic             first_issue;
  logic             row_issue;
  logic             word_issue;
  logic [7:0]       word_addr;
  logic             pointer_issue;
  logic             readback_issue;
  logic             weight_execute;

  logic [12:0]      row_span;
  logic [9:0]       row_words;
  logic             first_done;
  logic [9:0]       start_left;
  logic [7:0]       start_addr;
  logic             fetch_advance;

  logic [63:0]      current_word;
  logic             word_valid;
  logic             empty_retire;
  logic             walk_ready;
  logic             step;
  logic [2:0]       pair_index;
  logic [11:0]      pairs_left;
  logic [8:0]       location;
  logic [7:0]       pair;
  logic [3:0]       weight;
  logic [3:0]       run;
  logic             nonzero;
  logic [8:0]       target;
  logic [9:0]       stepped;
  logic             last_pair;
  logic             consume;
  logic             event_pop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign row_first_word[e] = entry_data[e][31:24];
    assign row_first_pair[e] = entry_data[e][34:32];
    assign row_pairs[e] = entry_data[e][46:35];
    assign row_nonempty[e] = entry_data[e][47];
    assign row_fits[e] = entry_data[e][48];
    assign row_single[e] = entry_data[e][49];
    assign entry_row[e] = entry_data[e][7:0];
  end

  // Head of the FIFO
  assign head_slot = head[INDEX-1:0];
  assign head_present = head != tail;
  assign head_kind = entry_kind[head_slot];
  assign head_event = head_present && head_kind == CMD_EVENT;
  assign head_pointer_ready = head_event && head != prefetch && !(raw_pointer && raw_slot == head_slot);
  assign head_data = entry_data[head_slot];
  assign head_payload = head_data[15:8];
  assign head_base = head_data[22:16];

  // Weight load and readback run alone at the head
  assign readback_ready = head_present && head_kind == CMD_WREAD;
  assign readback_issue = readback_ready && readback_grant;
  assign weight_execute = (head_present && head_kind == CMD_WLOAD) || readback_issue;

  // Pointer stream passes state commands and stops at weight commands
  assign prefetch_slot = prefetch[INDEX-1:0];
  assign prefetch_present = prefetch != tail;
  assign prefetch_kind = entry_kind[prefetch_slot];
  assign prefetch_row = entry_row[prefetch_slot];
  assign prefetch_event = prefetch_present && prefetch_kind == CMD_EVENT;
  assign prefetch_pass = prefetch_present && (prefetch_kind == CMD_FIRE || prefetch_kind == CMD_SLOAD || prefetch_kind == CMD_SREAD);

  // Select the half of the pointer word in flight
  assign raw_row_pointer = raw_half ? bank_rdata[63:32] : bank_rdata[31:0];
  assign raw_first_word = raw_row_pointer[7:0];
  assign raw_first_pair = raw_row_pointer[10:8];
  assign raw_pairs = raw_row_pointer[27:16];
  assign raw_nonempty = raw_pairs != 12'd0;

  // Flag short rows, so that the word stream and the walk test registers
  assign raw_first_span = {1'b0, raw_pairs[3:0]} + {2'b00, raw_first_pair};
  assign raw_fits = raw_pairs[11:4] == 8'd0 && raw_first_span <= 5'd8;
  assign raw_single = raw_pairs == 12'd1;

  // Word stream follows the pointer stream
  assign fetch_slot = fetch[INDEX-1:0];
  assign fetch_present = fetch != prefetch;
  assign fetch_event = fetch_present && entry_kind[fetch_slot] == CMD_EVENT;
  assign fetch_raw = raw_pointer && raw_slot == fetch_slot;
  assign fetch_start = fetch_event && !fetch_raw && !fetch_row;

  // Reserve a buffer slot for every word in flight
  assign slot_free = word_count == 2'd0 || (word_count == 2'd1 && !raw_word);

  // Issue the first word from the pointer in flight, to keep the event latency
  assign bypass_issue = fetch_event && fetch_raw && raw_nonempty && slot_free;
  assign first_issue = fetch_start && row_nonempty[fetch_slot] && !fetch_first_done && slot_free;
  assign row_issue = fetch_row && slot_free;
  assign word_issue = bypass_issue || first_issue || row_issue;

  always_comb begin
    if (bypass_issue) begin
      word_addr = raw_first_word;
    end else if (first_issue) begin
      word_addr = row_first_word[fetch_slot];
    end else begin
      word_addr = fetch_addr;
    end
  end

  // Read a row pointer when no word needs the port
  assign pointer_issue = prefetch_event && !word_issue;

  // Drive the bank
  assign bank_enable = weight_execute || word_issue || pointer_issue;
  assign bank_write = weight_execute && !readback_issue;
  assign bank_wdata = head_data;

  assign bank_addr = weight_execute ? entry_addr[head_slot] : (word_issue ? word_addr : {1'b0, prefetch_row[7:1]});

  // Count the words of a row from its stored pointer
  assign row_span = {1'b0, row_pairs[fetch_slot]} + {10'd0, row_first_pair[fetch_slot]} + 13'd7;
  assign row_words = row_span[12:3];
  assign first_done = fetch_first_done || first_issue;
  assign start_left = row_words - {9'd0, first_done};
  assign start_addr = row_first_word[fetch_slot] + {7'd0, first_done};

  // Leave the entry once its last word is issued
  assign fetch_pass = fetch_present && !fetch_event;
  always_comb begin
    if (fetch_start) begin
      fetch_advance = !row_nonempty[fetch_slot] || (first_done && row_fits[fetch_slot]);
    end else if (fetch_row) begin
      fetch_advance = row_issue && fetch_left == 10'd1;
    end else begin
      fetch_advance = fetch_pass;
    end
  end

  // Note the row pointer into its entry
  assign note = raw_pointer;
  assign note_slot = raw_slot;
  assign note_fields = {raw_single, raw_fits, raw_nonempty, raw_pairs, raw_first_pair, raw_first_word};

  // Pointer stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch <= '0;
      raw_pointer <= 1'b0;
    end else begin
      if (pop && prefetch == head) begin
        prefetch <= head + 1'b1;
      end else if (pointer_issue || prefetch_pass) begin
        prefetch <= prefetch + 1'b1;
      end
      raw_pointer <= pointer_issue;
    end
  end

  always_ff @(posedge clk) begin
    raw_slot <= prefetch_slot;
    raw_half <= prefetch_row[0];
  end

  // Word stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= '0;
      fetch_row <= 1'b0;
      fetch_first_done <= 1'b0;
      raw_word <= 1'b0;
    end else begin
      if (pop && fetch == head) begin
        fetch <= head + 1'b1;
      end else if (fetch_advance) begin
        fetch <= fetch + 1'b1;
      end
      if (fetch_start) begin
        fetch_row <= !fetch_advance;
      end else if (fetch_advance) begin
        fetch_row <= 1'b0;
      end
      if (bypass_issue) begin
        fetch_first_done <= 1'b1;
      end else if (fetch_start) begin
        fetch_first_done <= 1'b0;
      end
      raw_word <= word_issue;
    end
  end

  // Start a row or step it. The two never meet, since a start needs fetch_row
  // low and a step needs it high. Each gate of the generator takes the free
  // clock and ANDs the lane's enable into its own, so that no gate sits below
  // the lane's gate and the tree is balanced on one level.
  nc_clock_gate u_fetch_gate (
    .clk         (free_clk),
    .enable      (lane_active && (fetch_start || row_issue)),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (fetch_start) begin
      fetch_addr <= start_addr;
      fetch_left <= start_left;
    end else begin
      fetch_addr <= fetch_addr + 8'd1;
      fetch_left <= fetch_left - 10'd1;
    end
  end

  // Word buffer
  assign word_valid = word_count != 2'd0;
  assign current_word = word_buffer[word_head];

  // Gate each word, which loads only with the read that lands in it
  for (genvar w = 0; w < 2; w++) begin : g_word
    logic word_clk;

    nc_clock_gate u_word_gate (
      .clk         (free_clk),
      .enable      (lane_active && raw_word && (word_head ^ word_count[0]) == 1'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_buffer[w] <= bank_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_head <= 1'b0;
      word_count <= 2'd0;
    end else begin
      word_head <= word_head ^ consume;
      word_count <= word_count + {1'b0, raw_word} - {1'b0, consume};
    end
  end

  // Walk the row at the head, one pair a cycle
  assign empty_retire = !walk_active && head_pointer_ready && !row_nonempty[head_slot];
  assign walk_ready = walk_active || (head_pointer_ready && row_nonempty[head_slot]);
  assign step = walk_ready && word_valid;

  assign pair_index = walk_active ? walk_pair : row_first_pair[head_slot];
  assign pairs_left = walk_active ? walk_left : row_pairs[head_slot];
  assign location = walk_active ? walk_location : {head_base, 2'b00};

  assign pair = current_word[pair_index*8 +: 8];
  assign weight = pair[7:4];
  assign run = pair[3:0];
  assign nonzero = weight != 4'd0;
  assign target = location + {5'd0, run};
  assign last_pair = walk_active ? walk_last : row_single[head_slot];

  // Add the run and the updated neuron in one carry chain
  assign stepped = {location, nonzero} + {5'd0, run, nonzero};
  assign consume = step && (pair_index == 3'd7 || last_pair);
  assign event_pop = (step && last_pair) || empty_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
    end else if (step) begin
      walk_active <= !last_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      walk_pair <= pair_index + 3'd1;
      walk_left <= pairs_left - 12'd1;
      walk_last <= pairs_left == 12'd2;
      walk_location <= stepped[9:1];
    end
  end

  assign pop = event_pop || weight_execute;

  // Decoded pair to the accumulator
  assign pair_valid = step;
  assign update_valid = step && nonzero;
  assign update_location = target;
  assign update_weight = weight;
  assign update_payload = head_payload;

endmodule
