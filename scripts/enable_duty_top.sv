// Enable duty of the top's register groups

module enable_duty_counter #(
  parameter string NAME = "",
  parameter int    BITS = 0
) (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned set = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable) begin
      set++;
    end
  end

  final begin
    $display("DUTY %s %0d %0d %0d", NAME, BITS, set, cycles);
  end

endmodule

// Ingress
bind nc_ingress enable_duty_counter #(.NAME("ingress.port"), .BITS(120))
  u_duty_port (.clk(clk), .enable(1'b1));
bind nc_ingress enable_duty_counter #(.NAME("ingress.port_valid"), .BITS(120))
  u_duty_port_valid (.clk(clk), .enable(mesh_in_valid));
bind nc_ingress enable_duty_counter #(.NAME("ingress.backlog0"), .BITS(116))
  u_duty_backlog0 (.clk(clk), .enable(flit_valid && !flit_vc && backlog_used != 2'd3 && backlog_write_ptr == 2'd0));
bind nc_ingress enable_duty_counter #(.NAME("ingress.backlog1"), .BITS(116))
  u_duty_backlog1 (.clk(clk), .enable(flit_valid && !flit_vc && backlog_used != 2'd3 && backlog_write_ptr == 2'd1));
bind nc_ingress enable_duty_counter #(.NAME("ingress.backlog2"), .BITS(116))
  u_duty_backlog2 (.clk(clk), .enable(flit_valid && !flit_vc && backlog_used != 2'd3 && backlog_write_ptr == 2'd2));
bind nc_ingress enable_duty_counter #(.NAME("ingress.stage"), .BITS(117))
  u_duty_stage (.clk(clk), .enable(!stage_valid || stage_pop));
bind nc_ingress enable_duty_counter #(.NAME("ingress.word0"), .BITS(58))
  u_duty_word0 (.clk(clk), .enable(pop_word ? (word1_valid || read_pending) : (read_pending && !word0_valid)));
bind nc_ingress enable_duty_counter #(.NAME("ingress.word1"), .BITS(58))
  u_duty_word1 (.clk(clk), .enable(pop_word ? (word1_valid && read_pending) : (read_pending && word0_valid)));
bind nc_ingress enable_duty_counter #(.NAME("ingress.event_head"), .BITS(29))
  u_duty_event_head (.clk(clk), .enable(take_word || bypass));
bind nc_ingress enable_duty_counter #(.NAME("ingress.spare0"), .BITS(79))
  u_duty_spare0 (.clk(clk), .enable(flit_valid && flit_vc && spare_used != 3'd7 && spare_write_ptr == 3'd0));
bind nc_ingress enable_duty_counter #(.NAME("ingress.spare1"), .BITS(79))
  u_duty_spare1 (.clk(clk), .enable(flit_valid && flit_vc && spare_used != 3'd7 && spare_write_ptr == 3'd1));
bind nc_ingress enable_duty_counter #(.NAME("ingress.spare2"), .BITS(79))
  u_duty_spare2 (.clk(clk), .enable(flit_valid && flit_vc && spare_used != 3'd7 && spare_write_ptr == 3'd2));
bind nc_ingress enable_duty_counter #(.NAME("ingress.spare3"), .BITS(79))
  u_duty_spare3 (.clk(clk), .enable(flit_valid && flit_vc && spare_used != 3'd7 && spare_write_ptr == 3'd3));
bind nc_ingress enable_duty_counter #(.NAME("ingress.spare4"), .BITS(79))
  u_duty_spare4 (.clk(clk), .enable(flit_valid && flit_vc && spare_used != 3'd7 && spare_write_ptr == 3'd4));
bind nc_ingress enable_duty_counter #(.NAME("ingress.spare5"), .BITS(79))
  u_duty_spare5 (.clk(clk), .enable(flit_valid && flit_vc && spare_used != 3'd7 && spare_write_ptr == 3'd5));
bind nc_ingress enable_duty_counter #(.NAME("ingress.spare6"), .BITS(79))
  u_duty_spare6 (.clk(clk), .enable(flit_valid && flit_vc && spare_used != 3'd7 && spare_write_ptr == 3'd6));
bind nc_ingress enable_duty_counter #(.NAME("ingress.load_head"), .BITS(79))
  u_duty_load_head (.clk(clk), .enable(!load_valid || load_take));

// Broadcast
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.pending"), .BITS(30))
  u_duty_pending (.clk(clk), .enable(lookup));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.params_hold"), .BITS(27))
  u_duty_params_hold (.clk(clk), .enable(pending_valid && pending_params));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.access_read_data"), .BITS(28))
  u_duty_access_read_data (.clk(clk), .enable(access_pending));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.waiting0"), .BITS(80))
  u_duty_waiting0 (.clk(clk), .enable(push && waiting_used != 2'd2 && waiting_write_ptr == 1'b0));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.waiting1"), .BITS(80))
  u_duty_waiting1 (.clk(clk), .enable(push && waiting_used != 2'd2 && waiting_write_ptr == 1'b1));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.issue_head"), .BITS(80))
  u_duty_issue_head (.clk(clk), .enable(!head_valid || pop));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.command0"), .BITS(78))
  u_duty_command0 (.clk(clk), .enable(send[0]));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.command1"), .BITS(78))
  u_duty_command1 (.clk(clk), .enable(send[1]));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.command2"), .BITS(78))
  u_duty_command2 (.clk(clk), .enable(send[2]));
bind nc_broadcast enable_duty_counter #(.NAME("broadcast.command3"), .BITS(78))
  u_duty_command3 (.clk(clk), .enable(send[3]));

// Egress
`define DUTY_SLOT(c, k) \
  bind nc_egress enable_duty_counter #(.NAME(`"egress.slot``c``.``k`"), .BITS(77)) \
    u_duty_slot``c``_``k (.clk(clk), .enable(up_valid[c] && slot_write_ptr[c] == 2'd``k));

`DUTY_SLOT(0, 0)
`DUTY_SLOT(0, 1)
`DUTY_SLOT(0, 2)
`DUTY_SLOT(0, 3)
`DUTY_SLOT(1, 0)
`DUTY_SLOT(1, 1)
`DUTY_SLOT(1, 2)
`DUTY_SLOT(1, 3)
`DUTY_SLOT(2, 0)
`DUTY_SLOT(2, 1)
`DUTY_SLOT(2, 2)
`DUTY_SLOT(2, 3)
`DUTY_SLOT(3, 0)
`DUTY_SLOT(3, 1)
`DUTY_SLOT(3, 2)
`DUTY_SLOT(3, 3)

bind nc_egress enable_duty_counter #(.NAME("egress.stage"), .BITS(64))
  u_duty_stage (.clk(clk), .enable(grant_valid));
bind nc_egress enable_duty_counter #(.NAME("egress.word0"), .BITS(64))
  u_duty_word0 (.clk(clk), .enable(read_pending && word_write_ptr == 2'd0));
bind nc_egress enable_duty_counter #(.NAME("egress.word1"), .BITS(64))
  u_duty_word1 (.clk(clk), .enable(read_pending && word_write_ptr == 2'd1));
bind nc_egress enable_duty_counter #(.NAME("egress.word2"), .BITS(64))
  u_duty_word2 (.clk(clk), .enable(read_pending && word_write_ptr == 2'd2));
bind nc_egress enable_duty_counter #(.NAME("egress.word3"), .BITS(64))
  u_duty_word3 (.clk(clk), .enable(read_pending && word_write_ptr == 2'd3));
bind nc_egress enable_duty_counter #(.NAME("egress.flit"), .BITS(128))
  u_duty_flit (.clk(clk), .enable(send || mesh_out_valid));

// Register port, reg_clk side
bind nc_regport enable_duty_counter #(.NAME("regport.host"), .BITS(43))
  u_duty_host (.clk(reg_clk), .enable(1'b1));
bind nc_regport enable_duty_counter #(.NAME("regport.host_valid"), .BITS(43))
  u_duty_host_valid (.clk(reg_clk), .enable(reg_req));
bind nc_regport enable_duty_counter #(.NAME("regport.hold"), .BITS(43))
  u_duty_hold (.clk(reg_clk), .enable(start));
bind nc_regport enable_duty_counter #(.NAME("regport.rdata"), .BITS(32))
  u_duty_rdata (.clk(reg_clk), .enable((request_level && core_up && ack_seen) || reg_ack));

// Register port, clk side
bind nc_regport enable_duty_counter #(.NAME("regport.access"), .BITS(43))
  u_duty_access (.clk(clk), .enable(state == IDLE && request_seen && running));
bind nc_regport enable_duty_counter #(.NAME("regport.table_access"), .BITS(35))
  u_duty_table_access (.clk(clk), .enable(state == DECODE));
bind nc_regport enable_duty_counter #(.NAME("regport.read_hold"), .BITS(32))
  u_duty_read_hold (.clk(clk), .enable((state == DECODE && !is_table && !read_wait) || (state == TABLE && access_done)));
bind nc_regport enable_duty_counter #(.NAME("regport.dropped"), .BITS(16))
  u_duty_dropped (.clk(clk), .enable((write_now && is_dropped) || (dropped_seen && dropped != 16'hFFFF)));
