// Neuron core package

package nc_pkg;

  // Lanes in one cluster
  localparam int LANES = 8;

  // Command kinds on cmd_kind
  localparam logic [2:0] CMD_EVENT = 3'd0;
  localparam logic [2:0] CMD_FIRE = 3'd1;
  localparam logic [2:0] CMD_WLOAD = 3'd2;
  localparam logic [2:0] CMD_SLOAD = 3'd3;
  localparam logic [2:0] CMD_WREAD = 3'd4;
  localparam logic [2:0] CMD_SREAD = 3'd5;

  // Record kinds on up_kind
  localparam logic UP_SPIKE = 1'b0;
  localparam logic UP_READBACK = 1'b1;

  // Command credits of a cluster, equal to the lane FIFO depth
  localparam int CMD_CREDITS = 4;

  // Upward buffer entries that the top holds for a cluster
  localparam int UP_CREDITS = 4;

endpackage
