// Enable duty monitors

module gate_duty_counter #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] enable
);

  real from_ns = 0.0;
  real to_ns = 1.0e12;
  longint cycles = 0;
  longint set[WIDTH];

  initial begin
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
    for (int i = 0; i < WIDTH; i++) set[i] = 0;
  end

  // Count on the ungated clock, inside the window
  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      for (int i = 0; i < WIDTH; i++) if (enable[i] === 1'b1) set[i]++;
    end
  end

  final begin
    for (int i = 0; i < WIDTH; i++) $display("duty %m %s %0d %0d %0d", NAME, i, set[i], cycles);
  end

endmodule

module gate_duty_lane
  import nc_pkg::*;
(
  input logic       clk,
  input logic       lane_gate,
  input logic       push,
  input logic [2:0] tail,
  input logic       note,
  input logic [1:0] note_slot,
  input logic       raw_word,
  input logic       word_head,
  input logic [1:0] word_count,
  input logic       fetch_load,
  input logic       step,
  input logic       fire_start,
  input logic       fire_read
);

  logic [3:0] entry_push;
  logic [3:0] entry_note;
  logic [1:0] word_load;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign entry_push[e] = push && tail[1:0] == 2'(e);
    assign entry_note[e] = entry_push[e] || (note && note_slot == 2'(e));
  end

  for (genvar w = 0; w < 2; w++) begin : g_word
    assign word_load[w] = raw_word && (word_head ^ word_count[0]) == 1'(w);
  end

  gate_duty_counter #("lane_gate", 1) u_lane_gate (clk, lane_gate);
  gate_duty_counter #("fifo_push", 4) u_fifo_push (clk, entry_push);
  gate_duty_counter #("fifo_note", 4) u_fifo_note (clk, entry_note);
  gate_duty_counter #("word_buffer", 2) u_word_buffer (clk, word_load);
  gate_duty_counter #("fetch_count", 1) u_fetch_count (clk, fetch_load);
  gate_duty_counter #("walk", 1) u_walk (clk, step);
  gate_duty_counter #("fire_operands", 1) u_fire_operands (clk, fire_start);
  gate_duty_counter #("fire_addr", 1) u_fire_addr (clk, fire_start || fire_read);

endmodule

module gate_duty_packer (
  input logic       clk,
  input logic       gather_valid,
  input logic [2:0] buffer_tail,
  input logic       flight,
  input logic       granted,
  input logic       send,
  input logic       fire_seen,
  input logic       any_spike
);

  logic [6:0] entry_load;

  for (genvar e = 0; e < 7; e++) begin : g_entry
    assign entry_load[e] = gather_valid && buffer_tail == 3'(e);
  end

  gate_duty_counter #("packer_buffer", 7) u_packer_buffer (clk, entry_load);
  gate_duty_counter #("hold_data", 1) u_hold_data (clk, flight);
  gate_duty_counter #("hold_address", 1) u_hold_address (clk, granted);
  gate_duty_counter #("up_record", 1) u_up_record (clk, send);
  gate_duty_counter #("record_layer", 1) u_record_layer (clk, fire_seen);
  gate_duty_counter #("record_word", 1) u_record_word (clk, fire_seen || any_spike);

endmodule

// Attach to every lane and packer, on the cluster clock
bind nc_lane gate_duty_lane u_gate_duty (
  .clk        (clk),
  .lane_gate  (!rst_n || accept || busy),
  .push       (accept),
  .tail       (tail),
  .note       (note),
  .note_slot  (note_slot),
  .raw_word   (u_agu.raw_word),
  .word_head  (u_agu.word_head),
  .word_count (u_agu.word_count),
  .fetch_load (u_agu.fetch_start || u_agu.row_issue),
  .step       (u_agu.step),
  .fire_start (u_acc.fire_start),
  .fire_read  (u_acc.fire_read)
);

bind nc_spike_packer gate_duty_packer u_gate_duty (
  .clk          (clk),
  .gather_valid (gather_valid),
  .buffer_tail  (buffer_tail),
  .flight       (flight),
  .granted      (granted),
  .send         (!rst_n || send_spike || send_readback),
  .fire_seen    (fire_seen),
  .any_spike    (any_spike)
);
