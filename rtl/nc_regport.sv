// Register port

module nc_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_request,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [27:0] access_write_data,
  input  logic        access_done,
  input  logic [27:0] access_read_data,

  input  logic        event_path_empty,
  input  logic        load_path_empty,
  input  logic        lookup_empty,
  input  logic        commands_done,
  input  logic        egress_empty,
  input  logic [1:0]  flit_error,
  input  logic [1:0]  event_error,
  input  logic        event_issued,
  input  logic        event_dropped,
  input  logic [1:0]  spikes_sent
);

  // Port register, reg_clk
  logic        host_req;
  logic        host_we;
  logic [15:2] host_addr;
  logic [27:0] host_wdata;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    host_we <= reg_we;
    host_addr <= reg_addr[15:2];
    host_wdata <= reg_wdata[27:0];
  end

  // Handshake, request level with data held while it is high
  logic        request_level;
  logic        hold_we;
  logic [13:0] hold_addr;
  logic [27:0] hold_wdata;
  logic        ack_level;
  logic        ack_seen;
  logic        core_up;
  logic [31:0] read_hold;
  logic        start;

  nc_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  nc_sync u_running_sync (
    .clk      (reg_clk),
    .data_in  (running),
    .data_out (core_up)
  );

  // Start only with the core out of reset and the previous acknowledge gone
  assign start = !request_level & host_req & core_up & !ack_seen;

  // A core reset drops the request without an acknowledge, and the held access starts again
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (start) begin
        request_level <= 1'b1;
      end else if (request_level && !core_up) begin
        request_level <= 1'b0;
      end else if (request_level && ack_seen) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
      end
    end
  end

  // Clock the read word only to acknowledge and to clear it in the next cycle
  // Between those cycles it already holds 0, which is what it would load.
  logic acknowledge;
  logic rdata_load;
  logic rdata_clk;

  assign acknowledge = request_level & core_up & ack_seen;
  assign rdata_load = !reg_rst_n | acknowledge | reg_ack;

  nc_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= acknowledge ? read_hold : 32'd0;
    end
  end

  // Hold the access while the request level is high
  logic hold_clk;

  nc_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= host_we;
    hold_addr <= host_addr;
    hold_wdata <= host_wdata;
  end

  // Access side, clk
  logic request_seen;
  logic reg_side_up;

  nc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  nc_sync u_reg_reset_sync (
    .clk      (clk),
    .data_in  (reg_rst_n),
    .data_out (reg_side_up)
  );

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    TABLE,
    DONE
  } access_state_t;

  access_state_t state;
  logic        access_we;
  logic [13:0] access_addr;
  logic [27:0] access_wdata;

  // Register selects
  logic is_id;
  logic is_status;
  logic is_error;
  logic is_dropped;
  logic is_events;
  logic is_spikes;
  logic is_table;
  logic write_now;

  assign is_id = access_addr == 14'h0000;
  assign is_status = access_addr == 14'h0001;
  assign is_error = access_addr == 14'h0002;
  assign is_dropped = access_addr == 14'h0003;
  assign is_events = access_addr == 14'h0004;
  assign is_spikes = access_addr == 14'h0005;
  assign is_table = access_addr[13:6] == 8'h04;
  assign write_now = state == DECODE && access_we;

  // Register the status and event inputs, which come from across the strip
  logic [4:0] quiet;
  logic [3:0] error_set;
  logic       issued_seen;
  logic       dropped_seen;
  logic [1:0] spikes_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 5'd0;
      error_set <= 4'd0;
      issued_seen <= 1'b0;
      dropped_seen <= 1'b0;
      spikes_seen <= 2'd0;
    end else begin
      quiet <= {egress_empty, commands_done, load_path_empty, lookup_empty, event_path_empty};
      error_set <= {flit_error, event_error};
      issued_seen <= event_issued;
      dropped_seen <= event_dropped;
      spikes_seen <= spikes_sent;
    end
  end

  // Status, error and counters
  logic [2:0]  status;
  logic [3:0]  error;
  logic [15:0] dropped;
  logic [3:0]  error_clear;

  assign status[0] = &quiet;
  assign status[1] = quiet[0] & quiet[1];
  assign status[2] = quiet[2];
  assign error_clear = (write_now && is_error) ? access_wdata[3:0] : 4'd0;

  // A flag raised in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 4'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // A clear keeps the count of its own cycle
  logic dropped_clear;
  logic dropped_load;
  logic dropped_clk;

  assign dropped_clear = write_now & is_dropped;
  assign dropped_load = !rst_n | dropped_clear | (dropped_seen & dropped != 16'hFFFF);

  nc_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_load),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (dropped_clear) begin
      dropped <= {15'd0, dropped_seen};
    end else begin
      dropped <= dropped + 16'd1;
    end
  end

  // 32-bit counters in two halves, the carry into the upper half one cycle late
  // A read waits out a pending carry, which can never come two cycles running.
  logic [15:0] events_low;
  logic [15:0] events_high;
  logic        events_carry;
  logic [15:0] spikes_low;
  logic [15:0] spikes_high;
  logic        spikes_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_low <= 16'd0;
      events_high <= 16'd0;
      events_carry <= 1'b0;
      spikes_low <= 16'd0;
      spikes_high <= 16'd0;
      spikes_carry <= 1'b0;
    end else begin
      if (write_now && is_events) begin
        events_low <= {15'd0, issued_seen};
        events_high <= 16'd0;
        events_carry <= 1'b0;
      end else begin
        {events_carry, events_low} <= {1'b0, events_low} + {16'd0, issued_seen};
        events_high <= events_high + {15'd0, events_carry};
      end

      if (write_now && is_spikes) begin
        spikes_low <= {14'd0, spikes_seen};
        spikes_high <= 16'd0;
        spikes_carry <= 1'b0;
      end else begin
        {spikes_carry, spikes_low} <= {1'b0, spikes_low} + {15'd0, spikes_seen};
        spikes_high <= spikes_high + {15'd0, spikes_carry};
      end
    end
  end

  logic read_wait;

  assign read_wait = !access_we && ((is_events && events_carry) || (is_spikes && spikes_carry));

  // Read value of a register other than the table
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (!access_we) begin
      if (is_id) begin
        read_value = 32'h4E43_0100;
      end else if (is_status) begin
        read_value = {29'd0, status};
      end else if (is_error) begin
        read_value = {28'd0, error};
      end else if (is_dropped) begin
        read_value = {16'd0, dropped};
      end else if (is_events) begin
        read_value = {events_high, events_low};
      end else if (is_spikes) begin
        read_value = {spikes_high, spikes_low};
      end
    end
  end

  // Access sequence
  // After either reset the request must be seen low once, so an old request is never replayed.
  always_ff @(posedge clk) begin
    if (!rst_n || !reg_side_up) begin
      state <= WAIT_LOW;
      ack_level <= 1'b0;
      access_request <= 1'b0;
    end else begin
      access_request <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen && running) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (read_wait) begin
            state <= DECODE;
          end else if (is_table) begin
            access_request <= 1'b1;
            state <= TABLE;
          end else begin
            ack_level <= 1'b1;
            state <= DONE;
          end
        end
        TABLE: begin
          if (access_done) begin
            ack_level <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // Copy the held access once the request is seen
  logic copy_load;
  logic copy_clk;

  assign copy_load = state == IDLE && request_seen && running;

  nc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_we <= hold_we;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // Pass the access to the table in DECODE
  logic table_load;
  logic table_clk;

  assign table_load = state == DECODE;

  nc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    access_write <= access_we;
    access_index <= access_addr[5:0];
    access_write_data <= access_wdata;
  end

  // Read data stays held while the acknowledge level is high
  logic register_read;
  logic table_read;
  logic read_load;
  logic read_clk;

  assign register_read = state == DECODE && !is_table && !read_wait;
  assign table_read = state == TABLE && access_done;
  assign read_load = register_read | table_read;

  nc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (register_read) begin
      read_hold <= read_value;
    end else begin
      read_hold <= access_we ? 32'd0 : {4'd0, access_read_data};
    end
  end

endmodule
