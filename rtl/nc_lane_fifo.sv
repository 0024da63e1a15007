// Lane command FIFO

module nc_lane_fifo #(
  parameter int WIDTH = 75,
  parameter int DEPTH = 4,
  parameter int NOTE_LSB = 24,
  parameter int NOTE_WIDTH = 26
) (
  input  logic                          clk,
  input  logic                          free_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          lane_active,
  input  logic                          push,
  input  logic [WIDTH-1:0]              push_entry,
  input  logic                          pop,
  input  logic                          note,
  input  logic [$clog2(DEPTH)-1:0]      note_slot,
  input  logic [NOTE_WIDTH-1:0]         note_fields,
  output logic [DEPTH-1:0][WIDTH-1:0]   entries,
  output logic [$clog2(DEPTH):0]        head,
  output logic [$clog2(DEPTH):0]        tail
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int NOTE_END = NOTE_LSB + NOTE_WIDTH;

  // Store at the tail, and add fields to a stored entry. The note bits load on
  // a push or a note and the rest only on a push, so each entry has two gates.
  // A push and a note never meet in one slot, because a noted entry is already
  // in the FIFO. Each gate takes the free clock and ANDs the lane's enable
  // into its own, so that no gate sits below the lane's gate and the tree is
  // balanced on one level.
  for (genvar e = 0; e < DEPTH; e++) begin : g_slot
    logic push_here;
    logic note_here;
    logic push_clk;
    logic note_clk;

    assign push_here = push && tail[INDEX-1:0] == INDEX'(e);
    assign note_here = note && note_slot == INDEX'(e);

    nc_clock_gate u_push_gate (
      .clk         (free_clk),
      .enable      (lane_active && push_here),
      .test_enable (scan_en),
      .gated_clk   (push_clk)
    );

    nc_clock_gate u_note_gate (
      .clk         (free_clk),
      .enable      (lane_active && (push_here || note_here)),
      .test_enable (scan_en),
      .gated_clk   (note_clk)
    );

    always_ff @(posedge push_clk) begin
      entries[e][WIDTH-1:NOTE_END] <= push_entry[WIDTH-1:NOTE_END];
      entries[e][NOTE_LSB-1:0] <= push_entry[NOTE_LSB-1:0];
    end

    always_ff @(posedge note_clk) begin
      entries[e][NOTE_LSB +: NOTE_WIDTH] <= push_here ? push_entry[NOTE_LSB +: NOTE_WIDTH] : note_fields;
    end
  end

  // Move the pointers, which carry one wrap bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

endmodule
