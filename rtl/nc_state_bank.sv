// State bank, 128 words of four potentials

module nc_state_bank (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic [3:0]  write_slots
);

  logic [63:0] write_mask;

  // Widen the slot enables to a bit mask
  assign write_mask = {{16{write_slots[3]}}, {16{write_slots[2]}}, {16{write_slots[1]}}, {16{write_slots[0]}}};

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  (write_mask)
  );

endmodule
