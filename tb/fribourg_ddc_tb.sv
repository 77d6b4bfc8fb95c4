module fribourg_ddc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PINS
  localparam int LANES = 8;

  logic         lane_clk [LANES];
  logic         lane_rst_n [LANES];
  logic [15:0]  lane_data [LANES];
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  wire  [127:0] bb_data;
  wire  [2:0]   bb_lane;
  wire          bb_valid;
  logic         bb_ready = 1'b0;
  logic         bb_frame = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [8:0]   ring_in = 9'h000;
  wire  [8:0]   ring_out;
  logic         scan_clk = 1'b0;
  wire  [3:0]   scan_out;
  logic         test_run = 1'b0;  // test mode: every clock of the design from scan_clk
  logic         scan_enable = 1'b0;
  logic [3:0]   scan_pattern = 4'b0000;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clk[lane] = 1'b0;
      lane_rst_n[lane] = 1'b0;
      lane_data[lane] = 16'hAAAA;
    end
  end

  fribourg_ddc dut (
    .lane_clk_0   (lane_clk[0]),
    .lane_clk_1   (lane_clk[1]),
    .lane_clk_2   (lane_clk[2]),
    .lane_clk_3   (lane_clk[3]),
    .lane_clk_4   (lane_clk[4]),
    .lane_clk_5   (lane_clk[5]),
    .lane_clk_6   (lane_clk[6]),
    .lane_clk_7   (lane_clk[7]),
    .lane_rst_n_0 (lane_rst_n[0]),
    .lane_rst_n_1 (lane_rst_n[1]),
    .lane_rst_n_2 (lane_rst_n[2]),
    .lane_rst_n_3 (lane_rst_n[3]),
    .lane_rst_n_4 (lane_rst_n[4]),
    .lane_rst_n_5 (lane_rst_n[5]),
    .lane_rst_n_6 (lane_rst_n[6]),
    .lane_rst_n_7 (lane_rst_n[7]),
    .lane_data_0  (lane_data[0]),
    .lane_data_1  (lane_data[1]),
    .lane_data_2  (lane_data[2]),
    .lane_data_3  (lane_data[3]),
    .lane_data_4  (lane_data[4]),
    .lane_data_5  (lane_data[5]),
    .lane_data_6  (lane_data[6]),
    .lane_data_7  (lane_data[7]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bb_data      (bb_data),
    .bb_lane      (bb_lane),
    .bb_valid     (bb_valid),
    .bb_ready     (bb_ready),
    .bb_frame     (bb_frame),
    .ring_clk     (test_run ? 1'b0 : ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_clk     (test_run ? ring_clk : scan_clk),
    .scan_en      (scan_enable),
    .test_mode    (test_run),
    .scan_in      (scan_pattern),
    .scan_out     (scan_out)
  );

  // SETTINGS AND VERDICT
  localparam realtime PS = 1ps;
  localparam int WORD_EDGES = 40;
  localparam int TICK = 32;
  localparam int SWEEP_STEP = 4;
  localparam int RING_NODES = 9;
  localparam int TOP_HOP = 8;
  localparam int ACK = 1;
  localparam int BUSY = 2;
  localparam int BADADDR = 4;
  localparam int LOST = -1;

  localparam int LANE_CTRL = 'h00;
  localparam int LANE_DC_SHIFT = 'h01;
  localparam int LANE_TL_GAIN = 'h02;
  localparam int LANE_CARRIER_EN = 'h05;
  localparam int APPLY = 'h06;
  localparam int STATUS = 'h07;
  localparam int TOP_CTRL = 'h00;
  localparam int TOP_PLAYOUT = 'h01;
  localparam int TOP_IDLE = 'h02;
  localparam int TOP_DRIFT = 'h08;
  localparam int TOP_UNDERFLOW = 'h09;
  localparam int TOP_LANE_DELAY = 'h10;
  localparam int ENABLE = 1;
  localparam int REALIGN = 2;
  localparam int CLEAR = 4;

  string test_name = "workload";
  string cases_dir = "tests/cases";
  real   core_period_ps = 1017.2;
  real   lane_period_ps = 1017.2 / 1.25;
  real   ring_period_ps = 10000.0;

  function automatic real now_ps();
    return $realtime / PS;
  endfunction

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  task automatic wait_until_ps(input real target);
    real step;
    step = target - now_ps();
    if (step > 0.0)
      #(step * PS);
  endtask

  // The verdict and the steps that the runs share are class methods, because the simulator keeps each of them
  // as one routine, where it would copy a module task into every call site.
  class verdict;
    static task automatic stop(input string message);
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, now_ns(), message);
      $finish;
      forever
        #(1ns);
    endtask
  endclass

  task automatic fail(input string message);
    verdict::stop(message);
  endtask

  task automatic note(input string message);
    $display("%s %0.1f ns: %s", test_name, now_ns(), message);
  endtask

  // Deterministic pseudo-random numbers, the same in every simulator.
  int unsigned random_state = 32'h6b8b4567;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CLOCKS
  // The lane clocks are locked at 1.25 x core_clk. Edges are placed on an absolute grid, and a stopped lane
  // clock skips whole periods, so every lane keeps its phase to core_clk. Lanes 2k and 2k+1 are half a period
  // apart, so that one's falling edge is the other's rising edge, and the four pairs are 67 ps apart. The
  // simulator's time goes mostly into time steps, so the runs that do not test the crossings or the alignment
  // use only the two phases of pair 0 (two_phases).
  real     lane_phase_ps [LANES];
  bit      two_phases = 1'b0;
  int      lane_skip [LANES];     // rising edges still to leave out
  longint  lane_edges [LANES];
  real     lane_rise_ps [LANES];  // time of the last rising edge counted
  longint  core_edges = 0;
  longint  ring_cycle = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_phase_ps[lane] = 211.0;
      lane_skip[lane] = 0;
      lane_edges[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_clocks
    initial begin
      longint half_periods;
      half_periods = 0;
      #(1ps);
      forever begin
        wait_until_ps(lane_phase_ps[lane] + half_periods * lane_period_ps / 2.0);
        if (half_periods % 2 == 0) begin
          if (lane_skip[lane] > 0) begin
            lane_skip[lane]--;
          end else begin
            lane_edges[lane]++;
            lane_rise_ps[lane] = now_ps();
            lane_clk[lane] = 1'b1;
          end
        end else begin
          lane_clk[lane] = 1'b0;
        end
        half_periods++;
      end
    end
  end

  initial begin : core_clock
    longint half_periods;
    half_periods = 0;
    forever begin
      wait_until_ps(100.0 + half_periods * core_period_ps / 2.0);
      if (half_periods % 2 == 0) begin
        core_edges++;
        core_clk = 1'b1;
      end else begin
        core_clk = 1'b0;
      end
      half_periods++;
    end
  end

  initial begin : ring_clock
    longint half_periods;
    half_periods = 0;
    forever begin
      wait_until_ps(2000.0 + half_periods * ring_period_ps / 2.0);
      ring_clk = (half_periods % 2 == 0);
      half_periods++;
    end
  end

  initial begin : scan_clock
    longint half_periods;
    half_periods = 0;
    forever begin
      wait_until_ps(4000.0 + half_periods * 5000.0);
      scan_clk = (half_periods % 2 == 0);
      half_periods++;
    end
  end

  // CASE FILES
  typedef struct {
    int edge_at;
    int segment;
    int word;
    int addr;
    int data;
  } setting_t;

  string        case_name;
  logic [15:0]  lane_inputs [LANES][$];
  logic [127:0] lane_expects [LANES][$];
  setting_t     lane_settings [LANES][$];
  int           top_settings_addr [$];
  int           top_settings_data [$];

  function automatic bit is_comment(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // LANE INPUTS AND RESETS
  // Each lane's reset, its release and its data for edge 0 are set in that lane's own process, at a falling
  // edge, because one trigger on lane_clk[lane] with a variable index cannot serve several waiting processes.
  // Edge 0 is the second edge after the first one that samples the release (the lane's reset_sync).
  bit      lane_running [LANES];
  bit      release_request [LANES];
  longint  reset_at_edge [LANES];
  longint  release_at_edge [LANES];
  longint  edge0 [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_running[lane] = 1'b0;
      release_request[lane] = 1'b0;
      reset_at_edge[lane] = -1;
      release_at_edge[lane] = -1;
      edge0[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_drivers
    always @(negedge lane_clk[lane]) begin
      longint index;
      if (reset_at_edge[lane] >= 0 && lane_edges[lane] >= reset_at_edge[lane]) begin
        lane_rst_n[lane] = 1'b0;
        reset_at_edge[lane] = -1;
      end
      if (release_request[lane] || release_at_edge[lane] == lane_edges[lane] + 1) begin
        lane_rst_n[lane] = 1'b1;
        edge0[lane] = lane_edges[lane] + 3;
        release_request[lane] = 1'b0;
        release_at_edge[lane] = -1;
      end
      index = lane_edges[lane] + 1 - edge0[lane];
      if (lane_rst_n[lane] && lane_running[lane] && index >= 0 && index < lane_inputs[lane].size())
        lane_data[lane] = lane_inputs[lane][index];
      else
        lane_data[lane] = 16'hAAAA;
    end
  end

  function automatic longint lane_edge(input int lane);
    return lane_edges[lane] - edge0[lane];
  endfunction

  task automatic wait_lane_edge(input int lane, input longint target);
    while (lane_edge(lane) < target)
      @(posedge core_clk);
  endtask

  // RING CONTROLLER
  // Every driven symbol is labelled, so each symbol leaving the ring is checked against the one that entered
  // RING_NODES cycles before: unchanged, zero (reset), a packet field, or not checked.
  localparam int LABEL_PLAIN = -1;
  localparam int LABEL_ZERO = -2;
  localparam int HISTORY = 64;

  // Packets wait in a queue that the ring process turns into symbols, so a call site stays small.
  localparam int PACKET_SLOTS = 1024;

  typedef struct packed {
    logic        plain;
    logic        claimed;
    logic [7:0]  status;
    logic        write;
    logic [3:0]  hop;
    logic [7:0]  addr;
    logic [15:0] data;
    logic [15:0] id;
  } request_t;

  request_t     requests[$];
  bit           packet_write [PACKET_SLOTS];
  bit           packet_claimed [PACKET_SLOTS];
  bit [15:0]    packet_reply_data [PACKET_SLOTS];
  bit [7:0]     packet_status [PACKET_SLOTS];
  bit           packet_done [PACKET_SLOTS];
  bit           packet_lost [PACKET_SLOTS];
  int           packet_count = 0;
  logic [8:0]   tx_symbols[$];
  int           tx_labels[$];
  logic [8:0]   sent_symbol[HISTORY];
  int           sent_label[HISTORY];
  longint       sent_cycle[HISTORY];
  bit           ring_reset_request = 1'b0;
  bit           ring_release_request = 1'b0;
  longint       ring_release_cycle = -1;
  int           release_hold = 2;          // ring edges that the reset_sync holds the nodes after a release
  int           ring_value [RING_NODES][256];

  typedef struct {
    bit write;
    int hop;
    int addr;
    int data;
    int status;
  } check_t;

  check_t       batch[$];

  function automatic void read_check(input int hop, input int addr, input int reply, input int status = ACK);
    check_t check;
    check.write = 1'b0;
    check.hop = hop;
    check.addr = addr;
    check.data = reply;
    check.status = status;
    batch.push_back(check);
  endfunction

  function automatic void write_check(input int hop, input int addr, input int data, input int status);
    check_t check;
    check.write = 1'b1;
    check.hop = hop;
    check.addr = addr;
    check.data = data;
    check.status = status;
    batch.push_back(check);
  endfunction

  function automatic int register_default(input int hop, input int addr);
    if (hop == TOP_HOP)
      return addr == TOP_PLAYOUT ? 16'h0010 : 0;
    if (addr == LANE_DC_SHIFT)
      return 16'h000A;
    if (addr == LANE_TL_GAIN)
      return 16'h01A8;
    return 0;
  endfunction

  initial begin
    for (int slot = 0; slot < HISTORY; slot++)
      sent_cycle[slot] = -1;
  end

  function automatic void ring_defaults();
    for (int hop = 0; hop < RING_NODES; hop++)
      for (int addr = 0; addr < 256; addr++)
        ring_value[hop][addr] = register_default(hop, addr);
  endfunction

  task automatic zero_label(input int slot);
    if (sent_label[slot] >= 0)
      packet_lost[(sent_label[slot] / 8) % PACKET_SLOTS] = 1'b1;
    sent_label[slot] = LABEL_ZERO;
  endtask

  // An edge with scan_en high loads the chains of a netlist, so the ring output after it is not checked. Scan
  // runs only in test mode, where ring_clk is the design's clock.
  bit           shift_edge = 1'b0;

  always @(posedge ring_clk)
    shift_edge <= scan_enable;

  always @(negedge ring_clk) begin : ring_port
    longint  from;
    int      slot;
    int      label;
    int      id;
    int      position;
    logic [8:0] symbol;
    logic [8:0] sent;
    logic [7:0] expected_byte0;
    request_t request;

    ring_cycle++;

    // outbound symbol
    from = ring_cycle - RING_NODES;
    slot = int'(from % HISTORY);
    if (from >= 1 && sent_cycle[slot] == from && !shift_edge) begin
      label = sent_label[slot];
      sent = sent_symbol[slot];
      if (label == LABEL_ZERO) begin
        if (ring_out !== 9'h000)
          fail($sformatf("ring_out is %03h in or just after a ring reset, expected a zero symbol", ring_out));
      end else if (label == LABEL_PLAIN) begin
        if (ring_out !== sent)
          fail($sformatf("ring symbol %03h came back as %03h", sent, ring_out));
      end else if (label >= 0) begin
        id = label / 8;
        position = label % 8;
        if (ring_out[8] !== (position == 0))
          fail($sformatf("packet %0d symbol %0d came back with sop %b", id, position, ring_out[8]));
        case (position)
          0: begin
            if (sent[6])
              expected_byte0 = sent[7:0];
            else if (sent[3:0] < RING_NODES)
              expected_byte0 = {sent[7], 1'b1, 2'b00, 4'h0};
            else
              expected_byte0 = {sent[7], 1'b0, 2'b00, sent[3:0] - 4'(RING_NODES)};
            if (ring_out[7:0] !== expected_byte0)
              fail($sformatf("packet %0d byte 0 %02h came back as %02h, expected %02h", id, sent[7:0],
                             ring_out[7:0], expected_byte0));
            packet_claimed[id % PACKET_SLOTS] = !sent[6] && sent[3:0] < RING_NODES;
          end
          1: begin
            if (ring_out[7:0] !== sent[7:0])
              fail($sformatf("packet %0d address %02h came back as %02h", id, sent[7:0], ring_out[7:0]));
          end
          2, 3: begin
            if (packet_claimed[id % PACKET_SLOTS] && !packet_write[id % PACKET_SLOTS]) begin
              if (position == 2)
                packet_reply_data[id % PACKET_SLOTS][7:0] = ring_out[7:0];
              else
                packet_reply_data[id % PACKET_SLOTS][15:8] = ring_out[7:0];
            end else if (ring_out[7:0] !== sent[7:0]) begin
              fail($sformatf("packet %0d data byte %0d %02h came back as %02h", id, position - 2, sent[7:0],
                             ring_out[7:0]));
            end
          end
          default: begin
            if (packet_claimed[id % PACKET_SLOTS])
              packet_status[id % PACKET_SLOTS] = ring_out[7:0];
            else if (ring_out[7:0] !== sent[7:0])
              fail($sformatf("unclaimed packet %0d status %02h came back as %02h", id, sent[7:0], ring_out[7:0]));
            if ($isunknown(ring_out))
              fail($sformatf("packet %0d came back with unknown bits", id));
            packet_done[id % PACKET_SLOTS] = !packet_lost[id % PACKET_SLOTS];
          end
        endcase
      end
    end

    // A reset clears every node at the next edge, so symbols still in the ring come out as zeros. After the
    // release the reset_sync holds the nodes for two more edges.
    if (ring_reset_request) begin
      ring_rst_n = 1'b0;
      ring_reset_request = 1'b0;
      for (longint cycle = ring_cycle - RING_NODES + 1; cycle < ring_cycle; cycle++)
        if (cycle >= 1 && sent_cycle[int'(cycle % HISTORY)] == cycle)
          zero_label(int'(cycle % HISTORY));
      ring_defaults();
    end
    if (ring_release_request) begin
      ring_rst_n = 1'b1;
      ring_release_request = 1'b0;
      ring_release_cycle = ring_cycle;
    end

    // inbound symbol, held for the two cycles after a release so that a waiting packet starts on the third edge
    symbol = 9'h000;
    label = LABEL_PLAIN;
    if (tx_symbols.size() == 0 && requests.size() > 0) begin
      request = requests.pop_front();
      if (request.plain) begin
        tx_symbols.push_back({request.write, request.addr});
        tx_labels.push_back(LABEL_PLAIN);
      end else begin
        tx_symbols.push_back({1'b1, request.write, request.claimed, 2'b00, request.hop});
        tx_symbols.push_back({1'b0, request.addr});
        tx_symbols.push_back({1'b0, request.data[7:0]});
        tx_symbols.push_back({1'b0, request.data[15:8]});
        tx_symbols.push_back({1'b0, request.status});
        for (int position = 0; position < 5; position++)
          tx_labels.push_back((int'(request.id) % PACKET_SLOTS) * 8 + position);
      end
    end
    if (tx_symbols.size() > 0 && !(ring_rst_n && ring_release_cycle >= 0 && ring_cycle < ring_release_cycle + release_hold)) begin
      symbol = tx_symbols.pop_front();
      label = tx_labels.pop_front();
    end
    ring_in = symbol;
    slot = int'(ring_cycle % HISTORY);
    sent_symbol[slot] = symbol;
    sent_label[slot] = label;
    sent_cycle[slot] = ring_cycle;
    if (!ring_rst_n || (ring_release_cycle >= 0 && ring_cycle < ring_release_cycle + release_hold))
      zero_label(slot);
  end

  // Writes top settings, then APPLY, and waits for the load.
  class ring_controller;

    // Sends the checks gathered in batch back to back and checks each reply: its STATUS and, for a read, its
    // data (zero with BADADDR).
    static task automatic run_batch(input string what);
      int ids[$];
      int id;
      int reply;
      foreach (batch[i]) begin
        ring_send(batch[i].write, batch[i].hop, batch[i].addr, batch[i].write ? batch[i].data : 0, id);
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        reply = packet_reply_data[ids[i] % PACKET_SLOTS];
        if (packet_status[ids[i] % PACKET_SLOTS] != batch[i].status ||
            (!batch[i].write && reply != (batch[i].status == ACK ? batch[i].data : 0)))
          fail($sformatf("%s: %s of %02h at hop %0d gave %04h with status %0d, expected %04h with status %0d", what,
                         batch[i].write ? "write" : "read", batch[i].addr, batch[i].hop, reply,
                         packet_status[ids[i] % PACKET_SLOTS], batch[i].data, batch[i].status));
        if (batch[i].write && batch[i].status == ACK)
          ring_value[batch[i].hop][batch[i].addr] = batch[i].data;
      end
      batch.delete();
    endtask

    static task automatic ring_send(input bit write, input int hop, input int addr, input int data, output int id,
                                    input bit claimed = 1'b0, input int status = 0);
      request_t request;
      id = packet_count++;
      packet_write[id % PACKET_SLOTS] = write;
      packet_claimed[id % PACKET_SLOTS] = 1'b0;
      packet_done[id % PACKET_SLOTS] = 1'b0;
      packet_lost[id % PACKET_SLOTS] = 1'b0;
      request = '{plain: 1'b0, claimed: claimed, status: 8'(status), write: write, hop: 4'(hop), addr: 8'(addr),
                  data: 16'(data), id: 16'(id)};
      requests.push_back(request);
    endtask

    static task automatic ring_idle_symbol(input logic [8:0] symbol);
      request_t request;
      request = '{plain: 1'b1, claimed: 1'b0, status: 8'h00, write: symbol[8], hop: 4'h0, addr: symbol[7:0],
                  data: 16'h0000, id: 16'h0000};
      requests.push_back(request);
    endtask

    static task automatic ring_wait(input int id);
      int cycles;
      cycles = 0;
      while (!packet_done[id % PACKET_SLOTS] && !packet_lost[id % PACKET_SLOTS]) begin
        @(negedge ring_clk);
        cycles++;
        if (cycles > 4000)
          fail($sformatf("ring packet %0d did not come back", id));
      end
    endtask

    static task automatic reg_read(input int hop, input int addr, output int data, output int status);
      int id;
      ring_controller::ring_send(1'b0, hop, addr, 0, id);
      ring_controller::ring_wait(id);
      data = packet_lost[id % PACKET_SLOTS] ? 0 : int'(packet_reply_data[id % PACKET_SLOTS]);
      status = packet_lost[id % PACKET_SLOTS] ? LOST : int'(packet_status[id % PACKET_SLOTS]);
      if (!packet_lost[id % PACKET_SLOTS] && !packet_claimed[id % PACKET_SLOTS])
        fail($sformatf("read of %02h at hop %0d came back unclaimed", addr, hop));
    endtask

    static task automatic reg_write(input int hop, input int addr, input int data, output int status);
      int id;
      ring_controller::ring_send(1'b1, hop, addr, data, id);
      ring_controller::ring_wait(id);
      status = packet_lost[id % PACKET_SLOTS] ? LOST : int'(packet_status[id % PACKET_SLOTS]);
      if (status == ACK)
        ring_value[hop][addr] = data;
    endtask

    static task automatic expect_read(input int hop, input int addr, input int expected, input string what);
      int data;
      int status;
      ring_controller::reg_read(hop, addr, data, status);
      if (status != ACK || data != expected)
        fail($sformatf("%s: read of %02h at hop %0d gave %04h with status %0d, expected %04h with ACK", what, addr,
                       hop, data, status, expected));
    endtask

    static task automatic expect_write(input int hop, input int addr, input int data, input int expected_status,
                                       input string what);
      int status;
      ring_controller::reg_write(hop, addr, data, status);
      if (status != expected_status)
        fail($sformatf("%s: write of %04h to %02h at hop %0d gave status %0d, expected %0d", what, data, addr, hop,
                       status, expected_status));
    endtask

    static task automatic read_register(input int hop, input int addr, output int value);
      int status;
      ring_controller::reg_read(hop, addr, value, status);
      if (status != ACK)
        fail($sformatf("read of %02h at hop %0d gave status %0d", addr, hop, status));
    endtask

    static task automatic write_all(input int hops[$], input int addrs[$], input int datas[$], input string what);
      int ids[$];
      int id;
      foreach (hops[i]) begin
        ring_controller::ring_send(1'b1, hops[i], addrs[i], datas[i], id);
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        ring_controller::ring_wait(ids[i]);
        if (packet_status[ids[i] % PACKET_SLOTS] != ACK)
          fail($sformatf("%s: write of %04h to %02h at hop %0d gave status %0d", what, datas[i], addrs[i], hops[i],
                         packet_status[ids[i] % PACKET_SLOTS]));
        ring_value[hops[i]][addrs[i]] = datas[i];
      end
    endtask

    static task automatic wait_apply_closed(input int hop, input real limit_ns, input string what);
      int value;
      ring_controller::read_register(hop, STATUS, value);
      while (value[0]) begin
        if (now_ns() > limit_ns)
          fail($sformatf("%s: the apply of hop %0d is still open", what, hop));
        repeat (4) @(negedge ring_clk);
        ring_controller::read_register(hop, STATUS, value);
      end
    endtask

    static task automatic top_apply(input int addrs[$], input int datas[$], input string what);
      int hops[$];
      foreach (addrs[i])
        hops.push_back(TOP_HOP);
      hops.push_back(TOP_HOP);
      addrs.push_back(APPLY);
      datas.push_back(1);
      ring_controller::write_all(hops, addrs, datas, what);
      ring_controller::wait_apply_closed(TOP_HOP, now_ns() + 2000.0, what);
    endtask

  endclass

  // STREAM CHECKER
  // The read at tick s of lane L returns the lane's word with index s + c - D (W0 + x holds word x after the
  // aligning frame, and tick s reads W0 + s - D), where c is the index of the lane's first word written after
  // that frame. Lanes started together share c. Indices below 0 hold zeros (the zero fill of a lane in reset).
  localparam int KIND_EXACT = 0;
  localparam int KIND_ZERO = 1;
  localparam int KIND_ANY = 2;
  localparam int KIND_EITHER = 3;   // the word by the region's c, or zero
  localparam int KIND_BOTH = 4;     // the word by the lane's c or by the region's c, or zero
  localparam int KIND_OLD = 5;      // the word by the region's c
  localparam int KIND_SWITCH = 6;   // the word by the lane's c or by the region's c
  localparam int KIND_HELD = 7;     // a word of the lane, whose index the run checks

  typedef struct {
    int     lane;
    longint from_tick;
    longint to_tick;
    int     kind;
    int     c;
  } region_t;

  longint       frame_edge = -1;
  longint       next_frame_edge = -1;
  bit           next_frame_aligns = 1'b0;
  bit           reads_expected = 1'b0;
  bit           gaps_allowed = 1'b0;
  bit           overflow_allowed = 1'b0;
  int           delay [LANES];
  int           lane_c [LANES];
  bit           lane_c_known [LANES];
  int           c_adjust [LANES];
  bit           relock [LANES];
  int           relock_low [LANES];
  int           relock_high [LANES];
  bit           lock_each = 1'b0;
  bit           c_bounded = 1'b1;
  longint       frame_lane_edge [LANES];
  bit           c_disagree = 1'b0;
  longint       held_index [LANES];
  region_t      regions[$];
  int           word_rule[int];
  longint       position = 0;
  longint       last_transfer_edge = -1;
  longint       first_transfer_edge = -1;
  longint       transfers = 0;
  int           ticks_skipped = 0;
  bit           ready_random = 1'b0;
  int           ready_percent = 100;
  bit           ready_hold_low = 1'b0;
  bit           hold_pending = 1'b0;
  logic [127:0] held_data;
  logic [2:0]   held_lane;
  longint       core_reset_edges = -1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      delay[lane] = 16;
      lane_c[lane] = 0;
      lane_c_known[lane] = 1'b0;
      c_adjust[lane] = 0;
      relock[lane] = 1'b0;
    end
  end

  function automatic int clamp_delay(input int lane_delay, input int playout);
    int sum;
    sum = lane_delay + playout;
    return sum < 2 ? 2 : (sum > 255 ? 255 : sum);
  endfunction

  function automatic void refresh_delays();
    for (int lane = 0; lane < LANES; lane++)
      delay[lane] = clamp_delay(ring_value[TOP_HOP][TOP_LANE_DELAY + lane], ring_value[TOP_HOP][TOP_PLAYOUT]);
  endfunction

  function automatic logic [127:0] lane_word(input int lane, input longint index);
    if (index < 0 || index >= lane_expects[lane].size())
      return '0;
    return lane_expects[lane][index];
  endfunction

  function automatic int rule_of(input int lane, input longint index);
    int key;
    if (index >= lane_expects[lane].size())
      return KIND_ANY;
    key = lane * 100000 + int'(index);
    if (index >= 0 && word_rule.exists(key))
      return word_rule[key];
    return KIND_EXACT;
  endfunction

  function automatic longint find_word(input int lane, input logic [127:0] value, input longint from_index);
    longint found;
    found = -1;
    foreach (lane_expects[lane][i])
      if (i >= from_index && lane_expects[lane][i] === value) begin
        if (found >= 0)
          return -2;
        found = i;
      end
    return found;
  endfunction

  // The tick of the current core edge, counted from the aligning frame.
  function automatic longint tick_now();
    return (core_edges - frame_edge - 1) / TICK;
  endfunction

  // The lane's current word index from its own edge count.
  function automatic longint word_now(input int lane);
    return (lane_edge(lane) - 9) / WORD_EDGES;
  endfunction

  // The tick whose read returns the lane's word index, by its current c.
  function automatic longint tick_of_word(input int lane, input longint index);
    return index - lane_c[lane] + delay[lane];
  endfunction

  function automatic bit word_fits(input int lane, input longint tick, input logic [127:0] value, input int c);
    longint index;
    int rule;
    index = tick + c - delay[lane];
    rule = rule_of(lane, index);
    if (rule == KIND_ANY)
      return 1'b1;
    if (rule == KIND_ZERO)
      return value === '0;
    if (rule == KIND_EITHER)
      return value === '0 || value === lane_word(lane, index);
    return value === lane_word(lane, index);
  endfunction

  function automatic string word_text(input int lane, input longint tick, input int c);
    longint index;
    index = tick + c - delay[lane];
    return $sformatf("word %0d = %032h", index, lane_word(lane, index));
  endfunction

  task automatic lock_lane(input int lane, input longint tick, input logic [127:0] value);
    longint found;
    int c;
    found = find_word(lane, value, relock[lane] ? relock_low[lane] + tick - delay[lane] : 0);
    if (found == -2)
      fail($sformatf("lane %0d read %032h, which is more than one word of its sequence", lane, value));
    if (found < 0)
      fail($sformatf("lane %0d tick %0d read %032h, which is no word of lane %0d in case %s (or the run outlasts it)",
                     lane, tick, value, lane, case_name));
    c = int'(found - tick) + delay[lane];

    // Every word before c was in the buffer at the frame, so its last CIC output (edge 40j + 39 of its own lane,
    // the top cases having no timing loop) came before it.
    if (!relock[lane] && c_bounded && c > (frame_lane_edge[lane] - 39) / WORD_EDGES + 1)
      fail($sformatf("lane %0d's words put word %0d first after the frame, which its lane had not finished by then",
                     lane, c));
    if (relock[lane] && (c < relock_low[lane] || c > relock_high[lane]))
      fail($sformatf("lane %0d came back with word %0d at tick %0d, its first word after the frame not in %0d..%0d",
                     lane, found, tick, relock_low[lane], relock_high[lane]));
    lane_c[lane] = c;
    lane_c_known[lane] = 1'b1;
    relock[lane] = 1'b0;
    note($sformatf("lane %0d locks at tick %0d: first word after the frame %0d", lane, tick, c));
    if (!lock_each)
      for (int other = 0; other < LANES; other++) begin
        if (!lane_c_known[other] && !relock[other]) begin
          lane_c[other] = c - c_adjust[lane] + c_adjust[other];
          lane_c_known[other] = 1'b1;
        end else if (lane_c_known[other] && lane_c[other] - c_adjust[other] != c - c_adjust[lane]) begin
          c_disagree = 1'b1;
        end
      end
  endtask

  task automatic check_read(input int lane, input longint tick, input logic [127:0] value);
    for (int i = regions.size() - 1; i >= 0; i--)
      if (regions[i].lane == lane && regions[i].from_tick <= tick && tick <= regions[i].to_tick) begin
        case (regions[i].kind)
          KIND_ANY: ;
          KIND_ZERO:
            if (value !== '0)
              fail($sformatf("lane %0d tick %0d read %032h, expected zero", lane, tick, value));
          KIND_EITHER:
            if (value !== '0 && !word_fits(lane, tick, value, regions[i].c))
              fail($sformatf("lane %0d tick %0d read %032h, expected zero or %s", lane, tick, value,
                             word_text(lane, tick, regions[i].c)));
          KIND_BOTH:
            if (value !== '0 && !word_fits(lane, tick, value, regions[i].c) &&
                !(lane_c_known[lane] && word_fits(lane, tick, value, lane_c[lane])))
              fail($sformatf("lane %0d tick %0d read %032h, expected zero, %s or %s", lane, tick, value,
                             word_text(lane, tick, regions[i].c), word_text(lane, tick, lane_c[lane])));
          KIND_SWITCH:
            if (!word_fits(lane, tick, value, regions[i].c) && !word_fits(lane, tick, value, lane_c[lane]))
              fail($sformatf("lane %0d tick %0d read %032h, expected %s or %s", lane, tick, value,
                             word_text(lane, tick, regions[i].c), word_text(lane, tick, lane_c[lane])));
          KIND_OLD:
            if (!word_fits(lane, tick, value, regions[i].c))
              fail($sformatf("lane %0d tick %0d read %032h, expected %s", lane, tick, value,
                             word_text(lane, tick, regions[i].c)));
          KIND_HELD:
            if (value === '0 || $isunknown(value))
              fail($sformatf("lane %0d tick %0d read %032h, expected the word that the lane held", lane, tick,
                             value));
            else
              held_index[lane] = find_word(lane, value, 0);
          default: ;
        endcase
        return;
      end

    if (!lane_c_known[lane]) begin
      if (value !== '0)
        lock_lane(lane, tick, value);
      return;
    end
    if (tick + lane_c[lane] - delay[lane] >= lane_expects[lane].size())
      fail($sformatf("the run outlasts case %s, whose lane %0d has %0d words", case_name, lane,
                     lane_expects[lane].size()));
    if (!word_fits(lane, tick, value, lane_c[lane]))
      fail($sformatf("lane %0d tick %0d read %032h, expected %s", lane, tick, value,
                     word_text(lane, tick, lane_c[lane])));
  endtask

  task automatic handle_transfer(input int lane, input logic [127:0] value);
    longint edge_now;
    longint tick;
    longint timed;
    int expected_lane;
    bit fitted;

    edge_now = core_edges + 1;
    if (!reads_expected)
      fail($sformatf("a word of lane %0d left while no read was due", lane));
    if ($isunknown(value) || $isunknown(lane))
      fail($sformatf("bb_data %032h or bb_lane %0d is unknown in a transfer, %0d words after the frame", value, lane,
                     position));
    if (first_transfer_edge < 0) begin
      first_transfer_edge = edge_now;
      if (position == 0 && (edge_now < frame_edge + 4 || edge_now > frame_edge + 8))
        fail($sformatf("the first word after the frame left %0d cycles after it", edge_now - frame_edge));
    end

    // After a gap in which no reads were due, the tick is taken from the time, the read path being idle.
    if (gaps_allowed && last_transfer_edge >= 0 && edge_now - last_transfer_edge > 12) begin
      timed = (edge_now - frame_edge - 6 - 4 * lane + TICK / 2) / TICK;
      if (timed * LANES + lane < position)
        fail($sformatf("a word of lane %0d at tick %0d came after tick %0d", lane, timed, position / LANES));
      position = timed * LANES + lane;
    end

    expected_lane = int'(position % LANES);
    tick = position / LANES;
    if (lane != expected_lane) begin
      if (!overflow_allowed || lane != 0)
        fail($sformatf("a word of lane %0d left where lane %0d of tick %0d was due", lane, expected_lane, tick));
      tick++;
      position = tick * LANES;
      ticks_skipped++;
    end

    // Behind an overflow whole ticks may be missing: lane 0's word tells which tick this is.
    if (overflow_allowed && lane == 0 && lane_c_known[0] && value !== '0 && !word_fits(0, tick, value, lane_c[0])) begin
      fitted = 1'b0;
      for (int skip = 1; skip < 12 && !fitted; skip++)
        if (word_fits(0, tick + skip, value, lane_c[0])) begin
          fitted = 1'b1;
          tick += skip;
          position = tick * LANES;
          ticks_skipped += skip;
        end
    end

    check_read(lane, tick, value);
    position++;
    last_transfer_edge = edge_now;
    transfers++;
  endtask

  // A run that drives bb_frame and bb_ready itself, and watches the stream on its own clock, sets stream_by_run.
  bit stream_by_run = 1'b0;
  bit frame_held = 1'b0;       // bb_frame high in every cycle, with no frame expected to count

  always @(negedge core_clk) begin : stream_port
    bit ready_next;

    if (!stream_by_run) begin
      if (core_rst_n !== 1'b1 && core_reset_edges >= 1 && bb_valid !== 1'b0)
        fail("bb_valid is not low while the core is in reset");
      if (core_rst_n === 1'b1 && core_reset_edges < 0 && $isunknown(bb_valid))
        fail("bb_valid is unknown");
      if (hold_pending && core_rst_n === 1'b1)
        if (bb_valid !== 1'b1 || bb_data !== held_data || bb_lane !== held_lane)
          fail("bb_valid, bb_data or bb_lane changed while bb_ready was low");

      if (ready_hold_low)
        ready_next = 1'b0;
      else if (ready_random)
        ready_next = (next_random() % 100) < ready_percent;
      else
        ready_next = 1'b1;
      bb_ready = ready_next;
      bb_frame = (next_frame_edge == core_edges + 1) || frame_held;
      if (bb_frame && next_frame_aligns && !frame_held) begin
        frame_edge = core_edges + 1;
        for (int lane = 0; lane < LANES; lane++)
          frame_lane_edge[lane] = lane_edge(lane);
        position = 0;
        first_transfer_edge = -1;
        last_transfer_edge = -1;
        reads_expected = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          lane_c_known[lane] = 1'b0;
        c_disagree = 1'b0;
        regions.delete();
      end

      if (core_rst_n === 1'b1 && bb_valid === 1'b1 && ready_next)
        handle_transfer(int'(bb_lane), bb_data);
      hold_pending = (core_rst_n === 1'b1 && bb_valid === 1'b1 && !ready_next);
      held_data = bb_data;
      held_lane = bb_lane;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges >= 0)
      core_reset_edges++;
  end

  // Frames fall on a grid of ticks counted from core edge 0, which is fixed to every lane's word timing, so
  // the phase sets where a frame falls against the lanes' captures.
  function automatic bit all_locked();
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_c_known[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  // CONFIGURATION
  // The first boundary whose APPLY window has not begun.
  function automatic int next_apply_boundary();
    int word;
    word = int'((lane_edge(0) + 60 * WORD_EDGES) / WORD_EDGES) + 1;
    return ((word + 63) / 64) * 64;
  endfunction

  bit all_lanes [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};

  // STEPS
  class steps;

    static task automatic read_hex(input string path, output logic [127:0] values[$]);
      int handle;
      string line;
      logic [127:0] value;
      values.delete();
      handle = $fopen(path, "r");
      if (handle == 0)
        fail($sformatf("cannot read %s", path));
      while ($fgets(line, handle) > 0)
        if (!is_comment(line) && $sscanf(line, "%h", value) == 1)
          values.push_back(value);
      $fclose(handle);
    endtask

    // config.txt: "lane L ADDR DATA" (loaded at word 64), "lane L EDGE SEGMENT WORD ADDR DATA" and "top ADDR DATA".
    static task automatic read_case(input string name);
      logic [127:0] values[$];
      int handle;
      string line;
      string kind;
      int fields[6];
      int count;
      setting_t setting;

      case_name = name;
      for (int lane = 0; lane < LANES; lane++) begin
        steps::read_hex($sformatf("%s/%s/input_%0d.hex", cases_dir, name, lane), values);
        lane_inputs[lane].delete();
        foreach (values[i])
          lane_inputs[lane].push_back(values[i][15:0]);
        steps::read_hex($sformatf("%s/%s/expect_%0d.hex", cases_dir, name, lane), values);
        lane_expects[lane].delete();
        foreach (values[i])
          lane_expects[lane].push_back(values[i]);
        lane_settings[lane].delete();
      end
      top_settings_addr.delete();
      top_settings_data.delete();

      handle = $fopen($sformatf("%s/%s/config.txt", cases_dir, name), "r");
      if (handle == 0)
        fail($sformatf("cannot read %s/%s/config.txt", cases_dir, name));
      while ($fgets(line, handle) > 0) begin
        if (is_comment(line))
          continue;
        count = $sscanf(line, "%s %d %d %d %d %h %h", kind, fields[0], fields[1], fields[2], fields[3], fields[4],
                        fields[5]);
        if (kind == "lane" && count == 7) begin
          setting.edge_at = fields[1];
          setting.segment = fields[2];
          setting.word = fields[3];
          setting.addr = fields[4];
          setting.data = fields[5];
          lane_settings[fields[0]].push_back(setting);
        end else if (kind == "lane" && $sscanf(line, "%s %d %h %h", kind, fields[0], fields[1], fields[2]) == 4) begin
          setting.edge_at = 64 * WORD_EDGES + 9;
          setting.segment = 0;
          setting.word = 64;
          setting.addr = fields[1];
          setting.data = fields[2];
          lane_settings[fields[0]].push_back(setting);
        end else if (kind == "top" && $sscanf(line, "%s %h %h", kind, fields[0], fields[1]) == 3) begin
          top_settings_addr.push_back(fields[0]);
          top_settings_data.push_back(fields[1]);
        end else begin
          fail($sformatf("config.txt of %s: cannot read the line %s", name, line));
        end
      end
      $fclose(handle);
      note($sformatf("case %s: %0d words per lane", name, lane_expects[0].size()));
    endtask

    // Word-64 settings that differ from the ring registers.
    static task automatic first_settings(output int hops[$], output int addrs[$], output int datas[$]);
      int target[256];
      hops.delete();
      addrs.delete();
      datas.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int addr = 0; addr < 256; addr++)
          target[addr] = register_default(lane, addr);
        foreach (lane_settings[lane][i])
          if (lane_settings[lane][i].segment == 0 && lane_settings[lane][i].word == 64)
            target[lane_settings[lane][i].addr] = lane_settings[lane][i].data;
        for (int addr = 0; addr < 256; addr++)
          if (target[addr] != ring_value[lane][addr]) begin
            hops.push_back(lane);
            addrs.push_back(addr);
            datas.push_back(target[addr]);
          end
      end
    endtask

    // Settings go in while the lanes are held in reset, which asks for no reload, and each lane's reload after
    // its release takes them at word 64. The lane clocks stand still meanwhile, which the simulator takes far
    // faster, and then start with their own phases.
    static task automatic power_up(input string name, input int playout, input int lane_delays[LANES]);
      int hops[$];
      int addrs[$];
      int datas[$];

      steps::read_case(name);
      ring_defaults();
      repeat (3) @(negedge ring_clk);
      ring_release_request = 1'b1;
      while (ring_rst_n !== 1'b1)
        @(negedge ring_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        lane_skip[lane] = 1 << 30;

      steps::first_settings(hops, addrs, datas);
      ring_controller::write_all(hops, addrs, datas, "word-64 settings");
      addrs.delete();
      datas.delete();
      foreach (top_settings_addr[i]) begin
        addrs.push_back(top_settings_addr[i]);
        datas.push_back(top_settings_data[i]);
      end
      if (addrs.size() > 0)
        ring_controller::top_apply(addrs, datas, "the case's top settings");
      steps::top_settings(playout, lane_delays, ENABLE, "top settings");
      refresh_delays();

      // the case starts in every lane at about the same time, at a fixed phase to core_clk
      for (int lane = 0; lane < LANES; lane++) begin
        lane_phase_ps[lane] = 211.0 + (two_phases ? 0.0 : 67.0 * (lane / 2)) + (lane % 2) * lane_period_ps / 2.0;
        lane_skip[lane] = 0;
      end
      repeat (16) @(posedge core_clk);
      while (core_edges % TICK != 0)
        @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++)
        lane_running[lane] = 1'b1;
      steps::release_lanes(all_lanes);
      note($sformatf("case %s starts at edge 0 of every lane", name));
    endtask

    static task automatic top_settings(input int playout, input int lane_delays[LANES], input int ctrl,
                                       input string what);
      int addrs[$];
      int datas[$];
      addrs.push_back(TOP_PLAYOUT);
      datas.push_back(playout);
      for (int lane = 0; lane < LANES; lane++) begin
        addrs.push_back(TOP_LANE_DELAY + lane);
        datas.push_back(lane_delays[lane]);
      end
      addrs.push_back(TOP_CTRL);
      datas.push_back(ctrl);
      ring_controller::top_apply(addrs, datas, what);
    endtask

    static task automatic check_sticky(input int overflow, input int drift, input int underflow, input string what);
      int value;
      ring_controller::read_register(TOP_HOP, STATUS, value);
      if (value[2] != overflow)
        fail($sformatf("%s: STATUS overflow is %0d, expected %0d", what, value[2], overflow));
      ring_controller::read_register(TOP_HOP, TOP_DRIFT, value);
      if (value != drift)
        fail($sformatf("%s: DRIFT is %02h, expected %02h", what, value, drift));
      ring_controller::read_register(TOP_HOP, TOP_UNDERFLOW, value);
      if (value != underflow)
        fail($sformatf("%s: UNDERFLOW is %02h, expected %02h", what, value, underflow));
    endtask

    static task automatic release_lanes(input bit which[LANES]);
      for (int lane = 0; lane < LANES; lane++)
        if (which[lane])
          release_request[lane] = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        while (which[lane] && lane_rst_n[lane] !== 1'b1)
          @(posedge core_clk);
    endtask

    // Reads every lane's STATUS at once until each shows the wanted bits.
    static task automatic wait_lanes_status(input int mask, input int wanted, input real limit_ns, input string what);
      int ids[LANES];
      bit pending;
      pending = 1'b1;
      while (pending) begin
        for (int lane = 0; lane < LANES; lane++)
          ring_controller::ring_send(1'b0, lane, STATUS, 0, ids[lane]);
        pending = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          ring_controller::ring_wait(ids[lane]);
          if (packet_status[ids[lane] % PACKET_SLOTS] != ACK)
            fail($sformatf("%s: STATUS read of lane %0d gave status %0d", what, lane,
                           packet_status[ids[lane] % PACKET_SLOTS]));
          if ((packet_reply_data[ids[lane] % PACKET_SLOTS] & mask) != wanted)
            pending = 1'b1;
        end
        if (pending && now_ns() > limit_ns)
          fail($sformatf("%s: a lane's STATUS did not come to %04h", what, wanted));
      end
    endtask

    // Sends packets to the lanes at once and again for each one refused while an apply was still open.
    static task automatic lane_burst(input int hops[$], input int addrs[$], input int datas[$], input real limit_ns,
                                     input string what);
      int ids[$];
      int index[$];
      int again[$];
      int id;
      for (int i = 0; i < hops.size(); i++)
        again.push_back(i);
      while (again.size() > 0) begin
        if (now_ns() > limit_ns)
          fail($sformatf("%s: lane %0d still refuses writes", what, hops[again[0]]));
        ids.delete();
        index.delete();
        foreach (again[i]) begin
          ring_controller::ring_send(1'b1, hops[again[i]], addrs[again[i]], datas[again[i]], id);
          ids.push_back(id);
          index.push_back(again[i]);
        end
        again.delete();
        foreach (ids[i]) begin
          ring_controller::ring_wait(ids[i]);
          if (packet_status[ids[i] % PACKET_SLOTS] == BUSY)
            again.push_back(index[i]);
          else if (packet_status[ids[i] % PACKET_SLOTS] != ACK)
            fail($sformatf("%s: write of %04h to %02h at lane %0d gave status %0d", what, datas[index[i]],
                           addrs[index[i]], hops[index[i]], packet_status[ids[i] % PACKET_SLOTS]));
          else
            ring_value[hops[index[i]]][addrs[index[i]]] = datas[index[i]];
        end
      end
    endtask

    // Settings for boundary J in every lane: written as soon as the lanes take them, then APPLY to every lane
    // between words J-60 and J-16. With J below 0 the first boundary whose window is still ahead after the
    // writes is taken, and returned.
    static task automatic lane_apply(input int hops[$], input int addrs[$], input int datas[$], inout int boundary,
                                     input string what);
      int apply_hops[$];
      int apply_addrs[$];
      int apply_datas[$];
      steps::lane_burst(hops, addrs, datas, now_ns() + 4000.0, what);
      if (boundary < 0)
        boundary = next_apply_boundary();
      wait_lane_edge(0, boundary * WORD_EDGES + 9 - 60 * WORD_EDGES);
      for (int lane = 0; lane < LANES; lane++) begin
        apply_hops.push_back(lane);
        apply_addrs.push_back(APPLY);
        apply_datas.push_back(1);
      end
      steps::lane_burst(apply_hops, apply_addrs, apply_datas, now_ns() + 1000.0, what);
      for (int lane = 0; lane < LANES; lane++)
        if (lane_edge(lane) > boundary * WORD_EDGES + 9 - 16 * WORD_EDGES)
          fail($sformatf("%s: APPLY of lane %0d came late", what, lane));
      steps::wait_lanes_status(1, 0, now_ns() + 3000.0, what);
      for (int lane = 0; lane < LANES; lane++)
        if (lane_edge(lane) < boundary * WORD_EDGES + 9)
          fail($sformatf("%s: lane %0d loaded before its boundary", what, lane));
        else if (lane_edge(lane) > boundary * WORD_EDGES + 9 + 40 * WORD_EDGES)
          fail($sformatf("%s: lane %0d did not load at its boundary", what, lane));
    endtask

    static task automatic start(input string name, input int playout, input int lane_delays[LANES], input int phase);
      steps::power_up(name, playout, lane_delays);
      steps::frame_at(phase, 1'b1);
      steps::wait_data();
      steps::line_up(phase, "after the first frame");
      for (int lane = 0; lane < LANES; lane++)
        note($sformatf("lane %0d: delay %0d, first word after the frame %0d", lane, delay[lane], lane_c[lane]));
    endtask

    // Reset of one lane from a given phase of its word, with edge 0 again a whole number of words after the old
    // one, so its words keep their phase to the frame and its c moves back by exactly that number.
    static task automatic restart_lane(input int lane, input longint hold_edges, input int phase);
      longint start;
      longint tick;
      int words;
      start = (lane_edge(lane) / WORD_EDGES + 2) * WORD_EDGES + phase;
      words = int'((start + hold_edges + 6) / WORD_EDGES) + 1;
      reset_at_edge[lane] = edge0[lane] + start;
      release_at_edge[lane] = edge0[lane] + words * WORD_EDGES - 2;
      while (lane_rst_n[lane] !== 1'b0)
        @(posedge core_clk);
      tick = tick_now();
      steps::move_lane(lane, tick, words);
      note($sformatf("lane %0d reset at its edge %0d, tick %0d, to start again %0d words on", lane, start, tick,
                     words));
      while (lane_rst_n[lane] !== 1'b1)
        @(posedge core_clk);
    endtask

    // Expected reads of a lane reset at a tick whose edge 0 moves on by whole words: the old words, then for
    // three ticks the old word, zero or the new one, then the new timeline.
    static function automatic void move_lane(input int lane, input longint tick, input int words);
      steps::add_region(lane, -1000, tick + delay[lane] - 2, KIND_OLD, lane_c[lane]);
      steps::add_region(lane, tick + delay[lane] - 1, tick + delay[lane] + 1, KIND_BOTH, lane_c[lane]);
      lane_c[lane] -= words;
      c_adjust[lane] -= words;
    endfunction

    // A reset pulse that falls after_ps after a rising core_clk edge and rises before the next one, so that no
    // core_clk edge samples it low. The core_clk edge is the one that makes the pulse end between the lane's
    // edges 40w - 3 and 40w - 2, counted from the old edge 0, of a later word w. The new edge 0 is then exactly
    // w words on, as in restart_lane.
    static task automatic pulse_lane(input int lane, input real after_ps, input real width_ps);
      longint last;       // edge 40w - 3, the last one before the release
      real    last_ps;
      real    rise_ps;
      int     words;
      int     edges;
      longint tick;

      // the core_clk edge
      words = int'(lane_edge(lane) / WORD_EDGES) + 2;
      last = edge0[lane] + words * WORD_EDGES - 3;
      while (lane_edges[lane] < last - 3)
        @(posedge core_clk);
      last_ps = lane_rise_ps[lane] + (last - lane_edges[lane]) * lane_period_ps;
      edges = 0;
      rise_ps = now_ps() + after_ps + width_ps;
      while (rise_ps < last_ps + 50.0) begin
        edges++;
        rise_ps += core_period_ps;
      end
      if (rise_ps > last_ps + lane_period_ps - 50.0 || after_ps + width_ps > core_period_ps - 20.0)
        fail($sformatf("lane %0d: no core_clk edge puts the end of a %0.0f ps pulse %0.0f ps after it past edge %0d",
                       lane, width_ps, after_ps, last - edge0[lane]));

      // The model takes 0xAAAA before the new edge 0, which the old word's last edges get here. That word is
      // lost to the reset.
      edge0[lane] = last + 3;

      // pulse
      repeat (edges)
        @(posedge core_clk);
      #(after_ps * PS);
      lane_rst_n[lane] = 1'b0;
      #(width_ps * PS);
      lane_rst_n[lane] = 1'b1;
      @(posedge core_clk);
      tick = tick_now();
      steps::move_lane(lane, tick, words);
      note($sformatf("lane %0d reset for %0.0f ps from %0.0f ps after a core_clk edge, tick %0d, edge 0 %0d words on",
                     lane, width_ps, after_ps, tick, words));
    endtask

    static task automatic realign_at(input int phase);
      int addrs[$];
      int datas[$];
      addrs.push_back(TOP_CTRL);
      datas.push_back(ENABLE | REALIGN);
      ring_controller::top_apply(addrs, datas, "REALIGN");
      ring_value[TOP_HOP][TOP_CTRL] = ENABLE;
      steps::stop_reads();
      refresh_delays();
      steps::frame_at(phase, 1'b1);
    endtask

    // Lanes started together line up, unless the frame fell on their capture point. A frame half a tick away
    // must then line them up.
    static task automatic line_up(input int phase, input string what);
      steps::wait_locked(300, what);
      steps::wait_ticks(2);
      if (c_disagree) begin
        note("the lanes did not line up at this frame, which fell on their capture point; aligning again");
        steps::realign_at(phase + TICK / 2);
        steps::wait_locked(300, what);
        steps::wait_ticks(2);
        if (c_disagree)
          fail($sformatf("%s: the lanes do not line up", what));
      end
    endtask

    static task automatic wait_locked(input int ticks, input string what);
      for (int i = 0; i < ticks && !all_locked(); i++)
        steps::wait_ticks(1);
      if (!all_locked())
        fail($sformatf("%s: the lanes' words did not appear on the stream", what));
    endtask

    static task automatic frame_at(input int phase, input bit aligns);
      longint target;
      target = ((core_edges + 3 * TICK) / TICK) * TICK + phase;
      next_frame_aligns = aligns;
      next_frame_edge = target;
      while (core_edges < target + 1)
        @(posedge core_clk);
      next_frame_edge = -1;
    endtask

    static task automatic clear_sticky(input int ctrl);
      int addrs[$];
      int datas[$];
      addrs.push_back(TOP_CTRL);
      datas.push_back(ctrl | CLEAR);
      ring_controller::top_apply(addrs, datas, "CLEAR");
      ring_value[TOP_HOP][TOP_CTRL] = ctrl;
    endtask

    static task automatic check_lanes_status(input int drop_mask);
      int value;
      for (int lane = 0; lane < LANES; lane++) begin
        ring_controller::read_register(lane, STATUS, value);
        if (value[2] != drop_mask[lane])
          fail($sformatf("lane %0d STATUS DROP is %0d, expected %0d", lane, value[2], drop_mask[lane]));
      end
    endtask

    // Waits until every lane has sent word 64 and the reads have reached its data.
    static task automatic wait_data();
      int most;
      most = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (delay[lane] > most)
          most = delay[lane];
      wait_lane_edge(0, (72 + most) * WORD_EDGES);
    endtask

    static task automatic stop_lane_clock(input int lane, input int words);
      lane_skip[lane] = words * WORD_EDGES;
      while (lane_skip[lane] > 0)
        @(posedge core_clk);
    endtask

    static task automatic wait_ticks(input int count);
      repeat (count * TICK) @(posedge core_clk);
    endtask

    static function automatic void add_region(input int lane, input longint from_tick, input longint to_tick,
                                              input int kind, input int c);
      region_t region;
      region.lane = lane;
      region.from_tick = from_tick;
      region.to_tick = to_tick;
      region.kind = kind;
      region.c = c;
      regions.push_back(region);
    endfunction

    static function automatic void set_rule(input int lane, input longint from, input longint to, input int kind);
      for (longint index = from; index <= to && index < lane_expects[lane].size(); index++)
        if (index >= 0)
          word_rule[lane * 100000 + int'(index)] = kind;
    endfunction

    static task automatic stop_reads();
      repeat (16) @(posedge core_clk);
      reads_expected = 1'b0;
    endtask

  endclass

  // RUNS

  int no_delays [LANES] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic run_workload();
    longint first_edge;
    longint first_count;
    steps::start("top_workload", 16, no_delays, 5);
    first_edge = last_transfer_edge;
    first_count = transfers;
    $display("FIGURE load_from_ns %0.1f", now_ns());

    // frames after the first only compare, whatever their phase
    for (int i = 0; i < 3; i++) begin
      steps::frame_at(int'(next_random() % TICK), 1'b0);
      steps::wait_ticks(6);
    end
    steps::wait_ticks(8);
    $display("FIGURE cycles_per_word %0.2f", real'(last_transfer_edge - first_edge) / (transfers - first_count));
    $display("FIGURE load_to_ns %0.1f", now_ns());
    steps::check_sticky(0, 0, 0, "after the workload");
    steps::check_lanes_status(0);
  endtask

  task automatic run_backpressure();
    int value;
    steps::start("top_workload", 4, no_delays, 5);

    // bb_valid does not wait for bb_ready: with ready held low from a cycle without a word, the next word is offered.
    // The port is read 1 ps after each edge, so that a word taken on the edge itself is not mistaken for one
    // offered with ready low.
    @(posedge core_clk);
    #1ps;
    while (bb_valid !== 1'b0) begin
      @(posedge core_clk);
      #1ps;
    end
    ready_hold_low = 1'b1;
    begin
      bit offered = 1'b0;
      repeat (12) begin
        @(posedge core_clk);
        #1ps;
        if (bb_valid === 1'b1)
          offered = 1'b1;
      end
      if (!offered)
        fail("bb_valid waited for bb_ready: no word offered in 12 cycles with ready low");
    end
    ready_hold_low = 1'b0;
    steps::wait_ticks(2);

    // random ready, with room for the stream to keep up
    ready_percent = 45;
    ready_random = 1'b1;
    steps::wait_ticks(40);
    ready_random = 1'b0;
    steps::wait_ticks(2);
    steps::check_sticky(0, 0, 0, "after random backpressure");

    // a long stall: the oldest tick's pending reads are dropped, the rest leave in order
    overflow_allowed = 1'b1;
    ready_hold_low = 1'b1;
    repeat (150) @(posedge core_clk);
    ready_hold_low = 1'b0;
    steps::wait_ticks(12);
    overflow_allowed = 1'b0;
    if (ticks_skipped == 0)
      fail("no read was dropped behind a stall of 150 cycles");
    note($sformatf("%0d ticks dropped behind the stall", ticks_skipped));
    ring_controller::read_register(TOP_HOP, STATUS, value);
    if (!value[2])
      fail("STATUS overflow is not set after the stall");
    steps::clear_sticky(ENABLE);
    steps::check_sticky(0, 0, 0, "after CLEAR");
    steps::wait_ticks(10);
  endtask

  // Frames swept over a tick against the lanes' capture point. Each lane's first word after the frame moves
  // once, by one word, at nearly the same phase in every lane; the delays move the reads exactly.
  task automatic run_frame_align();
    int delays [LANES] = '{0, 3, 6, 9, 12, 15, 18, 21};
    int old_delay [LANES];
    int switch_region [LANES];
    int moved [LANES][TICK + 1];
    int step [LANES];
    int lowest;
    int highest;
    int addrs[$];
    int datas[$];
    steps::start("top_workload", 4, delays, 0);

    lock_each = 1'b1;
    for (int phase = 0; phase <= TICK; phase += SWEEP_STEP) begin
      steps::realign_at(phase);
      steps::wait_locked(40, "frame sweep");
      for (int lane = 0; lane < LANES; lane++)
        moved[lane][phase] = lane_c[lane] - int'((frame_edge - phase) / TICK);
    end
    lowest = TICK;
    highest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      step[lane] = -1;
      for (int phase = SWEEP_STEP; phase <= TICK; phase += SWEEP_STEP) begin
        if (moved[lane][phase] - moved[lane][phase - SWEEP_STEP] < 0 ||
            moved[lane][phase] - moved[lane][phase - SWEEP_STEP] > 1)
          fail($sformatf("lane %0d's first word moved by %0d from frame phase %0d to %0d", lane,
                         moved[lane][phase] - moved[lane][phase - SWEEP_STEP], phase - SWEEP_STEP, phase));
        if (moved[lane][phase] != moved[lane][phase - SWEEP_STEP])
          step[lane] = phase;
      end
      if (moved[lane][TICK] - moved[lane][0] != 1)
        fail($sformatf("lane %0d's first word moved by %0d over a tick of frame phases", lane,
                       moved[lane][TICK] - moved[lane][0]));
      lowest = step[lane] < lowest ? step[lane] : lowest;
      highest = step[lane] > highest ? step[lane] : highest;
      note($sformatf("lane %0d: first word moves at frame phase %0d", lane, step[lane]));
    end
    if (highest - lowest > SWEEP_STEP)
      fail($sformatf("the lanes' capture points spread over frame phases %0d to %0d", lowest, highest));
    lock_each = 1'b0;

    // aligned away from the capture point, every lane reads word s + c - D with one c
    steps::realign_at((lowest + TICK / 2) % TICK);
    steps::line_up((lowest + TICK / 2) % TICK, "after the sweep");

    // New delays move each lane's reads by exactly the change. Lane 0 goes to the largest sum, 255, which its
    // read slot (phase 0, ahead of the lanes' captures) keeps one word clear of the writer. While the apply
    // travels, a read may use either delay.
    addrs.push_back(TOP_PLAYOUT);
    datas.push_back(9);
    addrs.push_back(TOP_LANE_DELAY + 0);
    datas.push_back(250);
    addrs.push_back(TOP_LANE_DELAY + 2);
    datas.push_back(0);
    for (int lane = 0; lane < LANES; lane++) begin
      old_delay[lane] = delay[lane];
      switch_region[lane] = regions.size();
      steps::add_region(lane, tick_now(), 1 << 30, KIND_SWITCH,
                        lane_c[lane] - clamp_delay(lane == 0 ? 250 : (lane == 2 ? 0 : delays[lane]), 9) + delay[lane]);
    end
    ring_controller::top_apply(addrs, datas, "new delays");
    refresh_delays();
    for (int lane = 0; lane < LANES; lane++) begin
      regions[switch_region[lane]].to_tick = tick_now() + 1;
      regions[switch_region[lane]].c = lane_c[lane] + delay[lane] - old_delay[lane];
    end
    if (delay[0] != 255 || delay[2] != 9 || delay[7] != 30)
      fail("the bench's delays are wrong");
    steps::wait_ticks(10);
    steps::check_sticky(0, 0, 0, "after the frame sweep");
  endtask

  // Each lane is reset at its own phase of the word period, five lane cycles apart, so some resets fall in
  // every part of an open handshake.
  task automatic run_lane_reset_handshake();
    steps::start("top_workload", 4, no_delays, 5);
    fork
      steps::restart_lane(0, 8, 2);
      steps::restart_lane(1, 8, 7);
      steps::restart_lane(2, 8, 12);
      steps::restart_lane(3, 8, 17);
      steps::restart_lane(4, 8, 22);
      steps::restart_lane(5, 8, 27);
      steps::restart_lane(6, 8, 32);
      steps::restart_lane(7, 8, 37);
    join
    wait_lane_edge(0, lane_edge(0) + (72 + 8) * WORD_EDGES);
    steps::wait_ticks(4);
    steps::check_sticky(0, 0, 0, "after the lane resets");
  endtask

  // Every column and address is written with its lane's own words and read back: the reads run for more than
  // 256 ticks, so the address W0 + s - D passes every entry of each SRAM behind the writer. Each lane is also
  // reset three times, 85 ticks apart, so that the address of its rejoin write takes both values of every bit
  // that a step of 85 or 170 turns over, the top bit among them.
  //
  // A lane's writes must also keep their order while a read holds its column. With frames at phase 7, lane 1's
  // words reach its column in phase 1 of a tick, and while it rejoins a zero write is due in phase 0. For each
  // of its resets the stream is held from the offer of lane 0's word two ticks before its first word, which
  // leaves lane 1's next read at the head of the pending reads behind a full FIFO, and one word is let go in
  // phase 30 of the tick before: that read then holds the column in phase 1, the zero waits, the word arrives
  // behind it and must still be written after the zero, on W0 + s.
  localparam int SWEEP_TICKS = 264;
  localparam int ORDER_PHASE = 7;

  // The scheduler's phase in the cycle that the last core edge began.
  function automatic int tick_phase();
    return int'((core_edges - frame_edge - 1) % TICK);
  endfunction

  task automatic read_in_phase_one(input longint target_tick);
    while (tick_now() < target_tick - 2)
      @(posedge core_clk);
    do begin
      @(posedge core_clk);
      #1ps;
    end while (!(bb_valid === 1'b1 && bb_lane === 3'd0));
    ready_hold_low = 1'b1;
    while (!(tick_now() == target_tick - 1 && tick_phase() == TICK - 2))
      @(posedge core_clk);
    ready_hold_low = 1'b0;
    @(posedge core_clk);
    ready_hold_low = 1'b1;
    repeat (4)
      @(posedge core_clk);
    ready_hold_low = 1'b0;
  endtask

  task automatic sweep_lane(input int lane, input longint first_tick);
    for (int round = 0; round < 3; round++) begin
      while (tick_now() < first_tick + 4 + 2 * lane + 85 * round)
        @(posedge core_clk);
      steps::restart_lane(lane, 8, 20);
      // the first word after the reset reaches the column three ticks after the release
      if (lane == 1)
        read_in_phase_one(tick_now() + 3);
    end
  endtask

  task automatic run_buffer_sweep();
    longint first_tick;
    two_phases = 1'b1;
    steps::start("top_workload", 4, no_delays, ORDER_PHASE);
    first_tick = tick_now();
    fork
      sweep_lane(0, first_tick);
      sweep_lane(1, first_tick);
      sweep_lane(2, first_tick);
      sweep_lane(3, first_tick);
      sweep_lane(4, first_tick);
      sweep_lane(5, first_tick);
      sweep_lane(6, first_tick);
      sweep_lane(7, first_tick);
    join
    while (tick_now() < first_tick + SWEEP_TICKS)
      @(posedge core_clk);
    steps::check_sticky(0, 0, 0, "after the sweep");
    note($sformatf("reads from tick %0d to %0d, three resets of every lane", first_tick, tick_now()));
  endtask

  // A rejoining lane whose first word reaches its column in the cycle of a tick, in which a zero write is also
  // due: the word must land on W0 + s and the lane's writes go on from there (Plan, section Jitter buffer). With
  // frames at phase 8 the odd lanes' words arrive in phase 0, and those four lanes are reset.
  task automatic run_rejoin_on_tick();
    two_phases = 1'b1;
    steps::start("top_workload", 4, no_delays, ORDER_PHASE + 1);
    fork
      steps::restart_lane(1, 8, 20);
      steps::restart_lane(3, 8, 20);
      steps::restart_lane(5, 8, 20);
      steps::restart_lane(7, 8, 20);
    join
    wait_lane_edge(1, (72 + 8) * WORD_EDGES);
    steps::wait_ticks(4);
    steps::check_sticky(0, 0, 0, "after the rejoins");
  endtask

  // Lane reset pulses shorter than a core_clk period, which no core_clk edge samples low. Each lane is still held
  // off and rejoins on W0 + s, and a frame after the rejoins finds every pointer in place. The pulses fall 20 ps
  // after a core_clk edge (across a lane_clk edge), in the middle of a period, 20 ps before the next edge
  // (across a lane_clk edge), and one lasts 50 ps.
  task automatic run_short_lane_reset();
    steps::start("top_workload", 4, no_delays, 5);
    steps::wait_ticks(4);
    fork
      steps::pulse_lane(0, 20.0, 372.0);
      steps::pulse_lane(4, 625.0, 372.0);
      steps::pulse_lane(5, 193.0, 372.0);
      steps::pulse_lane(7, 500.0, 50.0);
    join
    wait_lane_edge(5, (72 + 8) * WORD_EDGES);
    steps::frame_at(5, 1'b0);
    steps::wait_ticks(4);
    steps::check_sticky(0, 0, 0, "after the short resets");
  endtask

  // Lane 3 is held in reset for about 2 us. A frame in the middle of the outage finds its pointer in place,
  // because the zero fill keeps it moving, and the lane comes back in its old place.
  task automatic run_outage();
    two_phases = 1'b1;
    steps::start("top_workload", 4, no_delays, 5);
    steps::wait_ticks(4);
    fork
      steps::restart_lane(3, 61 * WORD_EDGES, 17);
      begin
        steps::wait_ticks(30);
        steps::frame_at(5, 1'b0);
      end
    join
    steps::check_sticky(0, 0, 0, "in the outage");
    wait_lane_edge(3, (72 + 8) * WORD_EDGES);
    steps::frame_at(5, 1'b0);
    steps::wait_ticks(4);
    steps::check_sticky(0, 0, 0, "after the outage");
  endtask

  // The lanes go idle at their boundary J_in, and the top's IDLE is set for all of them just after their last
  // word. After 256 ticks of zero fill nothing is read. The top's IDLE is cleared after the lanes' exit at J_out
  // and before their first data: reads give zeros until the new words, and never a word from before the sleep.
  // The new words come one strobe later than the old timeline, so c may take one of two values.
  task automatic run_idle();
    int entry;
    int leave;
    int addrs[$];
    int datas[$];
    int hops[$];
    int zero_region [LANES];
    bit entry_done;
    bit exit_done;
    entry = -1;
    leave = -1;
    two_phases = 1'b1;
    steps::power_up("top_idle", 16, no_delays);
    foreach (lane_settings[0][i]) begin
      if (lane_settings[0][i].addr == LANE_CTRL && lane_settings[0][i].data[0] && entry < 0)
        entry = lane_settings[0][i].word;
      else if (lane_settings[0][i].addr == LANE_CTRL && !lane_settings[0][i].data[0] && entry >= 0 && leave < 0)
        leave = lane_settings[0][i].word;
    end
    if (entry < 0 || leave < 0)
      fail("top_idle has no idle entry and exit in its lane settings");
    if (leave - entry < 264)
      fail("top_idle leaves too little time for the top's 256-tick fill");

    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < lane_settings[lane].size(); i++)
        if (lane_settings[lane][i].word == entry) begin
          hops.push_back(lane);
          addrs.push_back(lane_settings[lane][i].addr);
          datas.push_back(lane_settings[lane][i].data);
        end
    entry_done = 1'b0;
    fork
      begin
        steps::lane_apply(hops, addrs, datas, entry, "idle entry");
        entry_done = 1'b1;
      end
    join_none
    steps::frame_at(5, 1'b1);
    steps::wait_data();
    steps::line_up(5, "after the first frame");

    // The top's IDLE goes on a few words before the lanes stop: had the writer stopped first, the reads would
    // pass it. The last words before the sleep are taken or discarded.
    wait_lane_edge(0, (entry - 10) * WORD_EDGES + 9);
    for (int lane = 0; lane < LANES; lane++) begin
      steps::set_rule(lane, entry - 8, entry - 1, KIND_EITHER);
      zero_region[lane] = regions.size();
      steps::add_region(lane, tick_of_word(lane, entry), 1 << 30, KIND_ZERO, 0);
    end
    addrs.delete();
    datas.delete();
    addrs.push_back(TOP_IDLE);
    datas.push_back(8'hFF);
    ring_controller::top_apply(addrs, datas, "top IDLE");
    while (!entry_done)
      @(posedge core_clk);

    // exit settings written during the sleep and applied at their boundary
    hops.delete();
    addrs.delete();
    datas.delete();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < lane_settings[lane].size(); i++)
        if (lane_settings[lane][i].word == leave) begin
          hops.push_back(lane);
          addrs.push_back(lane_settings[lane][i].addr);
          datas.push_back(lane_settings[lane][i].data);
        end
    exit_done = 1'b0;
    fork
      begin
        steps::lane_apply(hops, addrs, datas, leave, "idle exit");
        exit_done = 1'b1;
      end
    join_none

    // after the fill nothing is read, and frames three ticks apart find every pointer stepping on W0 + s
    gaps_allowed = 1'b1;
    steps::wait_ticks(256 + 3);
    reads_expected = 1'b0;
    $display("FIGURE idle_from_ns %0.1f", now_ns());
    steps::frame_at(5, 1'b0);
    steps::frame_at(5, 1'b0);
    wait_lane_edge(0, (leave - 1) * WORD_EDGES + 9);
    $display("FIGURE idle_to_ns %0.1f", now_ns());

    // the top's IDLE cleared between the lanes' exit and their first data
    while (!exit_done)
      @(posedge core_clk);
    wait_lane_edge(0, (leave + 3) * WORD_EDGES + 9);
    for (int lane = 0; lane < LANES; lane++) begin
      regions[zero_region[lane]].to_tick = tick_now() - 1;
      relock[lane] = 1'b1;
      relock_low[lane] = lane_c[lane] - (leave - entry) - 1;
      relock_high[lane] = lane_c[lane] - (leave - entry);
      lane_c_known[lane] = 1'b0;
    end
    reads_expected = 1'b1;
    addrs.delete();
    datas.delete();
    addrs.push_back(TOP_IDLE);
    datas.push_back(8'h00);
    ring_controller::top_apply(addrs, datas, "top IDLE cleared");
    wait_lane_edge(0, (leave + 12) * WORD_EDGES + 9);
    steps::wait_ticks(delay[0] + 4);
    steps::wait_locked(40, "after the wake");
    if (c_disagree)
      fail("the lanes do not line up after the wake");
    steps::wait_ticks(8);
    steps::check_sticky(0, 0, 0, "after the wake");
  endtask

  // With the smallest delay sum, a lane that falls two or three words behind meets the reader: its reads
  // return zeros, UNDERFLOW and then DRIFT are set for it alone, and a realign with CLEAR restores it.
  task automatic run_underflow();
    int value;
    int behind;
    int addrs[$];
    int datas[$];
    two_phases = 1'b1;
    steps::start("top_workload", 1, no_delays, 5);
    for (int lane = 0; lane < LANES; lane++)
      if (delay[lane] != 2)
        fail("the delay sum is not held at 2");
    steps::wait_ticks(4);
    steps::check_sticky(0, 0, 0, "before the late lane");

    steps::add_region(5, tick_now(), 1 << 30, KIND_EITHER, lane_c[5]);
    behind = 2;
    steps::stop_lane_clock(5, 2);
    steps::wait_ticks(6);
    ring_controller::read_register(TOP_HOP, TOP_UNDERFLOW, value);
    if (value == 0) begin
      behind = 3;
      steps::stop_lane_clock(5, 1);
      steps::wait_ticks(6);
      ring_controller::read_register(TOP_HOP, TOP_UNDERFLOW, value);
    end
    if (value != 8'h20)
      fail($sformatf("UNDERFLOW is %02h with lane 5 %0d words behind at the smallest delay", value, behind));
    steps::add_region(5, tick_now() + 1, 1 << 30, KIND_ZERO, 0);
    steps::wait_ticks(8);
    note($sformatf("lane 5 meets the reader %0d words behind", behind));

    steps::frame_at(5, 1'b0);
    steps::wait_ticks(2);
    steps::check_sticky(0, 8'h20, 8'h20, "after a frame with lane 5 behind");

    c_adjust[5] = -behind;
    addrs.push_back(TOP_CTRL);
    datas.push_back(ENABLE | REALIGN | CLEAR);
    ring_controller::top_apply(addrs, datas, "REALIGN and CLEAR");
    ring_value[TOP_HOP][TOP_CTRL] = ENABLE;
    steps::stop_reads();
    steps::frame_at(5, 1'b1);
    steps::line_up(5, "after the realign");
    steps::wait_ticks(6);
    steps::check_sticky(0, 0, 0, "after the realign");
  endtask

  // A core reset alone, held for three word periods: nothing leaves while it is held, and bb_frame and bb_ready
  // are ignored. Every lane keeps its word and drops the later ones (DROP). bb_frame is held high from inside the
  // reset, so the first edge that counts after the release records, and the first word leaves exactly 8 cycles
  // after it. The held word is the first written after that frame, so tick D reads it from W0, and the lane's
  // next words follow it with the dropped ones missing. The reads before tick D return what the buffer kept.
  //
  // The held word is the one whose handshake is open when the reset is asserted, or else the next one. In the
  // tick of the assertion the lane's word c + T is due, so the held word is c + T or c + T + 1.
  task automatic run_core_reset();
    longint release_edge;
    longint reset_tick;
    int     c_before [LANES];
    two_phases = 1'b1;
    steps::start("top_workload", 4, no_delays, 5);
    steps::wait_ticks(5);
    @(negedge core_clk);
    reset_tick = tick_now();
    for (int lane = 0; lane < LANES; lane++) begin
      c_before[lane] = lane_c[lane];
      held_index[lane] = -1;
    end
    core_rst_n = 1'b0;
    core_reset_edges = 0;
    reads_expected = 1'b0;
    ready_random = 1'b1;
    ready_percent = 50;
    repeat (88) @(negedge core_clk);
    frame_held = 1'b1;
    repeat (10) @(negedge core_clk);
    ready_random = 1'b0;
    core_rst_n = 1'b1;
    release_edge = core_edges;
    lock_each = 1'b1;
    c_bounded = 1'b0;
    next_frame_aligns = 1'b1;
    next_frame_edge = release_edge + 3;
    while (core_edges < release_edge + 2)
      @(posedge core_clk);
    frame_held = 1'b0;
    while (core_edges < release_edge + 4)
      @(posedge core_clk);
    next_frame_edge = -1;
    if (frame_edge != release_edge + 3)
      fail("the frame after the core reset was not taken");
    for (int lane = 0; lane < LANES; lane++) begin
      steps::add_region(lane, -1000, delay[lane] - 1, KIND_ANY, 0);
      steps::add_region(lane, delay[lane], delay[lane], KIND_HELD, 0);
    end
    steps::wait_locked(delay[0] + 40, "after the core reset");
    note($sformatf("core reset asserted in tick %0d", reset_tick));
    for (int lane = 0; lane < LANES; lane++) begin
      if (held_index[lane] < 0)
        fail($sformatf("lane %0d: the word read at tick %0d after the core reset is no single word of the lane",
                       lane, delay[lane]));
      if (held_index[lane] < c_before[lane] + reset_tick || held_index[lane] > c_before[lane] + reset_tick + 1)
        fail($sformatf("lane %0d held word %0d in the core reset, expected word %0d or %0d", lane, held_index[lane],
                       c_before[lane] + reset_tick, c_before[lane] + reset_tick + 1));
      if (lane_c[lane] <= held_index[lane])
        fail($sformatf("lane %0d: word %0d follows its held word %0d, expected a later one after the drops", lane,
                       lane_c[lane] + 1, held_index[lane]));
      note($sformatf("lane %0d held word %0d through the core reset and dropped %0d", lane, held_index[lane],
                     lane_c[lane] - held_index[lane]));
    end
    if (first_transfer_edge != frame_edge + 8)
      fail($sformatf("the first word after the core reset left %0d cycles after the frame, expected 8",
                     first_transfer_edge - frame_edge));
    steps::check_lanes_status(8'hFF);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_c[lane] - lane_c[0] > 1 || lane_c[0] - lane_c[lane] > 1)
        fail($sformatf("lane %0d is %0d words away from lane 0 after the core reset", lane, lane_c[lane] - lane_c[0]));
    steps::wait_ticks(8);
    lock_each = 1'b0;
    c_bounded = 1'b1;
    steps::realign_at(5);
    steps::line_up(5, "after the core reset");
    steps::wait_ticks(4);
    steps::check_sticky(0, 0, 0, "after the core reset");
  endtask

  // A ring reset alone: settings return to their defaults in the ring and in what runs (zero words, no reads),
  // a packet whose first symbol is on the third edge after the release is served, and with the settings
  // applied again the stream resumes in its old place.
  task automatic run_ring_reset();
    int flying;
    int during;
    int first;
    int boundary;
    int hops[$];
    int addrs[$];
    int datas[$];
    two_phases = 1'b1;

    // The reset comes soon after the first data, so that the settings can be applied again at word 192. Each
    // lane is followed on its own, the alignment not being under test here.
    steps::power_up("top_workload", 4, no_delays);
    lock_each = 1'b1;
    steps::frame_at(5, 1'b1);
    wait_lane_edge(0, 72 * WORD_EDGES + 9);

    gaps_allowed = 1'b1;
    ring_controller::ring_send(1'b0, TOP_HOP, TOP_PLAYOUT, 0, flying);
    repeat (6) @(negedge ring_clk);
    ring_reset_request = 1'b1;
    while (ring_rst_n !== 1'b0)
      @(negedge ring_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      steps::set_rule(lane, word_now(lane) - 1, word_now(lane) + 2, KIND_ANY);
      steps::set_rule(lane, word_now(lane) + 3, 1 << 20, KIND_ZERO);
    end
    ring_controller::ring_send(1'b0, 3, LANE_CARRIER_EN, 0, during);
    repeat (10) @(negedge ring_clk);
    reads_expected = 1'b0;
    ring_release_request = 1'b1;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
    if (!packet_lost[flying % PACKET_SLOTS] || !packet_lost[during % PACKET_SLOTS])
      fail("a packet that was in the ring during its reset came back");
    ring_controller::ring_send(1'b0, TOP_HOP, TOP_CTRL, 0, first);
    ring_controller::ring_wait(first);
    if (packet_lost[first % PACKET_SLOTS] || packet_status[first % PACKET_SLOTS] != ACK ||
        packet_reply_data[first % PACKET_SLOTS] != 0)
      fail($sformatf("the first read after the ring reset gave %04h with status %0d, lost %0d",
                     packet_reply_data[first % PACKET_SLOTS], packet_status[first % PACKET_SLOTS],
                     packet_lost[first % PACKET_SLOTS]));
    ring_controller::expect_read(7, 'h40, 0, "after the ring reset");
    note($sformatf("ring reset at lane 0 word %0d", word_now(0)));

    // ENABLE again: the reads resume where the alignment stands, with zero words until the lanes' settings
    // are applied again at a later boundary
    steps::first_settings(hops, addrs, datas);
    steps::lane_burst(hops, addrs, datas, now_ns() + 4000.0, "settings after the ring reset");
    boundary = next_apply_boundary();
    if (boundary + 20 >= lane_expects[0].size())
      fail($sformatf("%s is too short for an apply at word %0d", case_name, boundary));
    for (int lane = 0; lane < LANES; lane++)
      for (int index = boundary; index < lane_expects[lane].size(); index++)
        word_rule.delete(lane * 100000 + index);
    reads_expected = 1'b1;
    steps::top_settings(4, no_delays, ENABLE, "ENABLE after the ring reset");
    hops.delete();
    addrs.delete();
    datas.delete();
    steps::lane_apply(hops, addrs, datas, boundary, "settings after the ring reset");
    note($sformatf("settings applied again at word %0d", boundary));
    wait_lane_edge(0, (boundary + delay[0] + 10) * WORD_EDGES);
    steps::check_sticky(0, 0, 0, "after the ring reset");
  endtask

  task automatic run_ring_access();
    int value;
    int id;
    int ids[$];
    int taps;
    int unused[8] = '{'h03, 'h04, 'h05, 'h0A, 'h0F, 'h18, 'h40, 'hFF};
    bit lanes_but_six [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};

    steps::read_case("top_workload");
    ring_defaults();
    repeat (3) @(negedge ring_clk);
    ring_release_request = 1'b1;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // top defaults, unused and read-only addresses, with the lanes held in reset and their clocks stopped
    for (int lane = 0; lane < LANES; lane++)
      lane_skip[lane] = 1 << 30;
    read_check(TOP_HOP, TOP_CTRL, 0);
    read_check(TOP_HOP, TOP_PLAYOUT, 16'h0010);
    read_check(TOP_HOP, TOP_IDLE, 0);
    read_check(TOP_HOP, APPLY, 0);
    read_check(TOP_HOP, STATUS, 0);
    read_check(TOP_HOP, TOP_DRIFT, 0);
    read_check(TOP_HOP, TOP_UNDERFLOW, 0);
    for (int lane = 0; lane < LANES; lane++)
      read_check(TOP_HOP, TOP_LANE_DELAY + lane, 0);
    foreach (unused[i])
      read_check(TOP_HOP, unused[i], 0, BADADDR);
    write_check(TOP_HOP, STATUS, 0, BADADDR);
    write_check(TOP_HOP, TOP_DRIFT, 0, BADADDR);
    write_check(TOP_HOP, TOP_UNDERFLOW, 0, BADADDR);
    write_check(TOP_HOP, 'h05, 0, BADADDR);
    ring_controller::run_batch("top defaults");

    // read-back with unused bits at zero, each read right behind its write
    write_check(TOP_HOP, TOP_PLAYOUT, 16'hFFFF, ACK);
    read_check(TOP_HOP, TOP_PLAYOUT, 16'h00FF);
    write_check(TOP_HOP, TOP_IDLE, 16'hFF5A, ACK);
    read_check(TOP_HOP, TOP_IDLE, 16'h005A);
    write_check(TOP_HOP, TOP_LANE_DELAY + 3, 16'hFFFF, ACK);
    read_check(TOP_HOP, TOP_LANE_DELAY + 3, 16'h00FF);
    write_check(TOP_HOP, TOP_CTRL, 16'hFFF8, ACK);
    read_check(TOP_HOP, TOP_CTRL, 16'h0000);
    write_check(TOP_HOP, TOP_CTRL, ENABLE | REALIGN, ACK);
    read_check(TOP_HOP, TOP_CTRL, ENABLE | REALIGN);
    ring_controller::run_batch("top read-back");

    // each lane delay keeps its value through writes and reads of the other registers
    for (int lane = 0; lane < LANES; lane++)
      write_check(TOP_HOP, TOP_LANE_DELAY + lane, 16'h0011 * lane + 1, ACK);
    write_check(TOP_HOP, TOP_PLAYOUT, 16'h0020, ACK);
    write_check(TOP_HOP, TOP_IDLE, 16'h00A5, ACK);
    read_check(TOP_HOP, TOP_CTRL, ENABLE | REALIGN);
    for (int lane = 0; lane < LANES; lane++)
      read_check(TOP_HOP, 'h08 + lane, 0, lane < 2 ? ACK : BADADDR);
    for (int lane = 0; lane < LANES; lane++)
      read_check(TOP_HOP, TOP_LANE_DELAY + lane, 16'h0011 * lane + 1);
    ring_controller::run_batch("top lane delays");

    // back to back: APPLY, then a refused write, and REALIGN reads 0 after the load
    ring_controller::ring_send(1'b1, TOP_HOP, TOP_PLAYOUT, 16'h0010, id);
    ids.push_back(id);
    ring_controller::ring_send(1'b1, TOP_HOP, TOP_IDLE, 0, id);
    ids.push_back(id);
    ring_controller::ring_send(1'b1, TOP_HOP, TOP_LANE_DELAY + 3, 0, id);
    ids.push_back(id);
    ring_controller::ring_send(1'b1, TOP_HOP, APPLY, 1, id);
    ids.push_back(id);
    ring_controller::ring_send(1'b1, TOP_HOP, TOP_PLAYOUT, 16'h0033, id);
    ids.push_back(id);
    foreach (ids[i])
      ring_controller::ring_wait(ids[i]);
    for (int i = 0; i < 4; i++)
      if (packet_status[ids[i] % PACKET_SLOTS] != ACK)
        fail($sformatf("back-to-back packet %0d gave status %0d", i, packet_status[ids[i] % PACKET_SLOTS]));
    if (packet_status[ids[4] % PACKET_SLOTS] != BUSY)
      fail($sformatf("a write right after APPLY gave status %0d, expected BUSY",
                     packet_status[ids[4] % PACKET_SLOTS]));
    ring_value[TOP_HOP][TOP_PLAYOUT] = 16'h0010;
    ring_value[TOP_HOP][TOP_IDLE] = 0;
    ring_value[TOP_HOP][TOP_LANE_DELAY + 3] = 0;
    ids.delete();
    ring_controller::wait_apply_closed(TOP_HOP, now_ns() + 2000.0, "top apply");
    ring_controller::expect_read(TOP_HOP, TOP_CTRL, ENABLE, "CTRL after the apply");
    ring_controller::expect_read(TOP_HOP, TOP_PLAYOUT, 16'h0010, "PLAYOUT after a refused write");

    // lanes held in reset ask for no reload and take writes, each on its own
    ring_controller::read_register(0, 'h08, taps);
    if (taps < 12 || taps > 19)
      fail($sformatf("INFO gives TAPS %0d", taps));
    for (int lane = 0; lane < LANES; lane++) begin
      read_check(lane, 'h08, taps);
      read_check(lane, STATUS, 0);
      write_check(lane, LANE_DC_SHIFT, 3 + lane, ACK);
      read_check(lane, LANE_DC_SHIFT, 3 + lane);
    end
    ring_controller::run_batch("lanes in reset");

    // packets for no node, packets already claimed, and plain symbols pass unchanged
    for (int hop = 9; hop < 16; hop++) begin
      ring_controller::ring_send(hop % 2, hop, 'h20 + hop, 16'h0101 * hop, id, 1'b0, hop);
      ids.push_back(id);
      ring_controller::ring_idle_symbol({1'b0, 8'(hop * 29)});
    end
    ring_controller::ring_send(1'b1, TOP_HOP, TOP_PLAYOUT, 16'h0044, id, 1'b1, 8'h01);
    ids.push_back(id);
    foreach (ids[i]) begin
      ring_controller::ring_wait(ids[i]);
      if (packet_claimed[ids[i] % PACKET_SLOTS])
        fail($sformatf("packet %0d for no node was claimed", i));
    end
    ids.delete();
    ring_controller::expect_read(TOP_HOP, TOP_PLAYOUT, 16'h0010, "after a write that was already claimed");

    // an APPLY to lane 6 held in reset and one to lane 1 with its clock stopped stay open: those two refuse
    // writes, the others and the top are served
    ring_controller::expect_write(6, APPLY, 1, ACK, "APPLY of lane 6 in reset");
    for (int lane = 0; lane < LANES; lane++)
      lane_skip[lane] = 0;
    steps::release_lanes(lanes_but_six);
    ring_controller::expect_write(0, LANE_DC_SHIFT, 16'h000A, BUSY, "lane 0 before its reload");
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 6) begin
        ring_controller::read_register(lane, STATUS, value);
        while (!(value[1] && !value[0])) begin
          if (lane_edge(lane) > 70 * WORD_EDGES)
            fail($sformatf("lane %0d's reload did not complete", lane));
          repeat (8) @(negedge ring_clk);
          ring_controller::read_register(lane, STATUS, value);
        end
        ring_controller::expect_read(lane, LANE_DC_SHIFT, 3 + lane, "after the reload");
      end
    lane_skip[1] = 1 << 20;
    ring_controller::expect_write(1, APPLY, 1, ACK, "APPLY of lane 1 with its clock stopped");
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        write_check(lane, LANE_DC_SHIFT, 16'h000A, (lane == 1 || lane == 6) ? BUSY : ACK);
      write_check(TOP_HOP, TOP_PLAYOUT, 16'h0010, ACK);
    end
    ring_controller::run_batch("lane 6 in reset and lane 1 stopped");
    ring_controller::read_register(1, STATUS, value);
    if (!value[0])
      fail("lane 1's apply is not open with its clock stopped");
    ring_controller::read_register(6, STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("lane 6 STATUS %04h in reset with an APPLY, expected open and not loaded", value));
    lane_skip[1] = 0;
    ring_controller::wait_apply_closed(1, now_ns() + 3000.0, "lane 1 after its clock stop");
    ring_controller::expect_write(1, LANE_DC_SHIFT, 16'h000A, ACK, "lane 1 after its apply");
  endtask

  // DISPATCH
  // workload              full load with ready high, exact words of all lanes, later frames only compare,
  //                       cycles per word and the power window
  // backpressure          random ready and a long stall: no word lost or reordered, data held, overflow
  // frame_align           frames swept across the lanes' capture point, lane and playout delays (R3, R10)
  // lane_reset_handshake  lane resets at each phase of the word handshake, whole words or none (R4, S4)
  // outage                lane reset of about 2 us, zeros while held off, rejoin in place (R6, S5)
  // idle                  lanes and top idle, zero fill, no reads, frames in full idle compare only, wake
  //                       without old samples (R6, S6)
  // underflow             smallest delay and a late lane: zeros, UNDERFLOW and DRIFT (R6)
  // core_reset            core reset alone in traffic for three words, frames and ready ignored in it, frame on
  //                       the first edge that counts, each held word read first from W0, DROP in every lane
  // ring_reset            ring reset alone in traffic, defaults read back, settings applied again
  // ring_access           top and lane registers over the ring, BADADDR, BUSY, pass-through (S3)
  // test_mode             scan load, capture with every reset held and unload, first access after each reset
  //                       through its bypass, every node on scan_clk
  // buffer_sweep          every address of every column written and read back, three resets of each lane, a
  //                       rejoin behind a read of its column
  // rejoin_on_tick        rejoining words that arrive in the cycle of the tick's zero write
  // short_lane_reset      lane resets shorter than a core_clk period, hold-off and rejoin in place (R4, R6)
  initial begin : dispatch
    real period_ns;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns > 0.9) begin
        core_period_ps = period_ns * 1000.0;
        lane_period_ps = core_period_ps / 1.25;
      end else begin
        lane_period_ps = period_ns * 1000.0;
        core_period_ps = lane_period_ps * 1.25;
      end
    end
    case (test_name)
      "workload":             run_workload();
      "backpressure":         run_backpressure();
      "frame_align":          run_frame_align();
      "lane_reset_handshake": run_lane_reset_handshake();
      "outage":               run_outage();
      "idle":                 run_idle();
      "underflow":            run_underflow();
      "core_reset":           run_core_reset();
      "ring_reset":           run_ring_reset();
      "ring_access":          run_ring_access();
      "test_mode":            run_test_mode();
      "buffer_sweep":         run_buffer_sweep();
      "rejoin_on_tick":       run_rejoin_on_tick();
      "short_lane_reset":     run_short_lane_reset();
      default:                fail($sformatf("no run named %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end


  // Test mode: ring_clk stopped at the pin, every clock taken from scan_clk and every reset passed straight
  // through its reset_sync. The chains are loaded and unloaded around one capture with every reset held, which
  // leaves the ring and the stream at their reset values. After the release a packet on the first edge is served,
  // and a frame on the first edge after the core release records: lane 0's read of tick 0 is on bb_data 8 cycles
  // after it, and the others follow in lane order, 4 cycles apart. The lanes stay in reset, so their columns hold
  // zero fills and words not yet written, and only the stream's timing and lanes are checked. Packets then come
  // back from every lane's node only if each is clocked through its clock mux. The RTL has no chains (layout
  // stitches them), so scan_out is left to the scan shift test.
  localparam int SCAN_CYCLES = 48;

  task automatic run_test_mode();
    int     taps;
    int     first;
    int     addrs[$];
    int     datas[$];
    longint cycle;
    int     seen;

    test_run = 1'b1;
    stream_by_run = 1'b1;
    release_hold = 0;
    bb_ready = 1'b1;
    bb_frame = 1'b0;
    ring_defaults();

    // load, capture with every reset held, unload
    repeat (2) @(negedge ring_clk);
    scan_enable = 1'b1;
    repeat (SCAN_CYCLES) begin
      scan_pattern = 4'(next_random());
      @(negedge ring_clk);
    end
    scan_enable = 1'b0;
    @(negedge ring_clk);
    if (ring_out !== 9'h000 || bb_valid !== 1'b0)
      fail($sformatf("the capture with every reset held left ring_out at %03h and bb_valid at %b", ring_out,
                     bb_valid));
    scan_enable = 1'b1;
    repeat (SCAN_CYCLES) begin
      scan_pattern = 4'(next_random());
      @(negedge ring_clk);
    end
    scan_enable = 1'b0;
    scan_pattern = 4'b0000;
    repeat (4) @(negedge ring_clk);

    // ring release with a packet for the top's node whose first symbol is sampled on the first edge after it
    ring_controller::ring_send(1'b0, TOP_HOP, TOP_PLAYOUT, 0, first);
    ring_release_request = 1'b1;
    ring_controller::ring_wait(first);
    if (packet_lost[first % PACKET_SLOTS] || packet_status[first % PACKET_SLOTS] != ACK ||
        packet_reply_data[first % PACKET_SLOTS] != 16'h0010)
      fail($sformatf("the packet on the first edge after the ring release gave %04h with status %0d, lost %0d",
                     packet_reply_data[first % PACKET_SLOTS], packet_status[first % PACKET_SLOTS],
                     packet_lost[first % PACKET_SLOTS]));

    // ENABLE, taken by the core copies while the core is still in reset
    addrs.push_back(TOP_CTRL);
    datas.push_back(ENABLE);
    ring_controller::top_apply(addrs, datas, "ENABLE in test mode");

    // core release and a frame in the same cycle, so that the first edge after the release samples both
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    bb_frame = 1'b1;
    @(negedge ring_clk);
    bb_frame = 1'b0;
    seen = 0;
    for (cycle = 1; cycle < 7 + 4 * LANES; cycle++) begin
      @(negedge ring_clk);
      if (bb_valid === 1'b1) begin
        if (cycle != 7 + 4 * seen || bb_lane !== 3'(seen))
          fail($sformatf("lane %0d's word left %0d cycles after the frame, expected lane %0d after %0d", bb_lane,
                         cycle + 1, seen, 8 + 4 * seen));
        seen++;
      end else if ($isunknown(bb_valid)) begin
        fail("bb_valid is unknown after the core release in test mode");
      end
    end
    if (seen != LANES)
      fail($sformatf("%0d words of the first tick left after the frame in test mode", seen));

    // every lane's node
    ring_controller::read_register(0, 'h08, taps);
    for (int lane = 0; lane < LANES; lane++) begin
      read_check(lane, 'h08, taps);
      write_check(lane, LANE_DC_SHIFT, 5 + lane, ACK);
      read_check(lane, LANE_DC_SHIFT, 5 + lane);
    end
    ring_controller::run_batch("lane nodes in test mode");
  endtask

  initial begin : watchdog
    #(80us);
    fail("watchdog: the run did not finish in 80 us");
  end

endmodule
