// nc_core testbench

`timescale 1ns / 1ps

module nc_core_tb;

  localparam int OPS_MAX = 16384;
  localparam int EXPECTED_MAX = 8192;
  localparam int KEYS = 36;

  // operation codes of the case files
  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_REG = 8'h02;
  localparam logic [7:0] OP_REG_JOIN = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h05;
  localparam logic [7:0] OP_CHECK = 8'h06;
  localparam logic [7:0] OP_DISCARD = 8'h07;
  localparam logic [7:0] OP_EGRESS = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_REG_RESET = 8'h0A;
  localparam logic [7:0] OP_WAIT_CREDITS = 8'h0B;
  localparam logic [7:0] OP_MARK_START = 8'h0C;
  localparam logic [7:0] OP_FIGURE = 8'h0D;
  localparam logic [7:0] OP_LOAD_BEGIN = 8'h0E;
  localparam logic [7:0] OP_LOAD_FIGURE = 8'h0F;
  localparam logic [7:0] OP_NOTE = 8'h10;
  localparam logic [7:0] OP_END = 8'h11;
  localparam logic [7:0] OP_AWAIT_SPIKES = 8'h12;
  localparam logic [7:0] OP_REPEAT = 8'h13;

  localparam logic [15:0] ADDR_STATUS = 16'h0004;

  // Outputs are not judged for this many clk edges after rst_n falls, because the
  // output registers clear on the first edges that see the synchronized reset.
  localparam int RESET_GRACE_EDGES = 2;

  // An access that the clk side finished before rst_n fell may still be
  // acknowledged up to two reg_clk cycles later, and is sampled up to the third edge.
  localparam real REG_RESET_GRACE_NS = 30.0;

  // clocks
  real clk_period = 0.98;
  int reg_phase_ps = 0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.98;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("reg_phase_ps=%d", reg_phase_ps)) reg_phase_ps = 0;
    #(reg_phase_ps / 1000.0);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // device under test
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic mesh_in_valid = 1'b0;
  logic mesh_in_vc = 1'b0;
  logic [127:0] mesh_in_flit = '0;
  logic [1:0] mesh_in_credit;
  logic mesh_out_valid;
  logic [127:0] mesh_out_flit;
  logic mesh_out_credit = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  nc_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_vc(mesh_in_vc),
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_flit(mesh_out_flit),
    .mesh_out_credit(mesh_out_credit),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  string case_name;
  logic [191:0] ops [OPS_MAX];
  logic [127:0] expected [EXPECTED_MAX];
  int pc = 0;
  int expected_next = 0;

  // run state
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 100000;
  int egress_buffers = 8;

  bit failed = 1'b0;
  bit done = 1'b0;

  function automatic void fail(string message);
    if (failed || done) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (case %s, op %0d, cycle %0d, time %0.3f ns)", message, case_name, pc, cycle,
             $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic string text_of(logic [127:0] data);
    string text = "";
    for (int k = 15; k >= 0; k--) begin
      if (data[8*k+:8] != 8'h00) text = $sformatf("%s%c", text, data[8*k+:8]);
    end
    return text;
  endfunction

  // router side of the ingress
  int credits [2] = '{0, 0};
  int credit_cap [2] = '{4, 8};
  int credits_since_reset [2] = '{0, 0};
  logic [127:0] tx_queue0 [$];
  logic [127:0] tx_queue1 [$];
  bit tx_turn = 1'b0;
  bit mark_start_pending = 1'b0;
  bit load_start_pending = 1'b0;
  int unsigned window_start = 0;
  int unsigned load_start = 0;

  // reset tracking: 0 running, 1 rst_n low, 2 waiting for the first credit
  int reset_phase = 0;
  int edges_in_reset = 0;
  int edges_after_rise = 0;
  real core_fall_time = 0.0;
  real last_clk_edge = 0.0;
  bit power_up = 1'b1;

  // egress records and the credits owed to the core
  typedef struct {
    logic [127:0] record;
    int unsigned cycle;
  } received_t;
  received_t received [$];
  int unsigned credit_ready [$];
  int egress_given = 0;
  bit egress_withhold = 1'b0;
  int egress_delay = 2;
  int egress_gate = 255;
  logic [31:0] lfsr = 32'h1D2C_3B4A;
  int unsigned last_flit_cycle = 0;
  int unsigned flits_received = 0;

  function automatic void take_flit(logic [127:0] flit);
    logic [3:0] kind = flit[127:124];
    logic [1:0] count = flit[113:112];
    received_t item;
    if (flit[121:114] != 0) fail($sformatf("egress header reserved bits set: %032h", flit));
    item.cycle = cycle;
    if (kind == 4'h8) begin
      if (count != 1 && count != 2) fail($sformatf("spike flit count %0d: %032h", count, flit));
      if (flit[55:47] != 0) fail($sformatf("spike record 0 reserved bits set: %032h", flit));
      if (flit[123:122] != flit[40:39]) fail($sformatf("spike flit source is not record 0 cluster: %032h", flit));
      if (count == 1 && flit[111:56] != 0) fail($sformatf("spike flit with count 1 has record 1: %032h", flit));
      if (count == 2 && flit[111:103] != 0) fail($sformatf("spike record 1 reserved bits set: %032h", flit));
      if (flit[31:0] == 0) fail($sformatf("spike record 0 with an empty mask: %032h", flit));
      if (count == 2 && flit[87:56] == 0) fail($sformatf("spike record 1 with an empty mask: %032h", flit));
      item.record = {4'h8, 68'b0, flit[55:0]};
      received.push_back(item);
      if (count == 2) begin
        item.record = {4'h8, 68'b0, flit[111:56]};
        received.push_back(item);
      end
    end else if (kind == 4'h9) begin
      if (count != 1) fail($sformatf("readback flit count %0d: %032h", count, flit));
      if (flit[111:78] != 0) fail($sformatf("readback reserved bits set: %032h", flit));
      if (flit[123:122] != flit[76:75]) fail($sformatf("readback source is not its cluster: %032h", flit));
      if (flit[77] && flit[71]) fail($sformatf("state readback with word bit 7 set: %032h", flit));
      item.record = {4'h9, 46'b0, flit[77:0]};
      received.push_back(item);
    end else begin
      fail($sformatf("egress flit of type %0d: %032h", kind, flit));
    end
    last_flit_cycle = cycle;
    flits_received++;
  endfunction

  function automatic void router_reset();
    credits = '{0, 0};
    credits_since_reset = '{0, 0};
    tx_queue0.delete();
    tx_queue1.delete();
    credit_ready.delete();
    egress_given = 0;
  endfunction

  always @(posedge clk) begin
    bit send0;
    bit send1;
    cycle++;
    last_clk_edge = $realtime;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d records waiting, credits %0d/%0d, queues %0d/%0d, egress credits %0d",
                     received.size(), credits[0], credits[1], tx_queue0.size(), tx_queue1.size(), egress_given));
    end

    // follow rst_n
    if (!rst_n) begin
      if (reset_phase != 1) begin
        reset_phase = 1;
        edges_in_reset = 0;
      end
      edges_in_reset++;
      router_reset();
    end else if (reset_phase == 1) begin
      reset_phase = 2;
      edges_after_rise = 1;
    end else if (edges_after_rise < 1000) begin
      edges_after_rise++;
    end

    // check the core outputs
    if (reset_phase == 1) begin
      if (edges_in_reset > (power_up ? 8 : RESET_GRACE_EDGES)) begin
        if (mesh_in_credit != 0) fail("ingress credit while rst_n is low");
        if (mesh_out_valid) fail("egress flit while rst_n is low");
      end
    end else begin
      if (reset_phase == 2 && mesh_out_valid) fail("egress flit before the core returned its credits");
      for (int v = 0; v < 2; v++) begin
        if (mesh_in_credit[v]) begin
          if (reset_phase == 2) begin
            if (edges_after_rise < 16) fail($sformatf("credit %0d cycles after rst_n rose", edges_after_rise));
            reset_phase = 0;
            power_up = 1'b0;

            // return the egress buffers once the core counts them
            for (int k = 0; k < egress_buffers; k++) credit_ready.push_back(cycle);
          end
          credits[v]++;
          credits_since_reset[v]++;
          if (credits[v] > credit_cap[v]) fail($sformatf("channel %0d credits above its %0d buffers", v, credit_cap[v]));
        end
      end
      if (edges_after_rise == 200) begin
        if (credits_since_reset[0] < 4 || credits_since_reset[1] < 8) begin
          fail($sformatf("only %0d and %0d credits 200 cycles after reset", credits_since_reset[0],
                         credits_since_reset[1]));
        end
      end
      if (mesh_out_valid && reset_phase == 0) begin
        if (egress_given == 0) fail("egress flit sent without a credit");
        egress_given--;
        credit_ready.push_back(cycle + egress_delay);
        take_flit(mesh_out_flit);
      end
    end

    // drive ingress flits within the credits held
    mesh_in_valid <= 1'b0;
    if (rst_n && reset_phase != 1) begin
      send0 = tx_queue0.size() > 0 && credits[0] > 0;
      send1 = tx_queue1.size() > 0 && credits[1] > 0;
      if (send0 && send1) begin
        send0 = !tx_turn;
        send1 = tx_turn;
      end
      if (send0) begin
        mesh_in_valid <= 1'b1;
        mesh_in_vc <= 1'b0;
        mesh_in_flit <= tx_queue0.pop_front();
        credits[0]--;
        tx_turn = 1'b1;
        if (mark_start_pending) begin
          window_start = cycle + 1;
          mark_start_pending = 1'b0;
        end
      end else if (send1) begin
        mesh_in_valid <= 1'b1;
        mesh_in_vc <= 1'b1;
        mesh_in_flit <= tx_queue1.pop_front();
        credits[1]--;
        tx_turn = 1'b0;
        if (load_start_pending) begin
          load_start = cycle + 1;
          load_start_pending = 1'b0;
        end
      end
    end

    // return egress credits
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    mesh_out_credit <= 1'b0;
    if (rst_n && reset_phase != 1 && !egress_withhold && credit_ready.size() > 0) begin
      if (credit_ready[0] <= cycle && int'(lfsr[7:0]) <= egress_gate) begin
        void'(credit_ready.pop_front());
        mesh_out_credit <= 1'b1;
        egress_given++;
      end
    end
  end

  // register master
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] other;
    bit check;
    bit either;
    int op;
  } access_t;
  access_t reg_queue [$];
  access_t reg_current = '{default: 0};
  bit reg_busy = 1'b0;
  int reg_gap = 0;
  int reg_idle_edges = 0;
  int reg_edges_in_reset = 0;
  int unsigned reg_issued = 0;
  int unsigned reg_done = 0;
  logic [31:0] reg_last_rdata = '0;
  real reg_fall_time = -1000.0;

  function automatic void finish_access(logic [31:0] rdata);
    access_t access = reg_current;
    if (access.write && rdata != 0) fail($sformatf("reg_rdata is %08h in the acknowledge of a write", rdata));
    if (access.check && !access.write) begin
      bit good = (rdata & access.mask) == (access.data & access.mask);
      if (access.either) good = good || (rdata & access.mask) == (access.other & access.mask);
      if (!good) begin
        fail($sformatf("register read of %04h returned %08h, expected %08h (mask %08h)", access.addr, rdata,
                       access.data, access.mask));
      end
    end
    reg_last_rdata = rdata;
    reg_busy = 1'b0;
    void'(reg_queue.pop_front());
    reg_done++;
  endfunction

  initial begin
    if (!$value$plusargs("reg_gap=%d", reg_gap)) reg_gap = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        // drop the access in flight, as a master in the reg_clk domain would
        reg_req <= 1'b0;
        if (reg_busy) begin
          $display("[%0d] register access to %04h dropped by reg_rst_n", cycle, reg_current.addr);
          reg_busy = 1'b0;
          void'(reg_queue.pop_front());
          reg_done++;
        end
      end else begin
        if (reg_ack) begin
          if (reset_phase != 0 && $realtime - core_fall_time > REG_RESET_GRACE_NS) begin
            fail("reg_ack while the core is in reset");
          end
          if (!reg_busy) fail("reg_ack with no access in flight");
          finish_access(reg_rdata);
          reg_idle_edges = 0;
        end else begin
          if (reg_rdata != 0 && reset_phase == 0 && $realtime - reg_fall_time > 100.0) begin
            fail($sformatf("reg_rdata is %08h outside an acknowledge", reg_rdata));
          end
          if (!reg_busy) reg_idle_edges++;
        end
        if (!reg_busy && reg_queue.size() > 0 && reg_idle_edges >= reg_gap) begin
          reg_current = reg_queue[0];
          reg_req <= 1'b1;
          reg_we <= reg_current.write;
          reg_addr <= reg_current.addr;
          reg_wdata <= reg_current.write ? reg_current.data : 32'h0;
          reg_busy = 1'b1;
        end else if (!reg_busy) begin
          reg_req <= 1'b0;
          reg_we <= 1'b0;
          reg_addr <= '0;
          reg_wdata <= '0;
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges_in_reset++;
      if (reg_ack && reg_edges_in_reset > 2) fail("reg_ack while reg_rst_n is low");
    end else begin
      reg_edges_in_reset = 0;
    end
  end

  task automatic reg_access(access_t access, bit wait_done);
    int unsigned ticket;
    reg_queue.push_back(access);
    reg_issued++;
    ticket = reg_issued;
    if (wait_done) begin
      while (reg_done < ticket) @(posedge clk);
    end
  endtask

  task automatic reg_join();
    while (reg_done < reg_issued) @(posedge clk);
  endtask

  // helpers of the interpreter
  task automatic drain();
    while (tx_queue0.size() > 0 || tx_queue1.size() > 0) @(posedge clk);
  endtask

  task automatic wait_credits();
    drain();
    while (credits[0] != 4 || credits[1] != 8 || reset_phase != 0) @(posedge clk);
  endtask

  task automatic wait_idle();
    access_t poll;
    int polls = 0;
    wait_credits();
    reg_join();
    poll.write = 1'b0;
    poll.addr = ADDR_STATUS;
    poll.check = 1'b0;
    forever begin
      reg_access(poll, 1'b1);
      if (reg_last_rdata[2:0] == 3'b111) break;
      polls++;
      if (polls == 2000) fail($sformatf("core not idle, STATUS %08h", reg_last_rdata));
    end
    if (reg_last_rdata[31:3] != 0) fail($sformatf("STATUS reserved bits set: %08h", reg_last_rdata));
  endtask

  function automatic int record_key(logic [127:0] record);
    if (record[127:124] == 4'h8) return int'(record[40:39]);
    return 4 + int'(record[76:72]);
  endfunction

  function automatic string describe(logic [127:0] record);
    if (record[127:124] == 4'h8) begin
      return $sformatf("spikes layer %0d cluster %0d word %0d mask %08h", record[46:41], record[40:39],
                       record[38:32], record[31:0]);
    end
    return $sformatf("readback %s cluster %0d lane %0d word %0d data %016h", record[77] ? "state" : "weight",
                     record[76:75], record[74:72], record[71:64], record[63:0]);
  endfunction

  // Match records stream by stream. Spike records keep word order within each
  // cluster, and readbacks keep request order within each lane.
  function automatic string compare_records(int expected_count, int received_count);
    for (int key = 0; key < KEYS; key++) begin
      int i = expected_next;
      int j = 0;
      int position = 0;
      forever begin
        while (i < expected_next + expected_count && record_key(expected[i]) != key) i++;
        while (j < received_count && record_key(received[j].record) != key) j++;
        if (i == expected_next + expected_count && j == received_count) break;
        if (i == expected_next + expected_count) return $sformatf("unexpected record: %s", describe(received[j].record));
        if (j == received_count) return $sformatf("missing record: %s", describe(expected[i]));
        if (expected[i] != received[j].record) begin
          return $sformatf("record %0d of its stream is %s, expected %s", position, describe(received[j].record),
                           describe(expected[i]));
        end
        i++;
        j++;
        position++;
      end
    end
    return "";
  endfunction

  task automatic check_records(int count);
    int unsigned last_cycle = 0;
    int unsigned quiet_since = cycle;
    int seen = received.size();
    string mismatch;
    access_t poll;
    poll.write = 1'b0;
    poll.addr = ADDR_STATUS;
    poll.check = 1'b0;

    // wait for the records, and give up once the core reports idle without them
    while (received.size() < count) begin
      @(posedge clk);
      if (received.size() != seen) begin
        seen = received.size();
        quiet_since = cycle;
      end else if (cycle - quiet_since > 3000 && tx_queue0.size() == 0 && tx_queue1.size() == 0) begin
        reg_join();
        reg_access(poll, 1'b1);
        if (reg_last_rdata[0] && received.size() == seen) begin
          fail($sformatf("core idle with %0d of %0d records, %s", seen, count, compare_records(count, seen)));
        end
        quiet_since = cycle;
      end
    end

    mismatch = compare_records(count, count);
    if (mismatch != "") fail(mismatch);
    for (int k = 0; k < count; k++) begin
      if (received[0].cycle > last_cycle) last_cycle = received[0].cycle;
      void'(received.pop_front());
    end
    expected_next += count;
    last_flit_cycle = last_cycle;
    $display("[%0d] checked %0d records", cycle, count);
  endtask

  task automatic core_reset(int length, int phase_ps);
    real offset;
    @(posedge reg_clk);
    #(phase_ps / 1000.0);

    // keep both edges of the pulse clear of clk edges, where the outcome is a race
    offset = $realtime - last_clk_edge;
    if (offset < 0.05 || (offset > clk_period / 2.0 - 0.05 && offset < clk_period / 2.0 + 0.05) ||
        offset > clk_period - 0.05) begin
      #0.12;
    end
    rst_n = 1'b0;
    core_fall_time = $realtime;
    $display("[%0d] rst_n low for %0d cycles, %0d ps after a reg_clk edge", cycle, length, phase_ps);
    #(length * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int length, int phase_ps);
    @(posedge reg_clk);
    #(phase_ps / 1000.0);
    reg_rst_n = 1'b0;
    reg_fall_time = $realtime;
    $display("[%0d] reg_rst_n low for %0d reg_clk cycles", cycle, length);
    repeat (length) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // interpreter
  initial begin
    logic [191:0] op;
    logic [55:0] arg;
    logic [127:0] data;
    access_t access;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL no +case= given");
      $error("no case");
      $finish;
    end
    for (int k = 0; k < OPS_MAX; k++) ops[k] = '1;
    $readmemh({"tests/cases/", case_name, ".ops.hex"}, ops);
    $readmemh({"tests/cases/", case_name, ".exp.hex"}, expected);
    pc = 0;
    if (ops[0][191:184] != OP_HEADER) fail("case file does not start with a header");
    watchdog_cycles = ops[0][159:128];
    egress_buffers = int'(ops[0][167:160]);
    $display("case %s: %s, clk %0.3f ns, reg_clk phase %0d ps, register gap %0d", case_name, text_of(ops[0][127:0]),
             clk_period, reg_phase_ps, reg_gap);

    // power-up reset of both domains
    #0.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall_time = $realtime;
    reg_fall_time = $realtime;
    repeat (64) @(posedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (pc = 1; pc < OPS_MAX && !done && !failed; pc++) begin
      op = ops[pc];
      arg = op[183:128];
      data = op[127:0];
      case (op[191:184])
        OP_SEND: begin
          if (arg[0]) tx_queue1.push_back(data);
          else tx_queue0.push_back(data);
          if (!arg[1]) drain();
        end
        OP_REG: begin
          access.addr = arg[15:0];
          access.write = arg[16];
          access.check = arg[18];
          access.either = arg[19];
          access.data = data[31:0];
          access.mask = data[63:32];
          access.other = data[95:64];
          access.op = pc;
          reg_access(access, !arg[17]);
        end
        OP_REG_JOIN: reg_join();
        OP_WAIT: repeat (arg[31:0]) @(posedge clk);
        OP_WAIT_IDLE: wait_idle();
        OP_CHECK: check_records(int'(arg[31:0]));
        OP_DISCARD: begin
          repeat (arg[31:0]) @(posedge clk);
          $display("[%0d] discarded %0d records", cycle, received.size());
          received.delete();
        end
        OP_EGRESS: begin
          egress_withhold = arg[0];
          egress_delay = int'(arg[15:8]);
          egress_gate = int'(arg[23:16]);
          $display("[%0d] egress credits %s, delay %0d, gate %0d/256", cycle,
                   egress_withhold ? "withheld" : "returned", egress_delay, egress_gate + 1);
        end
        OP_RESET: core_reset(int'(arg[15:0]), int'(arg[31:16]));
        OP_REG_RESET: register_reset(int'(arg[15:0]), int'(arg[31:16]));
        OP_WAIT_CREDITS: wait_credits();
        OP_MARK_START: mark_start_pending = 1'b1;
        OP_FIGURE: begin
          real rate;
          rate = real'(arg[31:0]) / real'(last_flit_cycle - window_start);
          $display("window from cycle %0d to %0d, %0d updates", window_start, last_flit_cycle, arg[31:0]);
          $display("FIGURE updates_per_cycle %0.2f", rate);
          $display("FIGURE window_start_ns %0.1f", window_start * clk_period);
          $display("FIGURE window_end_ns %0.1f", last_flit_cycle * clk_period);
          if (rate < real'(arg[47:32])) fail($sformatf("%0.2f updates a cycle, below %0d", rate, arg[47:32]));
        end
        OP_LOAD_BEGIN: load_start_pending = 1'b1;
        OP_LOAD_FIGURE: $display("FIGURE load_cycles %0d", cycle - load_start);
        OP_NOTE: $display("[%0d] %s", cycle, text_of(data));
        OP_AWAIT_SPIKES: begin
          int seen;
          do begin
            @(posedge clk);
            seen = 0;
            foreach (received[k]) seen += int'(received[k].record[127:124] == 4'h8);
          end while (seen < int'(arg[31:0]));
          $display("[%0d] %0d spike records in", cycle, seen);
        end
        OP_REPEAT: begin
          for (int k = 0; k < int'(arg[31:0]); k++) begin
            if (arg[32]) tx_queue1.push_back(data);
            else tx_queue0.push_back(data);
          end
        end
        OP_END: begin
          wait_idle();
          repeat (50) @(posedge clk);
          if (received.size() != 0) fail($sformatf("%0d records left over, first %s", received.size(),
                                                   describe(received[0].record)));
          $display("%0d flits received, %0d expected records checked, %0d register accesses", flits_received,
                   expected_next, reg_done);
          $display("FIGURE cycles %0d", cycle);
          $display("BENCH PASS");
          done = 1'b1;
          $finish;
        end
        default: fail($sformatf("unknown operation %02h", op[191:184]));
      endcase
    end
    if (!done) fail("case file has no end");
  end

endmodule
