// Neuron lane

module nc_lane
  import nc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Command from the spine
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_kind,
  input  logic [2:0]  cmd_lane,
  input  logic [7:0]  cmd_addr,
  input  logic [63:0] cmd_data,
  output logic        pop,
  output logic        skip,
  output logic        busy,

  // Fire walk
  input  logic        walk_stop,
  output logic        spike_valid,
  output logic [3:0]  spike_mask,

  // Readback
  output logic        readback_request,
  output logic        readback_bank,
  output logic [7:0]  readback_addr,
  input  logic        readback_grant,
  output logic [63:0] readback_data
);

  localparam int DEPTH = CMD_CREDITS;
  localparam int INDEX = $clog2(DEPTH);
  localparam int WIDTH = 75;

  logic                        gated_clk;
  logic                        lane_command;
  logic                        accept;
  logic                        lane_active;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0][2:0]       entry_kind;
  logic [DEPTH-1:0][7:0]       entry_addr;
  logic [DEPTH-1:0][63:0]      entry_data;
  logic [INDEX:0]              head;
  logic [INDEX:0]              tail;
  logic [INDEX-1:0]            head_slot;
  logic                        head_present;
  logic [2:0]                  head_kind;
  logic [7:0]                  head_addr;
  logic [63:0]                 head_data;

  logic                        agu_pop;
  logic                        acc_pop;
  logic                        acc_busy;

  logic                        note;
  logic [INDEX-1:0]            note_slot;
  logic [25:0]                 note_fields;

  logic                        weight_ready;
  logic                        state_ready;
  logic                        state_readback;
  logic                        weight_flight;
  logic                        state_flight;

  logic                        pair_valid;
  logic                        update_valid;
  logic [8:0]                  update_location;
  logic [3:0]                  update_weight;
  logic [7:0]                  update_payload;

  logic                        weight_enable;
  logic                        weight_write;
  logic [7:0]                  weight_addr;
  logic [63:0]                 weight_wdata;
  logic [63:0]                 weight_rdata;

  logic                        state_read;
  logic [6:0]                  state_read_addr;
  logic [63:0]                 state_rdata;
  logic                        state_write;
  logic [6:0]                  state_write_addr;
  logic [63:0]                 state_wdata;
  logic [3:0]                  state_write_slots;

  // Keep events and fires, and loads and readbacks that name this lane
  assign lane_command = cmd_kind == CMD_WLOAD || cmd_kind == CMD_SLOAD || cmd_kind == CMD_WREAD || cmd_kind == CMD_SREAD;
  assign accept = cmd_valid && (cmd_kind == CMD_EVENT || cmd_kind == CMD_FIRE || (lane_command && cmd_lane == 3'(LANE)));
  assign skip = cmd_valid && !accept;

  assign busy = head_present || acc_busy || weight_flight || state_flight;
  assign lane_active = accept || busy;

  // Hold the gate open in reset so that every register sees it
  nc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || lane_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  nc_lane_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (gated_clk),
    .free_clk    (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane_active (lane_active),
    .push        (accept),
    .push_entry  ({cmd_kind, cmd_addr, cmd_data}),
    .pop         (pop),
    .note        (note),
    .note_slot   (note_slot),
    .note_fields (note_fields),
    .entries     (entries),
    .head        (head),
    .tail        (tail)
  );

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_kind[e] = entries[e][74:72];
    assign entry_addr[e] = entries[e][71:64];
    assign entry_data[e] = entries[e][63:0];
  end

  assign head_slot = head[INDEX-1:0];
  assign head_present = head != tail;
  assign head_kind = entry_kind[head_slot];
  assign head_addr = entry_addr[head_slot];
  assign head_data = entry_data[head_slot];
  assign pop = agu_pop || acc_pop;

  nc_lane_agu #(
    .DEPTH (DEPTH)
  ) u_agu (
    .clk             (gated_clk),
    .free_clk        (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_active     (lane_active),
    .entry_kind      (entry_kind),
    .entry_addr      (entry_addr),
    .entry_data      (entry_data),
    .head            (head),
    .tail            (tail),
    .pop             (agu_pop),
    .note            (note),
    .note_slot       (note_slot),
    .note_fields     (note_fields),
    .readback_ready  (weight_ready),
    .readback_grant  (readback_grant),
    .bank_enable     (weight_enable),
    .bank_write      (weight_write),
    .bank_addr       (weight_addr),
    .bank_wdata      (weight_wdata),
    .bank_rdata      (weight_rdata),
    .pair_valid      (pair_valid),
    .update_valid    (update_valid),
    .update_location (update_location),
    .update_weight   (update_weight),
    .update_payload  (update_payload)
  );

  nc_lane_acc u_acc (
    .clk              (gated_clk),
    .free_clk         (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_active      (lane_active),
    .update_valid     (update_valid),
    .update_location  (update_location),
    .update_weight    (update_weight),
    .update_payload   (update_payload),
    .head_present     (head_present),
    .head_kind        (head_kind),
    .head_addr        (head_addr[6:0]),
    .head_data        (head_data),
    .pop              (acc_pop),
    .readback_ready   (state_ready),
    .readback_grant   (readback_grant),
    .readback_issue   (state_readback),
    .walk_stop        (walk_stop),
    .spike_valid      (spike_valid),
    .spike_mask       (spike_mask),
    .bank_read        (state_read),
    .bank_read_addr   (state_read_addr),
    .bank_rdata       (state_rdata),
    .bank_write       (state_write),
    .bank_write_addr  (state_write_addr),
    .bank_wdata       (state_wdata),
    .bank_write_slots (state_write_slots),
    .busy             (acc_busy)
  );

  nc_weight_bank u_weight_bank (
    .clk    (gated_clk),
    .enable (weight_enable),
    .write  (weight_write),
    .addr   (weight_addr),
    .wdata  (weight_wdata),
    .rdata  (weight_rdata)
  );

  nc_state_bank u_state_bank (
    .clk         (gated_clk),
    .read        (state_read),
    .read_addr   (state_read_addr),
    .rdata       (state_rdata),
    .write       (state_write),
    .write_addr  (state_write_addr),
    .wdata       (state_wdata),
    .write_slots (state_write_slots)
  );

  // Ask the packer for its readback register, and drive the raw word in the
  // cycle after the read. The word is 0 in every other cycle because the
  // packer ORs the lanes.
  assign readback_request = weight_ready || state_ready;
  assign readback_bank = head_kind == CMD_SREAD;
  assign readback_addr = readback_bank ? {1'b0, head_addr[6:0]} : head_addr;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      weight_flight <= 1'b0;
      state_flight <= 1'b0;
    end else begin
      weight_flight <= readback_grant && weight_ready;
      state_flight <= state_readback;
    end
  end

  assign readback_data = ({64{state_flight}} & state_rdata) | ({64{weight_flight}} & weight_rdata);

endmodule
