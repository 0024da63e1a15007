// Lane command FIFO

module nc_lane_fifo #(
  parameter int WIDTH = 75,
  parameter int DEPTH = 4,
  parameter int NOTE_LSB = 24,
  parameter int NOTE_WIDTH = 26
) (
  input  logic                          clk,
  input  logic                          rst_n,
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

  // Store at the tail, and add fields to a stored entry. The two never meet
  // in one slot because a noted entry is already in the FIFO.
  for (genvar e = 0; e < DEPTH; e++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && tail[INDEX-1:0] == INDEX'(e)) begin
        entries[e] <= push_entry;
      end else if (note && note_slot == INDEX'(e)) begin
        entries[e][NOTE_LSB +: NOTE_WIDTH] <= note_fields;
      end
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
