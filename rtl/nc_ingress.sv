// Mesh ingress

module nc_ingress
  import nc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic         scan_en,

  input  logic         mesh_in_valid,
  input  logic         mesh_in_vc,
  input  logic [127:0] mesh_in_flit,
  output logic [1:0]   mesh_in_credit,

  output logic         queue_read_enable,
  output logic [5:0]   queue_read_address,
  input  logic [63:0]  queue_read_data,
  output logic         queue_write_enable,
  output logic [5:0]   queue_write_address,
  output logic [63:0]  queue_write_data,

  output logic         event_valid,
  output logic         event_fire,
  output logic [27:0]  event_op,
  input  logic         event_take,

  output logic         load_valid,
  output logic [2:0]   load_kind,
  output logic [1:0]   load_cluster,
  output logic [2:0]   load_lane,
  output logic [7:0]   load_addr,
  output logic [63:0]  load_data,
  input  logic         load_take,

  output logic         event_path_empty,
  output logic         load_path_empty,
  output logic [1:0]   flit_error
);

  // Port register
  logic         flit_valid;
  logic         flit_vc;
  logic [3:0]   flit_type;
  logic [2:0]   flit_count;
  logic [111:0] flit_body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= mesh_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_vc <= mesh_in_vc;
    flit_type <= mesh_in_flit[127:124];
    flit_count <= mesh_in_flit[114:112];
    flit_body <= mesh_in_flit[111:0];
  end

  // Flit check
  logic accepted;
  logic is_events;
  logic is_fire;
  logic is_load;
  logic count_ok;
  logic event_flit;
  logic load_flit;
  logic bad_event_flit;
  logic bad_load_flit;

  assign accepted = flit_valid & running;
  assign is_events = flit_type == 4'd1;
  assign is_fire = flit_type == 4'd2;
  assign is_load = flit_type[3:2] == 2'b01;
  assign count_ok = flit_count != 3'd0 && flit_count <= 3'd4;
  assign event_flit = accepted & !flit_vc & (is_fire | (is_events & count_ok));
  assign load_flit = accepted & flit_vc & is_load;
  assign bad_event_flit = accepted & !flit_vc & !(is_fire | (is_events & count_ok));
  assign bad_load_flit = accepted & flit_vc & !is_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_error <= 2'b00;
    end else begin
      flit_error <= {bad_load_flit, bad_event_flit};
    end
  end

  // Channel 0 staging, a head register with three entries behind it
  // A flit sent without a credit finds no free entry and is lost.
  logic         stage_valid;
  logic         stage_fire;
  logic         stage_skip;
  logic [2:0]   stage_count;
  logic [111:0] stage_events;
  logic         backlog_fire   [3];
  logic [2:0]   backlog_count  [3];
  logic [111:0] backlog_events [3];
  logic [1:0]   backlog_write_ptr;
  logic [1:0]   backlog_read_ptr;
  logic [1:0]   backlog_used;
  logic         stage_pop;

  // Event queue pointers
  logic [5:0]   queue_write_ptr;
  logic [5:0]   queue_read_ptr;
  logic [6:0]   queue_used;
  logic         read_pending;

  // Queue words waiting for the head register
  logic [57:0]  word0;
  logic [57:0]  word1;
  logic [57:0]  word_in;
  logic         word0_valid;
  logic         word1_valid;
  logic         word_index;

  // Bypass when nothing older is queued
  logic head_free;
  logic chain_empty;
  logic bypass;
  logic bypass_whole;

  assign head_free = !event_valid | event_take;
  assign chain_empty = !stage_valid && queue_used == 7'd0 && !read_pending && !word0_valid;
  assign bypass = event_flit & chain_empty & head_free;
  assign bypass_whole = bypass & (is_fire | flit_count == 3'd1);

  // Staged form of the flit
  logic [111:0] entry_events;
  logic         stage_push;
  logic         stage_load;
  logic         backlog_push;
  logic         backlog_pull;

  assign entry_events = is_fire ? {84'd0, flit_body[5:0], 22'd0} : flit_body;
  assign stage_push = event_flit & !bypass_whole;
  assign stage_load = !stage_valid | stage_pop;
  assign backlog_pull = stage_load && backlog_used != 2'd0;
  assign backlog_push = stage_push && !(stage_load && backlog_used == 2'd0) && backlog_used != 2'd3;

  // Gate each backlog entry on its own write
  for (genvar k = 0; k < 3; k++) begin : g_backlog
    logic         write;
    logic         entry_clk;
    logic         fire;
    logic [2:0]   count;
    logic [111:0] events;

    assign write = flit_valid && !flit_vc && backlog_used != 2'd3 && backlog_write_ptr == 2'(k);

    nc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fire <= is_fire;
      count <= flit_count;
      events <= entry_events;
    end

    assign backlog_fire[k] = fire;
    assign backlog_count[k] = count;
    assign backlog_events[k] = events;
  end

  // Gate the head register, which loads from the backlog or from the port
  logic stage_clk;

  nc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (backlog_pull) begin
      stage_fire <= backlog_fire[backlog_read_ptr];
      stage_skip <= 1'b0;
      stage_count <= backlog_count[backlog_read_ptr];
      stage_events <= backlog_events[backlog_read_ptr];
    end else begin
      stage_fire <= is_fire;
      stage_skip <= bypass;
      stage_count <= bypass ? flit_count - 3'd1 : flit_count;
      stage_events <= entry_events;
    end
  end

  // Move the staged flit into the queue, one word a cycle
  // A flit whose first event went by the bypass skips that event, and its count already leaves it out.
  logic        two_words;
  logic        second_word;
  logic        queue_room;
  logic        room_one;
  logic        room_two;
  logic [27:0] event_0;
  logic [27:0] event_1;
  logic [27:0] event_2;
  logic [27:0] event_3;

  assign two_words = !stage_fire && stage_count > 3'd2;
  assign queue_room = second_word || (two_words ? room_two : room_one);
  assign queue_write_enable = stage_valid && queue_room;
  assign queue_write_address = queue_write_ptr;
  assign stage_pop = queue_write_enable & (second_word | !two_words);
  assign event_0 = stage_skip ? stage_events[55:28] : stage_events[27:0];
  assign event_1 = stage_skip ? stage_events[83:56] : stage_events[55:28];
  assign event_2 = stage_skip ? stage_events[111:84] : stage_events[83:56];
  assign event_3 = stage_skip ? 28'd0 : stage_events[111:84];

  always_comb begin
    if (second_word) begin
      queue_write_data = {1'b0, stage_count == 3'd4, 6'd0, event_3, event_2};
    end else begin
      queue_write_data = {stage_fire, !stage_fire && stage_count >= 3'd2, 6'd0, event_1, event_0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      backlog_write_ptr <= 2'd0;
      backlog_read_ptr <= 2'd0;
      backlog_used <= 2'd0;
      second_word <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= backlog_used != 2'd0 || stage_push;
      end
      if (backlog_push) begin
        backlog_write_ptr <= backlog_write_ptr == 2'd2 ? 2'd0 : backlog_write_ptr + 2'd1;
      end
      if (backlog_pull) begin
        backlog_read_ptr <= backlog_read_ptr == 2'd2 ? 2'd0 : backlog_read_ptr + 2'd1;
      end
      backlog_used <= backlog_used + {1'b0, backlog_push} - {1'b0, backlog_pull};
      second_word <= queue_write_enable & !second_word & two_words;
    end
  end

  // Read the queue while the word registers have room
  assign queue_read_enable = queue_used != 7'd0 && !word1_valid && !(word0_valid && read_pending);
  assign queue_read_address = queue_read_ptr;

  // Keep the room flags in registers, ahead of the write decision
  logic [6:0] queue_used_next;

  assign queue_used_next = queue_used + {6'd0, queue_write_enable} - {6'd0, queue_read_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= 6'd0;
      queue_read_ptr <= 6'd0;
      queue_used <= 7'd0;
      room_one <= 1'b1;
      room_two <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      room_one <= queue_used_next <= 7'd63;
      room_two <= queue_used_next <= 7'd62;
      if (queue_write_enable) begin
        queue_write_ptr <= queue_write_ptr + 6'd1;
      end
      if (queue_read_enable) begin
        queue_read_ptr <= queue_read_ptr + 6'd1;
      end
      queue_used <= queue_used_next;
      read_pending <= queue_read_enable;
    end
  end

  // Hand the words out one operation at a time
  logic take_word;
  logic word_last;
  logic pop_word;

  assign word_in = {queue_read_data[63:62], queue_read_data[55:0]};
  assign take_word = head_free & word0_valid;
  assign word_last = word0[57] | !word0[56] | word_index;
  assign pop_word = take_word & word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
      word_index <= 1'b0;
    end else begin
      if (pop_word) begin
        word0_valid <= word1_valid | read_pending;
        word1_valid <= word1_valid & read_pending;
        word_index <= 1'b0;
      end else begin
        if (read_pending) begin
          word0_valid <= 1'b1;
          word1_valid <= word0_valid;
        end
        if (take_word) begin
          word_index <= 1'b1;
        end
      end
    end
  end

  // Gate each word register on its own load
  logic word0_load;
  logic word1_load;
  logic word0_clk;
  logic word1_clk;

  assign word0_load = pop_word ? (word1_valid | read_pending) : (read_pending & !word0_valid);
  assign word1_load = pop_word ? (word1_valid & read_pending) : (read_pending & word0_valid);

  nc_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (word0_load),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  nc_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (word1_load),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0 <= (pop_word && word1_valid) ? word1 : word_in;
  end

  always_ff @(posedge word1_clk) begin
    word1 <= word_in;
  end

  // Head register, looked up by the broadcast
  logic event_load;
  logic event_clk;

  assign event_load = take_word | bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (head_free) begin
      event_valid <= word0_valid | bypass;
    end
  end

  nc_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (take_word) begin
      event_fire <= word0[57];
      event_op <= word_index ? word0[55:28] : word0[27:0];
    end else begin
      event_fire <= is_fire;
      event_op <= is_fire ? {flit_body[5:0], 22'd0} : flit_body[27:0];
    end
  end

  // Channel 1 buffer, a head register with seven entries behind it
  logic [1:0]  load_type;
  logic [1:0]  spare_type   [7];
  logic [1:0]  spare_target [7];
  logic [2:0]  spare_lane   [7];
  logic [7:0]  spare_word   [7];
  logic [63:0] spare_value  [7];
  logic [2:0]  spare_write_ptr;
  logic [2:0]  spare_read_ptr;
  logic [2:0]  spare_used;
  logic        load_load;
  logic        spare_push;
  logic        spare_pull;

  // State words are seven bits, and readback carries no data
  logic [7:0]  entry_word;
  logic [63:0] entry_value;

  assign entry_word = {flit_body[71] & !flit_type[0], flit_body[70:64]};
  assign entry_value = flit_type[1] ? 64'd0 : flit_body[63:0];
  assign load_load = !load_valid | load_take;
  assign spare_pull = load_load && spare_used != 3'd0;
  assign spare_push = load_flit && !(load_load && spare_used == 3'd0) && spare_used != 3'd7;

  // Gate each spare entry on its own write
  for (genvar k = 0; k < 7; k++) begin : g_spare
    logic        write;
    logic        entry_clk;
    logic [1:0]  kind;
    logic [1:0]  target;
    logic [2:0]  lane;
    logic [7:0]  word;
    logic [63:0] value;

    assign write = flit_valid && flit_vc && spare_used != 3'd7 && spare_write_ptr == 3'(k);

    nc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind <= flit_type[1:0];
      target <= flit_body[76:75];
      lane <= flit_body[74:72];
      word <= entry_word;
      value <= entry_value;
    end

    assign spare_type[k] = kind;
    assign spare_target[k] = target;
    assign spare_lane[k] = lane;
    assign spare_word[k] = word;
    assign spare_value[k] = value;
  end

  always_ff @(posedge clk) begin
    if (spare_pull) begin
      load_type <= spare_type[spare_read_ptr];
      load_cluster <= spare_target[spare_read_ptr];
      load_lane <= spare_lane[spare_read_ptr];
      load_addr <= spare_word[spare_read_ptr];
      load_data <= spare_value[spare_read_ptr];
    end else if (load_load) begin
      load_type <= flit_type[1:0];
      load_cluster <= flit_body[76:75];
      load_lane <= flit_body[74:72];
      load_addr <= entry_word;
      load_data <= entry_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      spare_write_ptr <= 3'd0;
      spare_read_ptr <= 3'd0;
      spare_used <= 3'd0;
    end else begin
      if (load_load) begin
        load_valid <= spare_used != 3'd0 || load_flit;
      end
      if (spare_push) begin
        spare_write_ptr <= spare_write_ptr == 3'd6 ? 3'd0 : spare_write_ptr + 3'd1;
      end
      if (spare_pull) begin
        spare_read_ptr <= spare_read_ptr == 3'd6 ? 3'd0 : spare_read_ptr + 3'd1;
      end
      spare_used <= spare_used + {2'd0, spare_push} - {2'd0, spare_pull};
    end
  end

  always_comb begin
    case (load_type)
      2'd0: load_kind = CMD_WLOAD;
      2'd1: load_kind = CMD_SLOAD;
      2'd2: load_kind = CMD_WREAD;
      default: load_kind = CMD_SREAD;
    endcase
  end

  // Credits owed to the router, the initial ones from reset
  logic [2:0] owed_events;
  logic [3:0] owed_loads;
  logic       event_credit;
  logic       load_credit;
  logic [1:0] event_freed;
  logic [1:0] load_freed;

  assign event_credit = running && owed_events != 3'd0;
  assign load_credit = running && owed_loads != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_freed <= 2'b00;
      load_freed <= 2'b00;
      owed_events <= 3'd4;
      owed_loads <= 4'd8;
      mesh_in_credit <= 2'b00;
    end else begin
      event_freed <= {bad_event_flit | bypass_whole, stage_pop};
      load_freed <= {bad_load_flit, load_take};
      owed_events <= owed_events + {2'd0, event_freed[1]} + {2'd0, event_freed[0]} - {2'd0, event_credit};
      owed_loads <= owed_loads + {3'd0, load_freed[1]} + {3'd0, load_freed[0]} - {3'd0, load_credit};
      mesh_in_credit <= {load_credit, event_credit};
    end
  end

  // Status
  assign event_path_empty = chain_empty & !event_valid;
  assign load_path_empty = !load_valid;

endmodule
