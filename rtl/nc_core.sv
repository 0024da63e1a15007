// Neuron-update core

module nc_core (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mesh_in_valid,
  input  logic         mesh_in_vc,
  input  logic [127:0] mesh_in_flit,
  output logic [1:0]   mesh_in_credit,

  output logic         mesh_out_valid,
  output logic [127:0] mesh_out_flit,
  input  logic         mesh_out_credit,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic port_rst_n;

  nc_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  nc_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // Cluster reset register
  logic cluster_rst_n;

  always_ff @(posedge clk) begin
    cluster_rst_n <= core_rst_n;
  end

  // Count out the 16 cycles after rst_n rises before the ports open
  logic [3:0] startup_count;
  logic       running;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      startup_count <= 4'd0;
      running <= 1'b0;
    end else if (!running) begin
      startup_count <= startup_count + 4'd1;
      running <= startup_count == 4'd12;
    end
  end

  // Ingress
  logic        queue_read_enable;
  logic [5:0]  queue_read_address;
  logic [63:0] queue_read_data;
  logic        queue_write_enable;
  logic [5:0]  queue_write_address;
  logic [63:0] queue_write_data;
  logic        event_valid;
  logic        event_fire;
  logic [27:0] event_op;
  logic        event_take;
  logic        load_valid;
  logic [2:0]  load_kind;
  logic [1:0]  load_cluster;
  logic [2:0]  load_lane;
  logic [7:0]  load_addr;
  logic [63:0] load_data;
  logic        load_take;
  logic        event_path_empty;
  logic        load_path_empty;
  logic [1:0]  flit_error;

  nc_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .running             (running),
    .scan_en             (scan_en),
    .mesh_in_valid       (mesh_in_valid),
    .mesh_in_vc          (mesh_in_vc),
    .mesh_in_flit        (mesh_in_flit),
    .mesh_in_credit      (mesh_in_credit),
    .queue_read_enable   (queue_read_enable),
    .queue_read_address  (queue_read_address),
    .queue_read_data     (queue_read_data),
    .queue_write_enable  (queue_write_enable),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data),
    .event_valid         (event_valid),
    .event_fire          (event_fire),
    .event_op            (event_op),
    .event_take          (event_take),
    .load_valid          (load_valid),
    .load_kind           (load_kind),
    .load_cluster        (load_cluster),
    .load_lane           (load_lane),
    .load_addr           (load_addr),
    .load_data           (load_data),
    .load_take           (load_take),
    .event_path_empty    (event_path_empty),
    .load_path_empty     (load_path_empty),
    .flit_error          (flit_error)
  );

  nc_event_queue u_event_queue (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    (queue_write_data)
  );

  // Broadcast
  logic             table_enable;
  logic             table_write_enable;
  logic [5:0]       table_address;
  logic [27:0]      table_write_data;
  logic [27:0]      table_read_data;
  logic             access_request;
  logic             access_write;
  logic [5:0]       access_index;
  logic [27:0]      access_write_data;
  logic             access_done;
  logic [27:0]      access_read_data;
  logic [3:0]       cmd_valid;
  logic [3:0][2:0]  cmd_kind;
  logic [3:0][2:0]  cmd_lane;
  logic [3:0][7:0]  cmd_addr;
  logic [3:0][63:0] cmd_data;
  logic [3:0]       cmd_credit;
  logic [3:0]       cluster_idle;
  logic             event_issued;
  logic             event_dropped;
  logic [1:0]       event_error;
  logic             lookup_empty;
  logic             commands_done;

  nc_broadcast u_broadcast (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .event_valid        (event_valid),
    .event_fire         (event_fire),
    .event_op           (event_op),
    .event_take         (event_take),
    .load_valid         (load_valid),
    .load_kind          (load_kind),
    .load_cluster       (load_cluster),
    .load_lane          (load_lane),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .load_take          (load_take),
    .table_enable       (table_enable),
    .table_write_enable (table_write_enable),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_lane           (cmd_lane),
    .cmd_addr           (cmd_addr),
    .cmd_data           (cmd_data),
    .cmd_credit         (cmd_credit),
    .cluster_idle       (cluster_idle),
    .event_issued       (event_issued),
    .event_dropped      (event_dropped),
    .event_error        (event_error),
    .lookup_empty       (lookup_empty),
    .commands_done      (commands_done)
  );

  nc_layer_table u_layer_table (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write_enable),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  // Clusters
  logic [3:0]       up_valid;
  logic [3:0]       up_kind;
  logic [3:0][63:0] up_data;
  logic [3:0][11:0] up_addr;
  logic [3:0]       up_credit;

  nc_cluster u_cluster0 (
    .clk        (clk),
    .rst_n      (cluster_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_kind   (cmd_kind[0]),
    .cmd_lane   (cmd_lane[0]),
    .cmd_addr   (cmd_addr[0]),
    .cmd_data   (cmd_data[0]),
    .cmd_credit (cmd_credit[0]),
    .up_valid   (up_valid[0]),
    .up_kind    (up_kind[0]),
    .up_data    (up_data[0]),
    .up_addr    (up_addr[0]),
    .up_credit  (up_credit[0]),
    .idle       (cluster_idle[0])
  );

  nc_cluster u_cluster1 (
    .clk        (clk),
    .rst_n      (cluster_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_kind   (cmd_kind[1]),
    .cmd_lane   (cmd_lane[1]),
    .cmd_addr   (cmd_addr[1]),
    .cmd_data   (cmd_data[1]),
    .cmd_credit (cmd_credit[1]),
    .up_valid   (up_valid[1]),
    .up_kind    (up_kind[1]),
    .up_data    (up_data[1]),
    .up_addr    (up_addr[1]),
    .up_credit  (up_credit[1]),
    .idle       (cluster_idle[1])
  );

  nc_cluster u_cluster2 (
    .clk        (clk),
    .rst_n      (cluster_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_kind   (cmd_kind[2]),
    .cmd_lane   (cmd_lane[2]),
    .cmd_addr   (cmd_addr[2]),
    .cmd_data   (cmd_data[2]),
    .cmd_credit (cmd_credit[2]),
    .up_valid   (up_valid[2]),
    .up_kind    (up_kind[2]),
    .up_data    (up_data[2]),
    .up_addr    (up_addr[2]),
    .up_credit  (up_credit[2]),
    .idle       (cluster_idle[2])
  );

  nc_cluster u_cluster3 (
    .clk        (clk),
    .rst_n      (cluster_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_kind   (cmd_kind[3]),
    .cmd_lane   (cmd_lane[3]),
    .cmd_addr   (cmd_addr[3]),
    .cmd_data   (cmd_data[3]),
    .cmd_credit (cmd_credit[3]),
    .up_valid   (up_valid[3]),
    .up_kind    (up_kind[3]),
    .up_data    (up_data[3]),
    .up_addr    (up_addr[3]),
    .up_credit  (up_credit[3]),
    .idle       (cluster_idle[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[17:16] = 2'b00;

  // Egress
  logic        buffer_write_enable;
  logic [5:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        buffer_read_enable;
  logic [5:0]  buffer_read_address;
  logic [63:0] buffer_read_data;
  logic [1:0]  spikes_sent;
  logic        egress_empty;

  nc_egress u_egress (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .running              (running),
    .scan_en              (scan_en),
    .up_valid             (up_valid),
    .up_kind              (up_kind),
    .up_data              (up_data),
    .up_addr              (up_addr),
    .up_credit            (up_credit),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .mesh_out_valid       (mesh_out_valid),
    .mesh_out_flit        (mesh_out_flit),
    .mesh_out_credit      (mesh_out_credit),
    .spikes_sent          (spikes_sent),
    .egress_empty         (egress_empty)
  );

  nc_spike_buffer u_spike_buffer (
    .clk           (clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

  // Register port
  nc_regport u_regport (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .running           (running),
    .reg_clk           (reg_clk),
    .reg_rst_n         (port_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .event_path_empty  (event_path_empty),
    .load_path_empty   (load_path_empty),
    .lookup_empty      (lookup_empty),
    .commands_done     (commands_done),
    .egress_empty      (egress_empty),
    .flit_error        (flit_error),
    .event_error       (event_error),
    .event_issued      (event_issued),
    .event_dropped     (event_dropped),
    .spikes_sent       (spikes_sent)
  );

endmodule
