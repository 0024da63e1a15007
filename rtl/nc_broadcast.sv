// Event broadcast

module nc_broadcast
  import nc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             event_valid,
  input  logic             event_fire,
  input  logic [27:0]      event_op,
  output logic             event_take,

  input  logic             load_valid,
  input  logic [2:0]       load_kind,
  input  logic [1:0]       load_cluster,
  input  logic [2:0]       load_lane,
  input  logic [7:0]       load_addr,
  input  logic [63:0]      load_data,
  output logic             load_take,

  output logic             table_enable,
  output logic             table_write_enable,
  output logic [5:0]       table_address,
  output logic [27:0]      table_write_data,
  input  logic [27:0]      table_read_data,

  input  logic             access_request,
  input  logic             access_write,
  input  logic [5:0]       access_index,
  input  logic [27:0]      access_write_data,
  output logic             access_done,
  output logic [27:0]      access_read_data,

  output logic [3:0]       cmd_valid,
  output logic [3:0][2:0]  cmd_kind,
  output logic [3:0][2:0]  cmd_lane,
  output logic [3:0][7:0]  cmd_addr,
  output logic [3:0][63:0] cmd_data,
  input  logic [3:0]       cmd_credit,
  input  logic [3:0]       cluster_idle,

  output logic             event_issued,
  output logic             event_dropped,
  output logic [1:0]       event_error,
  output logic             lookup_empty,
  output logic             commands_done
);

  // Register idle and the credit returns alike, so that a fire sees them consistently
  logic [3:0] credit_return;
  logic [3:0] idle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'b0000;
      idle_seen <= 4'b0000;
    end else begin
      credit_return <= cmd_credit;
      idle_seen <= cluster_idle;
    end
  end

  // Descriptor lookup
  logic        fire_second;
  logic        pending_valid;
  logic        pending_params;
  logic        pending_fire;
  logic [27:0] pending_op;
  logic        access_pending;
  logic [2:0]  issue_used;
  logic        lookup_room;
  logic        lookup;

  // Leave room for the read in flight, so the issue queue never overflows
  assign lookup_room = issue_used + {2'd0, pending_valid & !pending_params} <= 3'd2;
  assign lookup = event_valid & !access_request & lookup_room;
  assign event_take = lookup & (!event_fire | fire_second);

  // A register access takes the table first. A fire reads entry 2L+1, then 2L.
  assign table_enable = access_request | lookup;
  assign table_write_enable = access_request & access_write;
  assign table_address = access_request ? access_index : {event_op[26:22], event_fire & !fire_second};
  assign table_write_data = access_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_second <= 1'b0;
      pending_valid <= 1'b0;
      access_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (lookup && event_fire) begin
        fire_second <= !fire_second;
      end
      pending_valid <= lookup;
      access_pending <= access_request;
      access_done <= access_pending;
    end
  end

  logic pending_clk;

  nc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_params <= event_fire & !fire_second;
    pending_fire <= event_fire;
    pending_op <= event_op;
  end

  // Keep a fire's first entry and the register port's read word
  logic [26:0] params_hold;
  logic        params_load;
  logic        params_clk;
  logic        access_clk;

  assign params_load = pending_valid & pending_params;

  nc_clock_gate u_params_gate (
    .clk         (clk),
    .enable      (params_load),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  nc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_pending),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge params_clk) begin
    params_hold <= table_read_data[26:0];
  end

  always_ff @(posedge access_clk) begin
    access_read_data <= table_read_data;
  end

  // Issue queue of looked-up operations, a head register with two entries behind it
  logic        head_valid;
  logic        head_fire;
  logic [27:0] head_op;
  logic [23:0] head_entry;
  logic [26:0] head_params;
  logic        waiting_fire   [2];
  logic [27:0] waiting_op     [2];
  logic [23:0] waiting_entry  [2];
  logic [26:0] waiting_params [2];
  logic        waiting_write_ptr;
  logic        waiting_read_ptr;
  logic [1:0]  waiting_used;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        waiting_push;
  logic        waiting_pull;

  assign push = pending_valid & !pending_params;
  assign head_load = !head_valid | pop;
  assign waiting_pull = head_load && waiting_used != 2'd0;
  assign waiting_push = push && !(head_load && waiting_used == 2'd0);
  assign issue_used = {2'd0, head_valid} + {1'b0, waiting_used};

  // Gate each waiting entry on its own write
  for (genvar k = 0; k < 2; k++) begin : g_waiting
    logic        write;
    logic        entry_clk;
    logic        fire;
    logic [27:0] op;
    logic [23:0] entry;
    logic [26:0] params;

    assign write = push && waiting_used != 2'd2 && waiting_write_ptr == 1'(k);

    nc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fire <= pending_fire;
      op <= pending_op;
      entry <= table_read_data[23:0];
      params <= params_hold;
    end

    assign waiting_fire[k] = fire;
    assign waiting_op[k] = op;
    assign waiting_entry[k] = entry;
    assign waiting_params[k] = params;
  end

  // Gate the issue head, which loads from a waiting entry or from the lookup
  logic head_clk;

  nc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (waiting_pull) begin
      head_fire <= waiting_fire[waiting_read_ptr];
      head_op <= waiting_op[waiting_read_ptr];
      head_entry <= waiting_entry[waiting_read_ptr];
      head_params <= waiting_params[waiting_read_ptr];
    end else begin
      head_fire <= pending_fire;
      head_op <= pending_op;
      head_entry <= table_read_data[23:0];
      head_params <= params_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      waiting_write_ptr <= 1'b0;
      waiting_read_ptr <= 1'b0;
      waiting_used <= 2'd0;
    end else begin
      if (head_load) begin
        head_valid <= waiting_used != 2'd0 || push;
      end
      if (waiting_push) begin
        waiting_write_ptr <= !waiting_write_ptr;
      end
      if (waiting_pull) begin
        waiting_read_ptr <= !waiting_read_ptr;
      end
      waiting_used <= waiting_used + {1'b0, waiting_push} - {1'b0, waiting_pull};
    end
  end

  // Head fields
  logic [5:0]  head_layer;
  logic [13:0] head_input;
  logic [7:0]  head_payload;
  logic        layer_valid;
  logic [7:0]  row_base;
  logic [7:0]  input_count;
  logic [6:0]  state_base;
  logic [6:0]  last_word;
  logic [3:0]  leak;
  logic [15:0] threshold;

  assign head_layer = head_op[27:22];
  assign head_input = head_op[21:8];
  assign head_payload = head_op[7:0];
  assign layer_valid = head_entry[0];
  assign row_base = head_entry[8:1];
  assign input_count = head_entry[16:9];
  assign state_base = head_entry[23:17];
  assign last_word = head_params[6:0];
  assign leak = head_params[10:7];
  assign threshold = head_params[26:11];

  // Drop checks
  logic layer_bad;
  logic input_bad;
  logic head_bad;

  assign layer_bad = head_layer[5] | !layer_valid;
  assign input_bad = head_input[13:8] != 6'd0 || head_input[7:0] >= input_count;
  assign head_bad = layer_bad | (!head_fire & input_bad);

  // Credits
  logic [2:0] credits [4];
  logic [3:0] credit_left;
  logic [3:0] credit_full;
  logic       fire_ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      credit_left[c] = credits[c] != 3'd0;
      credit_full[c] = credits[c] == 3'(CMD_CREDITS);
    end
  end

  assign fire_ready = &credit_full & &idle_seen;

  // Round robin between the channels
  // The channel whose turn it is waits for its own resources, so neither channel starves and a selected fire blocks both.
  logic turn;
  logic event_ready;
  logic event_go;
  logic load_ready;
  logic load_go;
  logic event_issue;
  logic event_selected;
  logic [3:0] send;

  assign event_ready = head_valid & (head_bad | (head_fire ? fire_ready : &credit_left));
  assign load_ready = load_valid & credit_left[load_cluster];
  assign event_go = event_ready & (!turn | !load_valid);
  assign load_go = load_ready & (turn | !head_valid);
  assign event_issue = event_go & !head_bad;
  assign event_selected = head_valid & (!turn | !load_valid);
  assign pop = event_go;
  assign load_take = load_go;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      send[c] = event_issue | (load_go && load_cluster == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        credits[c] <= 3'(CMD_CREDITS);
      end
    end else begin
      if (event_go) begin
        turn <= 1'b1;
      end else if (load_go) begin
        turn <= 1'b0;
      end
      for (int c = 0; c < 4; c++) begin
        credits[c] <= credits[c] - {2'd0, send[c]} + {2'd0, credit_return[c]};
      end
    end
  end

  // Command fields
  logic [7:0]  row_index;
  logic [63:0] event_data;
  logic [63:0] fire_data;
  logic [2:0]  next_kind;
  logic [2:0]  next_lane;
  logic [7:0]  next_addr;
  logic [63:0] next_data;

  assign row_index = row_base + head_input[7:0];
  assign event_data = {41'd0, state_base, head_payload, row_index};
  assign fire_data = {24'd0, head_layer, threshold, leak, last_word, state_base};

  always_comb begin
    if (event_selected) begin
      next_kind = head_fire ? CMD_FIRE : CMD_EVENT;
      next_lane = 3'd0;
      next_addr = 8'd0;
      next_data = head_fire ? fire_data : event_data;
    end else begin
      next_kind = load_kind;
      next_lane = load_lane;
      next_addr = load_addr;
      next_data = load_data;
    end
  end

  // Command registers, one copy for each cluster so that each can be placed near it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'b0000;
    end else begin
      cmd_valid <= send;
    end
  end

  // Each copy loads only with a command for its own cluster, which also keeps synthesis from merging them
  for (genvar c = 0; c < 4; c++) begin : g_command
    logic        copy_clk;
    logic [2:0]  kind;
    logic [2:0]  lane;
    logic [7:0]  addr;
    logic [63:0] data;

    nc_clock_gate u_gate (
      .clk         (clk),
      .enable      (send[c]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      kind <= next_kind;
      lane <= next_lane;
      addr <= next_addr;
      data <= next_data;
    end

    assign cmd_kind[c] = kind;
    assign cmd_lane[c] = lane;
    assign cmd_addr[c] = addr;
    assign cmd_data[c] = data;
  end

  // Counter and error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_issued <= 1'b0;
      event_dropped <= 1'b0;
      event_error <= 2'b00;
    end else begin
      event_issued <= event_issue & !head_fire;
      event_dropped <= event_go & head_bad & !head_fire;
      event_error[0] <= event_go & layer_bad;
      event_error[1] <= event_go & !layer_bad & !head_fire & input_bad;
    end
  end

  assign lookup_empty = !pending_valid && !head_valid;
  assign commands_done = fire_ready;

endmodule
