module ddc_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PINS
  logic         lane_clk = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic [15:0]  lane_data = 16'hAAAA;
  wire  [127:0] word_data;
  wire          word_req;
  logic         word_ack = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [8:0]   ring_in = 9'h000;
  wire  [8:0]   ring_out;
  logic         scan_clk = 1'b0;
  wire  [3:0]   scan_out;
  logic         core_clk = 1'b0;
  logic         test_run = 1'b0;        // test mode: every clock of the lane from scan_clk
  logic         scan_enable = 1'b0;
  logic [3:0]   scan_pattern = 4'b0000;

  // In test mode the bench's lane and ring clocks run as one 10 ns clock, which reaches the lane as scan_clk.
  ddc_lane dut (
    .lane_clk   (test_run ? 1'b0 : lane_clk),
    .lane_rst_n (lane_rst_n),
    .lane_data  (lane_data),
    .word_data  (word_data),
    .word_req   (word_req),
    .word_ack   (word_ack),
    .ring_clk   (test_run ? 1'b0 : ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_clk   (test_run ? lane_clk : scan_clk),
    .scan_en    (scan_enable),
    .test_mode  (test_run),
    .scan_in    (scan_pattern),
    .scan_out   (scan_out)
  );

  // SETTINGS AND VERDICT
  localparam realtime PS = 1ps;
  localparam int WORD_EDGES = 40;
  localparam int RING_NODES = 1;
  localparam int LANE_HOP = 0;
  localparam int ACK = 1;
  localparam int BUSY = 2;
  localparam int BADADDR = 4;
  localparam int LOST = -1;

  localparam int ADDR_CTRL = 8'h00;
  localparam int ADDR_DC_SHIFT = 8'h01;
  localparam int ADDR_TL_GAIN = 8'h02;
  localparam int ADDR_TL_STEP_LO = 8'h03;
  localparam int ADDR_CARRIER_EN = 8'h05;
  localparam int ADDR_APPLY = 8'h06;
  localparam int ADDR_STATUS = 8'h07;
  localparam int ADDR_INFO = 8'h08;

  string test_name = "workload";
  string cases_dir = "tests/cases";
  real   lane_period_ps = 813.8;
  real   lane_phase_ps = 137.0;
  real   core_period_ps = 1017.2;
  real   ring_period_ps = 10000.0;
  int    taps = 0;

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
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CLOCKS
  // Edges are placed on an absolute grid, so rounding to the precision never accumulates.
  bit      lane_clock_stopped = 1'b0;
  longint  lane_edges = 0;
  longint  core_edges = 0;
  longint  ring_cycle = 0;

  initial begin : lane_clock
    longint half_periods;
    half_periods = 0;
    #(1ps);
    forever begin
      wait_until_ps(lane_phase_ps + half_periods * lane_period_ps / 2.0);
      if (half_periods % 2 == 0) begin
        if (!lane_clock_stopped) begin
          lane_edges++;
          lane_clk = 1'b1;
        end
      end else begin
        lane_clk = 1'b0;
      end
      half_periods++;
    end
  end

  initial begin : core_clock
    longint half_periods;
    half_periods = 0;
    forever begin
      wait_until_ps(311.0 + half_periods * core_period_ps / 2.0);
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

  typedef struct {
    string         name;
    logic [15:0]   inputs[$];
    logic [127:0]  expects[$];
    setting_t      settings[$];
    int            meta_taps;
  } lane_case_t;

  function automatic string case_path(input string name, input string file);
    return $sformatf("%s/%s/%s", cases_dir, name, file);
  endfunction

  function automatic bit is_comment(input string line);
    int i;
    for (i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // LANE INPUT AND RESET
  // Reset release and the data for edge 0 are set in the same process, at a falling edge. Edge 0 is the second
  // edge after the first one that samples the release, where the lane's reset_sync lets its datapath go. In
  // test mode the reset_sync passes the reset straight through, so edge 0 is the first edge that samples it.
  lane_case_t   active;
  bit           case_running = 1'b0;
  bit           release_request = 1'b0;
  longint       edge0 = 0;
  longint       reset_edges = -1;   // the power-up reset has no falling edge, so its first edge is not counted

  always @(negedge lane_clk) begin : lane_driver
    longint index;
    if (release_request) begin
      lane_rst_n = 1'b1;
      edge0 = lane_edges + (test_run ? 1 : 3);
      release_request = 1'b0;
    end
    index = lane_edges + 1 - edge0;
    if (lane_rst_n && case_running && index >= 0 && index < active.inputs.size())
      lane_data = active.inputs[index];
    else
      lane_data = 16'hAAAA;
  end

  // An edge with scan_en high loads the chains of a netlist, so the outputs after it are not checked.
  bit           shift_edge = 1'b0;

  always @(posedge lane_clk) begin
    if (!lane_rst_n)
      reset_edges++;
    shift_edge <= scan_enable;
  end

  function automatic longint case_edge();
    return lane_edges - edge0;
  endfunction

  // TOP RECEIVER MODEL
  // Two-flop synchronizers for the request and the reset hold-off, as the top's receiver has them.
  logic         request_meta = 1'b0;
  logic         request_seen = 1'b0;
  logic         request_before = 1'b0;
  logic         holdoff_meta = 1'b1;
  logic         holdoff = 1'b1;
  int           ack_delay = 0;
  int           ack_jitter = 0;
  bit           ack_stall = 1'b0;
  bit           ack_pending = 1'b0;
  int           ack_countdown = 0;
  logic [127:0] captured_word;
  longint       ack_low_edge = 0;

  always @(posedge core_clk) begin : receiver
    if (holdoff) begin
      word_ack <= 1'b0;
      ack_pending = 1'b0;
    end else if (request_seen && !request_before) begin
      captured_word = word_data;
      check_capture(captured_word);
      ack_pending = 1'b1;
      ack_countdown = ack_delay;
      if (ack_jitter > 0)
        ack_countdown += next_random() % (ack_jitter + 1);
    end
    if (ack_pending && !ack_stall && !holdoff) begin
      if (ack_countdown == 0) begin
        word_ack <= 1'b1;
        ack_pending = 1'b0;
      end else begin
        ack_countdown--;
      end
    end
    if (!request_seen && word_ack) begin
      word_ack <= 1'b0;
      ack_low_edge = lane_edges;
    end
    request_meta <= word_req;
    request_seen <= request_meta;
    request_before <= request_seen;
    holdoff_meta <= !lane_rst_n;
    holdoff <= holdoff_meta;
  end

  // WORD MONITOR AND CHECKER
  localparam int RULE_EXACT = 0;
  localparam int RULE_ZERO = 1;
  localparam int RULE_ANY = 2;

  logic         request_last = 1'b0;
  logic [127:0] presented_word;
  bit           presented = 1'b0;
  bit           checking = 1'b0;
  bit           drops_allowed = 1'b0;
  bit           zero_words_only = 1'b0;
  int           word_rule[int];
  int           next_index = 0;
  int           last_index = -1;
  longint       last_word_edge = 0;
  int           words_missing = 0;
  longint       word_edges[$];
  real          word_times[$];

  function automatic int rule_of(input int index);
    if (word_rule.exists(index))
      return word_rule[index];
    return RULE_EXACT;
  endfunction

  task automatic check_word(input logic [127:0] value);
    int     index;
    longint edge_now;
    int     rule;
    edge_now = case_edge();
    if (drops_allowed && last_index >= 0) begin
      index = last_index + $rtoi(real'(edge_now - last_word_edge) / WORD_EDGES + 0.5);
      if (index <= last_index)
        index = last_index + 1;
      words_missing += index - last_index - 1;
    end else begin
      index = next_index;
    end
    word_edges.push_back(edge_now);
    word_times.push_back(now_ns());
    last_index = index;
    next_index = index + 1;
    last_word_edge = edge_now;
    if (zero_words_only) begin
      if (value !== '0)
        fail($sformatf("word %0d at edge %0d is %032h, expected zero (carriers off)", index, edge_now, value));
      return;
    end
    if (!checking || index >= active.expects.size())
      return;
    rule = rule_of(index);
    if (rule == RULE_ZERO && value !== '0)
      fail($sformatf("%s word %0d at edge %0d is %032h, expected zero", active.name, index, edge_now, value));
    if (rule == RULE_EXACT && value !== active.expects[index])
      fail($sformatf("%s word %0d at edge %0d is %032h, expected %032h", active.name, index, edge_now, value,
                     active.expects[index]));
  endtask

  task automatic check_capture(input logic [127:0] value);
    if (!presented)
      fail("the receiver captured a word that the lane never presented");
    if (value !== presented_word)
      fail($sformatf("captured %032h but the lane presented %032h", value, presented_word));
  endtask

  always @(negedge lane_clk) begin : word_monitor
    if (!shift_edge) begin
      if (!lane_rst_n && reset_edges >= 1 && word_req !== 1'b0)
        fail("word_req is not low while the lane is in reset");
      if (lane_rst_n && $isunknown(word_req) && edge0 > 0)
        fail("word_req is unknown");
      if (word_req === 1'b1 && request_last === 1'b1 && word_data !== presented_word)
        fail($sformatf("word_data changed from %032h to %032h while word_req was high", presented_word, word_data));
      if (word_req === 1'b1 && request_last !== 1'b1) begin
        presented_word = word_data;
        presented = 1'b1;
        check_word(word_data);
      end
    end
    request_last = shift_edge ? 1'b0 : word_req;
  end

  task automatic start_checking(input bit drops);
    word_rule.delete();
    next_index = 0;
    last_index = -1;
    words_missing = 0;
    word_edges.delete();
    word_times.delete();
    drops_allowed = drops;
    zero_words_only = 1'b0;
    checking = 1'b1;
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
  bit [7:0]     packet_addr [PACKET_SLOTS];
  bit [15:0]    packet_data [PACKET_SLOTS];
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
  int           release_hold = 2;          // ring edges that the reset_sync holds the node after a release
  int           ring_value[256];

  function automatic int register_default(input int addr);
    if (addr == ADDR_DC_SHIFT)
      return 16'h000A;
    if (addr == ADDR_TL_GAIN)
      return 16'h01A8;
    return 0;
  endfunction

  initial begin
    for (int slot = 0; slot < HISTORY; slot++)
      sent_cycle[slot] = -1;
  end

  function automatic void ring_defaults();
    for (int addr = 0; addr < 256; addr++)
      ring_value[addr] = register_default(addr);
  endfunction

  task automatic zero_label(input int slot);
    if (sent_label[slot] >= 0)
      packet_lost[(sent_label[slot] / 8) % PACKET_SLOTS] = 1'b1;
    sent_label[slot] = LABEL_ZERO;
  endtask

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
    // (on the first in test mode)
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

  class ring_controller;

    static task automatic ring_send(input bit write, input int hop, input int addr, input int data, output int id,
                                    input bit claimed = 1'b0, input int status = 0);
      request_t request;
      id = packet_count++;
      packet_write[id % PACKET_SLOTS] = write;
      packet_addr[id % PACKET_SLOTS] = 8'(addr);
      packet_data[id % PACKET_SLOTS] = 16'(data);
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
        if (cycles > 2000)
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
        ring_value[addr] = data;
    endtask

    static task automatic expect_read(input int addr, input int expected, input string what);
      int data;
      int status;
      ring_controller::reg_read(LANE_HOP, addr, data, status);
      if (status != ACK || data != expected)
        fail($sformatf("%s: read of %02h gave %04h with status %0d, expected %04h with ACK", what, addr, data, status,
                       expected));
    endtask

    static task automatic expect_write(input int addr, input int data, input int expected_status, input string what);
      int status;
      ring_controller::reg_write(LANE_HOP, addr, data, status);
      if (status != expected_status)
        fail($sformatf("%s: write of %04h to %02h gave status %0d, expected %0d", what, data, addr, status,
                       expected_status));
    endtask

    static task automatic expect_badaddr_read(input int addr);
      int data;
      int status;
      ring_controller::reg_read(LANE_HOP, addr, data, status);
      if (status != BADADDR || data != 0)
        fail($sformatf("read of unused address %02h gave %04h with status %0d", addr, data, status));
    endtask

    static task automatic read_status(output int value);
      int status;
      ring_controller::reg_read(LANE_HOP, ADDR_STATUS, value, status);
      if (status != ACK)
        fail($sformatf("STATUS read gave status %0d", status));
    endtask

    static task automatic write_settings(input setting_t settings[$], input string what);
      int ids[$];
      int id;
      foreach (settings[i]) begin
        ring_controller::ring_send(1'b1, LANE_HOP, settings[i].addr, settings[i].data, id);
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        ring_controller::ring_wait(ids[i]);
        if (packet_status[ids[i] % PACKET_SLOTS] != ACK)
          fail($sformatf("%s: write of %04h to %02h gave status %0d", what, settings[i].data, settings[i].addr,
                         packet_status[ids[i] % PACKET_SLOTS]));
        ring_value[settings[i].addr] = settings[i].data;
      end
    endtask

    static task automatic wait_apply_closed(input longint edge_limit, input string what);
      int value;
      ring_controller::read_status(value);
      while (value[0]) begin
        if (case_edge() > edge_limit)
          fail($sformatf("%s: the apply is still open at edge %0d", what, case_edge()));
        repeat (4) @(negedge ring_clk);
        ring_controller::read_status(value);
      end
    endtask

    static task automatic wait_loaded(input longint edge_limit);
      int value;
      ring_controller::read_status(value);
      while (!(value[1] && !value[0])) begin
        if (case_edge() > edge_limit)
          fail($sformatf("the lane's reload did not complete (STATUS %04h)", value));
        repeat (8) @(negedge ring_clk);
        ring_controller::read_status(value);
      end
    endtask

  endclass

  // CONFIGURATION
  // The first boundary whose APPLY window (words J-60 to J-16) has not begun, for a lane without tags.
  function automatic int next_apply_boundary();
    int word;
    word = int'((case_edge() + 60 * WORD_EDGES) / WORD_EDGES) + 1;
    return ((word + 63) / 64) * 64;
  endfunction

  // STEPS
  class steps;

    static task automatic read_case(input string name, output lane_case_t lane_case);
      int     handle;
      int     count;
      string  line;
      logic [127:0] value;
      int     fields[5];
      setting_t setting;

      lane_case.name = name;
      lane_case.inputs.delete();
      lane_case.expects.delete();
      lane_case.settings.delete();
      lane_case.meta_taps = 0;

      handle = $fopen(case_path(name, "input.hex"), "r");
      if (handle == 0)
        fail($sformatf("cannot read %s", case_path(name, "input.hex")));
      while ($fgets(line, handle) > 0) begin
        if (is_comment(line))
          continue;
        count = $sscanf(line, "%h", value);
        if (count == 1)
          lane_case.inputs.push_back(value[15:0]);
      end
      $fclose(handle);

      handle = $fopen(case_path(name, "expect.hex"), "r");
      if (handle == 0)
        fail($sformatf("cannot read %s", case_path(name, "expect.hex")));
      while ($fgets(line, handle) > 0) begin
        if (is_comment(line))
          continue;
        count = $sscanf(line, "%h", value);
        if (count == 1)
          lane_case.expects.push_back(value);
      end
      $fclose(handle);

      // Lines are "EDGE SEGMENT WORD ADDR DATA" or the short form "WORD ADDR DATA".
      handle = $fopen(case_path(name, "config.txt"), "r");
      if (handle != 0) begin
        while ($fgets(line, handle) > 0) begin
          if (is_comment(line))
            continue;
          count = $sscanf(line, "%d %d %d %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]);
          if (count == 5) begin
            setting.edge_at = fields[0];
            setting.segment = fields[1];
            setting.word = fields[2];
            setting.addr = fields[3];
            setting.data = fields[4];
          end else begin
            count = $sscanf(line, "%d %h %h", fields[0], fields[1], fields[2]);
            if (count != 3)
              fail($sformatf("%s: cannot read the line %s", case_path(name, "config.txt"), line));
            setting.edge_at = fields[0] * WORD_EDGES + 9;
            setting.segment = 0;
            setting.word = fields[0];
            setting.addr = fields[1];
            setting.data = fields[2];
          end
          lane_case.settings.push_back(setting);
        end
        $fclose(handle);
      end

      handle = $fopen(case_path(name, "meta.txt"), "r");
      if (handle != 0) begin
        while ($fgets(line, handle) > 0) begin
          if ($sscanf(line, "taps = %d", count) == 1)
            lane_case.meta_taps = count;
        end
        $fclose(handle);
      end

      if (lane_case.inputs.size() == 0 || lane_case.expects.size() == 0)
        fail($sformatf("case %s has no input or no expected words", name));
      note($sformatf("case %s: %0d input words, %0d expected words, %0d settings", name,
                     lane_case.inputs.size(), lane_case.expects.size(), lane_case.settings.size()));
    endtask

    // Word-64 settings that differ from the ring registers.
    static function automatic void first_settings(input lane_case_t lane_case, output setting_t changes[$]);
      int target[256];
      setting_t change;
      for (int addr = 0; addr < 256; addr++) begin
        target[addr] = register_default(addr);
      end
      foreach (lane_case.settings[i])
        if (lane_case.settings[i].segment == 0 && lane_case.settings[i].word == 64) begin
          target[lane_case.settings[i].addr] = lane_case.settings[i].data;
        end
      changes.delete();
      for (int addr = 0; addr < 256; addr++)
        if (target[addr] != ring_value[addr]) begin
          change.edge_at = 0;
          change.segment = 0;
          change.word = 64;
          change.addr = addr;
          change.data = target[addr];
          changes.push_back(change);
        end
    endfunction

    static task automatic power_up();
      ring_defaults();
      lane_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_release_request = 1'b1;
      while (ring_rst_n !== 1'b1)
        @(negedge ring_clk);
      repeat (4) @(negedge ring_clk);
    endtask

    // The word-64 settings go in while the lane is held in reset, which asks for no reload, and its reload
    // after the release takes them at word 64.
    static task automatic start_case(input lane_case_t lane_case, input bit drops);
      setting_t changes[$];
      if (lane_rst_n === 1'b1) begin
        steps::assert_lane_reset();
        steps::wait_lane_edges(6);
      end
      steps::first_settings(lane_case, changes);
      ring_controller::write_settings(changes, $sformatf("%s word 64", lane_case.name));
      active = lane_case;
      case_running = 1'b1;
      start_checking(drops);
      steps::release_lane();
      note($sformatf("case %s starts at edge 0", lane_case.name));
    endtask

    // Later boundaries: settings once the previous apply has closed, APPLY between words J-60 and J-16.
    static task automatic later_settings(input lane_case_t lane_case);
      setting_t group[$];
      int       segment;
      int       word;
      int       boundary;
      int       i;
      int       status;
      i = 0;
      while (i < lane_case.settings.size()) begin
        segment = lane_case.settings[i].segment;
        word = lane_case.settings[i].word;
        boundary = lane_case.settings[i].edge_at;
        group.delete();
        while (i < lane_case.settings.size() && lane_case.settings[i].segment == segment &&
               lane_case.settings[i].word == word) begin
          group.push_back(lane_case.settings[i]);
          i++;
        end
        if (segment == 0 && word == 64)
          continue;
        steps::wait_case_edge(boundary - 62 * WORD_EDGES);
        ring_controller::wait_apply_closed(boundary - 20 * WORD_EDGES,
                                           $sformatf("before segment %0d word %0d", segment, word));
        ring_controller::write_settings(group, $sformatf("segment %0d word %0d", segment, word));
        steps::wait_case_edge(boundary - 60 * WORD_EDGES);
        ring_controller::reg_write(LANE_HOP, ADDR_APPLY, 1, status);
        if (status != ACK)
          fail($sformatf("APPLY for segment %0d word %0d gave status %0d", segment, word, status));
        if (case_edge() > boundary - 16 * WORD_EDGES)
          fail($sformatf("APPLY for segment %0d word %0d came late, at edge %0d", segment, word, case_edge()));
        ring_controller::wait_apply_closed(boundary + 8 * WORD_EDGES, $sformatf("segment %0d word %0d", segment, word));
        if (case_edge() < boundary)
          fail($sformatf("settings for segment %0d word %0d loaded before their boundary (edge %0d)", segment, word,
                         boundary));
      end
    endtask

    static task automatic final_status(input bit drop_expected);
      int value;
      ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "at the end");
      ring_controller::read_status(value);
      if (!value[1])
        fail($sformatf("STATUS %04h does not show the lane loaded", value));
      if (value[2] != drop_expected)
        fail($sformatf("STATUS DROP is %0d, expected %0d", value[2], drop_expected));
    endtask

    static task automatic finish_case(input lane_case_t lane_case);
      steps::wait_words(lane_case.expects.size(), lane_case.inputs.size() + 4 * WORD_EDGES);
      steps::final_status(1'b0);
    endtask

    static task automatic run_case(input string name);
      lane_case_t lane_case;
      steps::read_case(name, lane_case);
      steps::power_up();
      steps::start_case(lane_case, 1'b0);
      fork
        steps::later_settings(lane_case);
      join_none
      steps::finish_case(lane_case);
    endtask

    static task automatic wait_words(input int count, input longint edge_limit);
      while (next_index < count) begin
        if (case_edge() > edge_limit)
          fail($sformatf("%s: %0d words of %0d by edge %0d", active.name, next_index, count, case_edge()));
        @(posedge lane_clk);
      end
    endtask

    static task automatic wait_case_edge(input longint target);
      while (case_edge() < target)
        @(posedge lane_clk);
    endtask

    static task automatic wait_lane_edges(input int count);
      repeat (count) @(posedge lane_clk);
    endtask

    static task automatic assert_lane_reset();
      @(negedge lane_clk);
      lane_rst_n = 1'b0;
      reset_edges = 0;
    endtask

    static task automatic release_lane();
      release_request = 1'b1;
      while (lane_rst_n !== 1'b1)
        @(posedge lane_clk);
    endtask

  endclass

  // RUNS

  task automatic run_workload();
    real cycles_per_word;
    steps::run_case("lane_workload");
    cycles_per_word = real'(word_edges[word_edges.size() - 1] - word_edges[0]) / (word_edges.size() - 1);
    $display("FIGURE cycles_per_word %0.2f", cycles_per_word);
    $display("FIGURE load_from_ns %0.1f", word_times[72]);
    $display("FIGURE load_to_ns %0.1f", word_times[word_times.size() - 1]);
  endtask

  // The acknowledge of the last word before idle is held until after the exit, so the lane wakes in the
  // middle of an open handshake.
  task automatic run_idle();
    lane_case_t lane_case;
    int entry_word;
    int exit_word;
    int entry_edge;
    int exit_edge;
    entry_edge = -1;
    exit_edge = -1;
    steps::read_case("lane_idle", lane_case);
    foreach (lane_case.settings[i])
      if (lane_case.settings[i].addr == ADDR_CTRL && lane_case.settings[i].segment == 0) begin
        if (lane_case.settings[i].data[0] && entry_edge < 0) begin
          entry_edge = lane_case.settings[i].edge_at;
          entry_word = lane_case.settings[i].word;
        end else if (!lane_case.settings[i].data[0] && entry_edge >= 0 && exit_edge < 0) begin
          exit_edge = lane_case.settings[i].edge_at;
          exit_word = lane_case.settings[i].word;
        end
      end
    if (entry_edge < 0 || exit_edge < 0)
      fail("lane_idle has no idle entry and exit");
    steps::power_up();
    steps::start_case(lane_case, 1'b0);
    fork
      steps::later_settings(lane_case);
    join_none
    steps::wait_words(entry_word - 1, entry_edge + 2 * WORD_EDGES);
    while (word_req !== 1'b0)
      @(posedge lane_clk);
    ack_stall = 1'b1;
    steps::wait_words(entry_word, entry_edge + 4 * WORD_EDGES);
    steps::wait_case_edge(entry_edge + 4 * WORD_EDGES);
    $display("FIGURE idle_from_ns %0.1f", now_ns());
    steps::wait_case_edge(exit_edge - 2);
    $display("FIGURE idle_to_ns %0.1f", now_ns());
    if (next_index != entry_word)
      fail($sformatf("%0d words before the exit, expected %0d", next_index, entry_word));
    steps::wait_case_edge(exit_edge + 20);
    if (word_req !== 1'b1)
      fail("the handshake of the last word before idle is not open at the exit");
    ack_stall = 1'b0;
    steps::finish_case(lane_case);
    note($sformatf("idle from word %0d to %0d, %0d words in all", entry_word, exit_word, next_index));
  endtask

  task automatic run_lane_reset();
    lane_case_t first;
    lane_case_t second;
    logic [127:0] held;
    steps::read_case("lane_workload", first);
    steps::read_case("lane_after_reset", second);
    steps::power_up();
    steps::start_case(first, 1'b0);
    steps::wait_words(66, 70 * WORD_EDGES);
    ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "after the reload");

    // A TL_STEP loads at the next boundary. The loop is closed, so the step is unused and the first case's words
    // stay as they are. The reset must return the shadow to TL_STEP 0, which the second case's model takes for
    // its NCO phase until its own loop closes at word 64.
    begin
      setting_t step[$];
      int boundary;
      int id;
      boundary = (int'(case_edge() / WORD_EDGES) / 64 + 1) * 64;
      step.push_back('{edge_at: boundary * WORD_EDGES, segment: 0, word: boundary, addr: ADDR_TL_STEP_LO,
                       data: 16'h1000});
      ring_controller::write_settings(step, "TL_STEP before the reset");
      steps::wait_case_edge((boundary - 50) * WORD_EDGES);
      ring_controller::ring_send(1'b1, LANE_HOP, ADDR_APPLY, 1, id);
      ring_controller::ring_wait(id);
      if (packet_lost[id % PACKET_SLOTS] || packet_status[id % PACKET_SLOTS] != ACK)
        fail($sformatf("APPLY of TL_STEP gave status %0d, lost %0d", packet_status[id % PACKET_SLOTS],
                       packet_lost[id % PACKET_SLOTS]));
      ring_controller::wait_apply_closed((boundary + 8) * WORD_EDGES, "TL_STEP before the reset");
      if (case_edge() < boundary * WORD_EDGES)
        fail($sformatf("TL_STEP loaded before its boundary, word %0d", boundary));
      note($sformatf("TL_STEP %05h loaded at word %0d", 16'h1000, boundary));
    end

    // the second case's word-64 settings go in before the reset, TL_STEP back at 0 among them
    begin
      setting_t changes[$];
      steps::first_settings(second, changes);
      ring_controller::write_settings(changes, "settings for the case after the reset");
    end
    steps::wait_words(next_index + 2, case_edge() + 4 * WORD_EDGES);
    while (word_req !== 1'b1)
      @(posedge lane_clk);
    steps::wait_lane_edges(2);
    note($sformatf("lane reset with a handshake open, after %0d words", next_index));
    held = word_data;
    steps::assert_lane_reset();
    steps::wait_lane_edges(9);
    if (word_req !== 1'b0)
      fail("word_req stays high in the lane reset");
    if (word_data !== held)
      fail("word_data changed in the lane reset");
    active = second;
    start_checking(1'b0);
    steps::release_lane();
    if (lane_data !== 16'hAAAA)
      fail("lane_data is not the idle pattern before edge 0");
    steps::wait_case_edge(0);
    if (lane_data !== second.inputs[0])
      fail("w[0] is not on lane_data at edge 0");
    steps::finish_case(second);
  endtask

  task automatic run_ring_reset();
    lane_case_t lane_case;
    setting_t   changes[$];
    int         reset_word;
    int         flying;
    int         during;
    int         first;
    int         boundary;
    steps::read_case("lane_ring_reset", lane_case);
    steps::power_up();
    steps::start_case(lane_case, 1'b0);
    steps::wait_words(80, 84 * WORD_EDGES);

    // ring reset alone, with one packet in flight and one sent during the reset
    reset_word = next_index;
    for (int index = reset_word + 3; index < lane_case.expects.size(); index++)
      word_rule[index] = RULE_ZERO;
    for (int index = reset_word - 1; index < reset_word + 3; index++)
      word_rule[index] = RULE_ANY;
    ring_controller::ring_send(1'b0, LANE_HOP, ADDR_INFO, 0, flying);
    repeat (3) @(negedge ring_clk);
    ring_reset_request = 1'b1;
    while (ring_rst_n !== 1'b0)
      @(negedge ring_clk);
    ring_controller::ring_send(1'b0, LANE_HOP, ADDR_INFO, 0, during);
    repeat (12) @(negedge ring_clk);
    ring_release_request = 1'b1;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
    if (!packet_lost[flying % PACKET_SLOTS] || !packet_lost[during % PACKET_SLOTS])
      fail("a packet that was in the ring during its reset came back");
    note($sformatf("ring reset after %0d words", reset_word));

    // first access after the release, its first symbol sampled on the third edge
    ring_controller::ring_send(1'b0, LANE_HOP, ADDR_CARRIER_EN, 0, first);
    ring_controller::ring_wait(first);
    if (packet_lost[first % PACKET_SLOTS] || packet_status[first % PACKET_SLOTS] != ACK ||
        packet_reply_data[first % PACKET_SLOTS] != 0)
      fail($sformatf("the first read after the ring reset gave %04h with status %0d, lost %0d",
                     packet_reply_data[first % PACKET_SLOTS], packet_status[first % PACKET_SLOTS],
                     packet_lost[first % PACKET_SLOTS]));

    // no reload follows, and loaded keeps its value
    ring_controller::expect_read(ADDR_STATUS, 16'h0002, "STATUS after the ring reset");

    // defaults read back, first and last of the case's settings
    ring_controller::expect_read(lane_case.settings[0].addr, register_default(lane_case.settings[0].addr),
                                 "after the ring reset");
    ring_controller::expect_read(lane_case.settings[lane_case.settings.size() - 1].addr,
                register_default(lane_case.settings[lane_case.settings.size() - 1].addr), "after the ring reset");

    // the same settings again, loaded at a later boundary
    ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "after the ring reset");
    steps::first_settings(lane_case, changes);
    ring_controller::write_settings(changes, "settings again after the ring reset");
    boundary = next_apply_boundary();
    if (boundary >= lane_case.expects.size())
      fail($sformatf("lane_ring_reset is too short for a new apply at word %0d", boundary));
    for (int index = boundary; index < lane_case.expects.size(); index++)
      word_rule.delete(index);
    steps::wait_case_edge(boundary * WORD_EDGES + 9 - 60 * WORD_EDGES);
    ring_controller::expect_write(ADDR_APPLY, 1, ACK, "APPLY after the ring reset");
    ring_controller::wait_apply_closed(boundary * WORD_EDGES + 9 + 8 * WORD_EDGES, "after the ring reset");
    if (case_edge() < boundary * WORD_EDGES)
      fail("the settings loaded before their boundary");
    foreach (lane_case.settings[i])
      if (lane_case.settings[i].word == 64)
        ring_controller::expect_read(lane_case.settings[i].addr, lane_case.settings[i].data,
                                     "read-back after the new apply");
    steps::finish_case(lane_case);
    note($sformatf("words zero from %0d, settings back at word %0d", reset_word + 3, boundary));
  endtask

  task automatic run_ring_access();
    int unused[6] = '{8'h09, 8'h0F, 8'h18, 8'h3F, 8'hC0, 8'hFF};
    lane_case_t lane_case;
    int value;
    int status;
    int id;
    int ids[$];

    steps::read_case("lane_workload", lane_case);
    steps::power_up();

    // defaults, INFO and unused addresses while the lane is held in reset
    ring_controller::expect_read(ADDR_CTRL, 16'h0000, "default");
    ring_controller::expect_read(ADDR_DC_SHIFT, 16'h000A, "default");
    ring_controller::expect_read(ADDR_TL_GAIN, 16'h01A8, "default");
    ring_controller::expect_read(8'h03, 16'h0000, "default");
    ring_controller::expect_read(8'h04, 16'h0000, "default");
    ring_controller::expect_read(ADDR_CARRIER_EN, 16'h0000, "default");
    for (int addr = 8'h10; addr < 8'h18; addr++)
      ring_controller::expect_read(addr, 16'h0000, "default");
    ring_controller::reg_read(LANE_HOP, ADDR_INFO, taps, status);
    if (status != ACK || taps < 12 || taps > 19)
      fail($sformatf("INFO gave TAPS %0d with status %0d", taps, status));
    if (lane_case.meta_taps != 0 && lane_case.meta_taps != taps)
      fail($sformatf("INFO gives TAPS %0d but the cases were made for %0d", taps, lane_case.meta_taps));
    for (int carrier = 0; carrier < 4; carrier++) begin
      ring_controller::expect_read(8'h40 + 32 * carrier, 16'h0000, "default");
      ring_controller::expect_read(8'h40 + 32 * carrier + taps - 1, 16'h0000, "default");
      ring_controller::expect_badaddr_read(8'h40 + 32 * carrier + taps);
      ring_controller::expect_badaddr_read(8'h40 + 32 * carrier + 31);
    end
    foreach (unused[i])
      ring_controller::expect_badaddr_read(unused[i]);
    // no reload is asked for while the lane is held in reset, so its settings are taken then
    ring_controller::read_status(value);
    if (value[2:0] != 3'b000)
      fail($sformatf("STATUS %04h in the lane reset, expected no apply open and not loaded", value));
    ring_controller::expect_read(ADDR_APPLY, 16'h0000, "APPLY read-back in the reset");
    ring_controller::expect_write(ADDR_DC_SHIFT, 16'h0003, ACK, "setting in the lane reset");
    ring_controller::expect_read(ADDR_DC_SHIFT, 16'h0003, "setting in the lane reset");

    // an APPLY in the reset stays open, since the lane cannot take it, and later writes are refused
    ring_controller::expect_write(ADDR_APPLY, 16'h0001, ACK, "APPLY in the lane reset");
    ring_controller::expect_read(ADDR_APPLY, 16'h0001, "APPLY read-back in the reset");
    for (int i = 0; i < 4; i++) begin
      ring_controller::expect_write(ADDR_DC_SHIFT, 16'h0007, BUSY, "setting with an apply open in the lane reset");
      ring_controller::expect_write(ADDR_APPLY, 16'h0001, BUSY, "APPLY with an apply open in the lane reset");
      ring_controller::expect_write(8'h40 + taps - 1, 16'h1234, BUSY,
                                    "coefficient with an apply open in the lane reset");
    end
    ring_controller::expect_read(ADDR_DC_SHIFT, 16'h0003, "after a refused write");
    ring_controller::expect_read(8'h40 + taps - 1, 16'h0000, "after a refused write");
    ring_controller::expect_write(ADDR_STATUS, 16'h0000, BADADDR, "STATUS");
    ring_controller::expect_write(ADDR_INFO, 16'h0000, BADADDR, "INFO");
    ring_controller::expect_write(8'h40 + taps, 16'h0000, BADADDR, "coefficient beyond TAPS");
    ring_controller::expect_write(8'hC3, 16'h0000, BADADDR, "unused");

    // the lane runs with its carriers off: every word is zero
    lane_case.settings.delete();
    active = lane_case;
    case_running = 1'b1;
    start_checking(1'b0);
    zero_words_only = 1'b1;
    steps::release_lane();
    ring_controller::expect_write(ADDR_CARRIER_EN, 16'h000F, BUSY, "setting before the reload");
    ring_controller::wait_loaded(70 * WORD_EDGES);
    if (case_edge() < 64 * WORD_EDGES)
      fail($sformatf("the reload loaded at edge %0d, before word 64", case_edge()));
    ring_controller::read_status(value);
    if (value[2:0] != 3'b010)
      fail($sformatf("STATUS %04h after the reload, expected loaded with no apply open", value));
    ring_controller::expect_read(ADDR_DC_SHIFT, 16'h0003, "after the reload");

    // read-back with unused bits at zero
    ring_controller::expect_write(ADDR_CTRL, 16'hFFFF, ACK, "CTRL");
    ring_controller::expect_read(ADDR_CTRL, 16'h0003, "CTRL");
    ring_controller::expect_write(ADDR_DC_SHIFT, 16'hFFFF, ACK, "DC_SHIFT");
    ring_controller::expect_read(ADDR_DC_SHIFT, 16'h000F, "DC_SHIFT");
    ring_controller::expect_write(ADDR_TL_GAIN, 16'hFFFF, ACK, "TL_GAIN");
    ring_controller::expect_read(ADDR_TL_GAIN, 16'h03FF, "TL_GAIN");
    ring_controller::expect_write(8'h03, 16'hA5C3, ACK, "TL_STEP_LO");
    ring_controller::expect_read(8'h03, 16'hA5C3, "TL_STEP_LO");
    ring_controller::expect_write(8'h04, 16'hFFFF, ACK, "TL_STEP_HI");
    ring_controller::expect_read(8'h04, 16'h0007, "TL_STEP_HI");
    ring_controller::expect_write(ADDR_CARRIER_EN, 16'hFFF0, ACK, "CARRIER_EN");
    ring_controller::expect_read(ADDR_CARRIER_EN, 16'h0000, "CARRIER_EN");
    for (int carrier = 0; carrier < 4; carrier++) begin
      ring_controller::expect_write(8'h10 + 2 * carrier, 16'h1357 + carrier, ACK, "FREQ_LO");
      ring_controller::expect_write(8'h11 + 2 * carrier, 16'hFEDC - carrier, ACK, "FREQ_HI");
      ring_controller::expect_write(8'h40 + 32 * carrier + taps - 1, 16'h8001 + carrier, ACK, "COEF");
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      ring_controller::expect_read(8'h10 + 2 * carrier, 16'h1357 + carrier, "FREQ_LO");
      ring_controller::expect_read(8'h11 + 2 * carrier, 16'hFEDC - carrier, "FREQ_HI");
      ring_controller::expect_read(8'h40 + 32 * carrier + taps - 1, 16'h8001 + carrier, "COEF");
    end
    ring_controller::expect_read(ADDR_APPLY, 16'h0000, "APPLY read-back with no apply open");

    // back to back: a read sees the write before it, and a write right after APPLY is refused
    ring_controller::ring_send(1'b1, LANE_HOP, ADDR_DC_SHIFT, 16'h0005, id);
    ids.push_back(id);
    ring_controller::ring_send(1'b0, LANE_HOP, ADDR_DC_SHIFT, 0, id);
    ids.push_back(id);
    for (int addr = 0; addr < 256; addr++)
      if (addr < 8'h40 && addr != ADDR_APPLY && addr != ADDR_STATUS && addr != ADDR_INFO &&
          (addr < 8'h09 || (addr >= 8'h10 && addr < 8'h18))) begin
        ring_controller::ring_send(1'b1, LANE_HOP, addr, register_default(addr), id);
        ids.push_back(id);
      end
    for (int carrier = 0; carrier < 4; carrier++) begin
      ring_controller::ring_send(1'b1, LANE_HOP, 8'h40 + 32 * carrier + taps - 1, 0, id);
      ids.push_back(id);
    end
    ring_controller::ring_send(1'b1, LANE_HOP, ADDR_APPLY, 1, id);
    ids.push_back(id);
    ring_controller::ring_send(1'b1, LANE_HOP, ADDR_CARRIER_EN, 16'h000F, id);
    ids.push_back(id);
    ring_controller::ring_send(1'b0, LANE_HOP, ADDR_APPLY, 0, id);
    ids.push_back(id);
    foreach (ids[i])
      ring_controller::ring_wait(ids[i]);
    if (packet_reply_data[ids[1] % PACKET_SLOTS] != 16'h0005)
      fail($sformatf("a read right after a write gave %04h", packet_reply_data[ids[1] % PACKET_SLOTS]));
    for (int i = 0; i < ids.size() - 2; i++)
      if (packet_status[ids[i] % PACKET_SLOTS] != ACK)
        fail($sformatf("back-to-back packet %0d gave status %0d", i, packet_status[ids[i] % PACKET_SLOTS]));
    if (packet_status[ids[ids.size() - 2] % PACKET_SLOTS] != BUSY)
      fail($sformatf("a write right after APPLY gave status %0d, expected BUSY",
                     packet_status[ids[ids.size() - 2] % PACKET_SLOTS]));
    if (packet_status[ids[ids.size() - 1] % PACKET_SLOTS] != ACK ||
        packet_reply_data[ids[ids.size() - 1] % PACKET_SLOTS] != 1)
      fail("APPLY does not read back as open right after the APPLY write");
    foreach (ids[i])
      if (packet_write[ids[i] % PACKET_SLOTS] && packet_status[ids[i] % PACKET_SLOTS] == ACK)
        ring_value[packet_addr[ids[i] % PACKET_SLOTS]] = packet_data[ids[i] % PACKET_SLOTS];
    ids.delete();

    // packets for other nodes, packets already claimed, and plain symbols pass unchanged
    for (int hop = 1; hop < 16; hop++) begin
      ring_controller::ring_send(hop % 2, hop, 8'h30 + hop, 16'h1111 * hop, id, 1'b0, hop * 3);
      ids.push_back(id);
      ring_controller::ring_idle_symbol({1'b0, 8'(hop * 17)});
    end
    ring_controller::ring_send(1'b1, 0, ADDR_CARRIER_EN, 16'h000F, id, 1'b1, 8'h01);
    ids.push_back(id);
    ring_controller::ring_send(1'b0, 0, ADDR_CARRIER_EN, 16'hBEEF, id, 1'b1, 8'h05);
    ids.push_back(id);
    foreach (ids[i]) begin
      ring_controller::ring_wait(ids[i]);
      if (packet_claimed[ids[i] % PACKET_SLOTS])
        fail($sformatf("packet %0d for another node was claimed", i));
    end
    ids.delete();
    ring_controller::expect_read(ADDR_CARRIER_EN, 16'h0000, "after a write that another node had claimed");

    // a stopped lane clock holds the apply open, and the ring keeps serving
    ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "before the clock stop");
    @(negedge lane_clk);
    lane_clock_stopped = 1'b1;
    ring_controller::expect_write(ADDR_APPLY, 1, ACK, "APPLY with the lane clock stopped");
    for (int i = 0; i < 10; i++) begin
      ring_controller::expect_write(ADDR_DC_SHIFT, 16'h0007, BUSY, "setting with the lane clock stopped");
      ring_controller::expect_read(ADDR_INFO, taps, "INFO with the lane clock stopped");
    end
    ring_controller::read_status(value);
    if (!value[0])
      fail("the apply is not open with the lane clock stopped");
    lane_clock_stopped = 1'b0;
    ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "after the clock stop");
    ring_controller::expect_read(ADDR_DC_SHIFT, 16'h000A, "after the clock stop");

    // words kept flowing as zeros with no drop
    steps::wait_words(next_index + 4, case_edge() + 6 * WORD_EDGES);
    steps::final_status(1'b0);
  endtask

  task automatic run_handshake();
    lane_case_t lane_case;
    int value;
    int stalled_word;
    longint release_edge;
    int missing_before;
    steps::read_case("lane_workload", lane_case);
    steps::power_up();
    steps::start_case(lane_case, 1'b1);
    fork
      steps::later_settings(lane_case);
    join_none

    // slow acknowledges that still close in time
    steps::wait_words(70, 72 * WORD_EDGES);
    ack_delay = 4;
    ack_jitter = 8;
    steps::wait_words(110, 114 * WORD_EDGES);
    ack_delay = 0;
    ack_jitter = 0;
    if (words_missing != 0)
      fail($sformatf("%0d words were dropped with slow acknowledges", words_missing));
    ring_controller::read_status(value);
    if (value[2])
      fail("DROP is set after slow acknowledges");

    // a stalled acknowledge: later words are dropped, none is torn, and the next word after the close is sent
    ack_stall = 1'b1;
    stalled_word = next_index;
    steps::wait_words(stalled_word + 1, case_edge() + 3 * WORD_EDGES);
    steps::wait_lane_edges(3 * WORD_EDGES + 17);
    missing_before = words_missing;
    ack_stall = 1'b0;
    while (word_ack !== 1'b0 || word_req !== 1'b0)
      @(posedge lane_clk);
    release_edge = ack_low_edge;
    steps::wait_words(stalled_word + 2, case_edge() + 6 * WORD_EDGES);
    if (words_missing - missing_before < 3)
      fail($sformatf("only %0d words were dropped behind a stalled acknowledge", words_missing - missing_before));
    if (lane_edges - release_edge > WORD_EDGES + 8)
      fail($sformatf("the first word after the handshake closed came %0d edges later", lane_edges - release_edge));
    note($sformatf("%0d words dropped behind the stalled acknowledge of word %0d", words_missing - missing_before,
                   stalled_word));
    ring_controller::read_status(value);
    if (!value[2])
      fail("DROP is not set after dropped words");

    // the next apply load clears DROP
    steps::wait_case_edge(next_apply_boundary() * WORD_EDGES + 9 - 58 * WORD_EDGES);
    ring_controller::expect_write(ADDR_APPLY, 1, ACK, "APPLY to clear DROP");
    ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "APPLY to clear DROP");
    ring_controller::read_status(value);
    if (value[2])
      fail("DROP is still set after an apply load");

    // lane resets at several points of an open handshake: the request falls, the word register holds, and the
    // case starts again from edge 0
    for (int delay_edges = 1; delay_edges <= 10; delay_edges += 3) begin
      logic [127:0] held;
      while (word_req !== 1'b1)
        @(posedge lane_clk);
      steps::wait_lane_edges(delay_edges);
      held = word_data;
      steps::assert_lane_reset();
      steps::wait_lane_edges(6);
      if (word_req !== 1'b0)
        fail("word_req stays high in the lane reset");
      if (word_data !== held)
        fail($sformatf("word_data changed in the lane reset, %0d edges into the handshake", delay_edges));
      start_checking(1'b0);
      steps::release_lane();
      steps::wait_words(2, 4 * WORD_EDGES);
    end
    steps::wait_words(72, 76 * WORD_EDGES);
  endtask

  // An apply is open and the lane is reset before its boundary: the reload loads the whole new set at word 64.
  task automatic run_apply_during_reset();
    lane_case_t first;
    lane_case_t second;
    setting_t changes[$];
    steps::read_case("lane_workload", first);
    steps::read_case("lane_after_reset", second);
    steps::power_up();
    steps::start_case(first, 1'b0);
    steps::wait_words(66, 70 * WORD_EDGES);
    ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "after the reload");
    steps::first_settings(second, changes);
    ring_controller::write_settings(changes, "new coefficient set");
    steps::wait_case_edge(192 * WORD_EDGES + 9 - 56 * WORD_EDGES);
    ring_controller::expect_write(ADDR_APPLY, 1, ACK, "APPLY of the new set");
    steps::wait_case_edge(192 * WORD_EDGES + 9 - 30 * WORD_EDGES);
    note($sformatf("lane reset with the apply open, after %0d words", next_index));
    steps::assert_lane_reset();
    repeat (6) begin
      ring_controller::expect_write(8'h44, 16'h7777, BUSY, "coefficient in the lane reset");
      ring_controller::expect_read(8'h44, ring_value[8'h44], "coefficient in the lane reset");
    end
    ring_controller::expect_read(ADDR_APPLY, 1, "apply open in the lane reset");
    active = second;
    start_checking(1'b0);
    steps::release_lane();
    steps::finish_case(second);
  endtask

  // Test mode: every clock from scan_clk and every reset through its reset_sync bypass. The chains are loaded
  // and unloaded around one capture with both resets held, which leaves the ring and the word port at their
  // reset values. After the release a packet on the first edge is served, and the case starts at the first
  // edge that samples the lane's release. The RTL has no chains (layout stitches them), so scan_out is left
  // to the scan shift test.
  localparam int SCAN_CYCLES = 48;

  task automatic run_scan_capture();
    lane_case_t lane_case;
    setting_t   changes[$];
    int         first;
    steps::read_case("lane_after_reset", lane_case);
    ring_defaults();

    // load, capture with both resets held, unload
    repeat (2) @(negedge lane_clk);
    scan_enable = 1'b1;
    repeat (SCAN_CYCLES) begin
      scan_pattern = 4'(next_random());
      @(negedge lane_clk);
    end
    scan_enable = 1'b0;
    @(negedge lane_clk);
    if (ring_out !== 9'h000 || word_req !== 1'b0)
      fail($sformatf("the capture with both resets held left ring_out at %03h and word_req at %b", ring_out,
                     word_req));
    scan_enable = 1'b1;
    repeat (SCAN_CYCLES) begin
      scan_pattern = 4'(next_random());
      @(negedge lane_clk);
    end
    scan_enable = 1'b0;
    scan_pattern = 4'b0000;
    repeat (4) @(negedge ring_clk);

    // ring release with a packet whose first symbol is sampled on the first edge after it
    ring_controller::ring_send(1'b0, LANE_HOP, ADDR_INFO, 0, first);
    ring_release_request = 1'b1;
    ring_controller::ring_wait(first);
    if (packet_lost[first % PACKET_SLOTS] || packet_status[first % PACKET_SLOTS] != ACK ||
        packet_reply_data[first % PACKET_SLOTS] != lane_case.meta_taps)
      fail($sformatf("the packet on the first edge after the ring release gave %04h with status %0d, lost %0d",
                     packet_reply_data[first % PACKET_SLOTS], packet_status[first % PACKET_SLOTS],
                     packet_lost[first % PACKET_SLOTS]));

    // the case from the first edge after the lane release
    steps::first_settings(lane_case, changes);
    ring_controller::write_settings(changes, "word-64 settings in test mode");
    active = lane_case;
    case_running = 1'b1;
    start_checking(1'b0);
    steps::release_lane();
    steps::wait_case_edge(0);
    if (lane_data !== lane_case.inputs[0])
      fail("w[0] is not on lane_data at edge 0 in test mode");
    steps::finish_case(lane_case);
  endtask

  // Sends APPLY writes back to back until the given number is accepted. A refused write must say BUSY, the
  // packet after an accepted one must be refused, and the next acceptance must follow a boundary, since the
  // apply stays open until the lane has loaded and its acknowledge is seen low again.
  task automatic apply_stream(input int rounds, output longint accept_edges[$]);
    int     ids[$];
    int     id;
    int     status;
    bit     accepted_before;
    longint boundary;
    accept_edges.delete();
    accepted_before = 1'b0;
    while (accept_edges.size() < rounds) begin
      while (ids.size() < 3) begin
        ring_controller::ring_send(1'b1, LANE_HOP, ADDR_APPLY, 1, id);
        ids.push_back(id);
      end
      id = ids.pop_front();
      ring_controller::ring_wait(id);
      status = packet_status[id % PACKET_SLOTS];
      if (status == ACK) begin
        if (accepted_before)
          fail("two APPLY writes in a row were accepted, so the first opened no apply");
        if (accept_edges.size() > 0) begin
          boundary = ((accept_edges[accept_edges.size() - 1] - 9) / (64 * WORD_EDGES) + 1) * 64 * WORD_EDGES + 9;
          if (case_edge() < boundary - WORD_EDGES)
            fail($sformatf("an APPLY was accepted at edge %0d, before the boundary at %0d that loads the one before",
                           case_edge(), boundary));
        end
        accept_edges.push_back(case_edge());
        // a few plain symbols move the packets against the next close
        repeat (accept_edges.size() % 5)
          ring_controller::ring_idle_symbol(9'h000);
      end else if (status != BUSY) begin
        fail($sformatf("an APPLY write gave status %0d", status));
      end
      accepted_before = status == ACK;
    end
    foreach (ids[i]) begin
      ring_controller::ring_wait(ids[i]);
      if (packet_status[ids[i] % PACKET_SLOTS] == ACK && accepted_before)
        fail("two APPLY writes in a row were accepted, so the first opened no apply");
      accepted_before = packet_status[ids[i] % PACKET_SLOTS] == ACK;
    end
  endtask

  // Where a ring write meets an apply: APPLY writes back to back around every close, APPLY writes at a lane
  // release together with the reload request, and a ring reset during an open apply.
  task automatic run_apply_close();
    lane_case_t first;
    lane_case_t second;
    setting_t   changes[$];
    longint     accepts[$];
    int         ids[$];
    int         id;
    int         reset_word;
    int         value;
    int         status;
    steps::read_case("lane_workload", first);
    steps::read_case("lane_after_reset", second);
    steps::power_up();
    steps::start_case(first, 1'b0);
    steps::wait_words(66, 70 * WORD_EDGES);
    ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "after the reload");

    // the same settings loaded again at six boundaries, the words unchanged
    apply_stream(6, accepts);
    ring_controller::wait_apply_closed(case_edge() + 70 * WORD_EDGES, "after the APPLY stream");
    note($sformatf("APPLY accepted at edges %p", accepts));

    // Writes at a lane release meet the reload request on its way to the ring side. CARRIER_EN goes in with the
    // release, once right at it and once two ring cycles ahead: accepted, the reload takes it at word 64 and the
    // case's words follow; refused, every word stays zero. The APPLY writes behind it and the reload make one
    // apply.
    for (int lead = 0; lead <= 2; lead += 2) begin
      steps::assert_lane_reset();
      steps::wait_lane_edges(6);
      steps::first_settings(second, changes);
      foreach (changes[i])
        if (changes[i].addr == ADDR_CARRIER_EN)
          changes[i].data = 0;
      ring_controller::write_settings(changes, "settings for the case after the reset");
      ring_controller::reg_write(LANE_HOP, ADDR_CARRIER_EN, 0, status);
      active = second;
      start_checking(1'b0);
      ids.delete();
      ring_controller::ring_send(1'b1, LANE_HOP, ADDR_CARRIER_EN, 16'h0005, id);
      ids.push_back(id);
      for (int i = 0; i < 3; i++) begin
        ring_controller::ring_send(1'b1, LANE_HOP, ADDR_APPLY, 1, id);
        ids.push_back(id);
      end
      repeat (lead) @(negedge ring_clk);
      steps::release_lane();
      foreach (ids[i]) begin
        ring_controller::ring_wait(ids[i]);
        if (packet_status[ids[i] % PACKET_SLOTS] != ACK && packet_status[ids[i] % PACKET_SLOTS] != BUSY)
          fail($sformatf("a write at the lane release gave status %0d", packet_status[ids[i] % PACKET_SLOTS]));
      end
      zero_words_only = packet_status[ids[0] % PACKET_SLOTS] != ACK;
      ring_value[ADDR_CARRIER_EN] = zero_words_only ? 0 : 5;
      note($sformatf("writes %0d ring cycles ahead of the release: CARRIER_EN %0d, APPLY %0d %0d %0d (1 ACK, 2 BUSY)",
                     lead, packet_status[ids[0] % PACKET_SLOTS], packet_status[ids[1] % PACKET_SLOTS],
                     packet_status[ids[2] % PACKET_SLOTS], packet_status[ids[3] % PACKET_SLOTS]));
      ring_controller::wait_loaded(70 * WORD_EDGES);
      if (case_edge() < 64 * WORD_EDGES)
        fail($sformatf("the reload loaded at edge %0d, before word 64", case_edge()));
      steps::wait_words(72, 76 * WORD_EDGES);
      ring_controller::expect_read(ADDR_STATUS, 16'h0002, "one apply after the release, closed");
    end

    // a ring reset during an open apply cancels it: defaults run, no reload follows, loaded is kept
    ring_controller::expect_write(ADDR_APPLY, 1, ACK, "APPLY before the ring reset");
    reset_word = next_index;
    for (int index = reset_word - 1; index < reset_word + 3; index++)
      word_rule[index] = RULE_ANY;
    for (int index = reset_word + 3; index < second.expects.size(); index++)
      word_rule[index] = RULE_ZERO;
    ring_reset_request = 1'b1;
    while (ring_rst_n !== 1'b0)
      @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    ring_release_request = 1'b1;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
    ring_controller::wait_apply_closed(case_edge() + 2 * WORD_EDGES, "after the ring reset");
    steps::wait_case_edge(128 * WORD_EDGES + 9 + 8 * WORD_EDGES);
    ring_controller::read_status(value);
    if (value[2:0] != 3'b010)
      fail($sformatf("STATUS %04h past the boundary after the ring reset, expected loaded and no apply", value));
    if (next_index < second.expects.size())
      fail($sformatf("%0d words of %0d by the end", next_index, second.expects.size()));
    note($sformatf("ring reset with an apply open at word %0d", reset_word));
  endtask

  // DISPATCH
  // workload            all carriers on, closed timing loop, exact words, cycles per word and the power window
  // idle                IDLE and carriers off for two epochs, exit while a handshake is open, warm-up zeros (R11)
  // phase_steps         tone near the centre with forced NCO steps both ways, exact words (R1, S2)
  // drift               symbol timing drifting by several words with the loop closed, exact words (R2, S1)
  // fullscale           full-scale input, CIC output bits (R9)
  // saturation          full-scale reversals, every limit of the DC loop, mixers, filters and loop filter
  // lane_reset          lane reset alone with a handshake open and a TL_STEP in the shadows, then a new case
  //                     from edge 0 with the step back at 0
  // ring_reset          ring reset alone, defaults read back, zero words, settings applied again (R5)
  // ring_access         register map, BADADDR, BUSY with an apply open in reset or with a stopped clock,
  //                     pass-through (S3)
  // handshake           slow and stalled acknowledges, dropped words, DROP and its clearing, lane resets
  //                     inside an open handshake (R4)
  // apply_during_reset  lane reset with an apply open, whole new set at word 64 (R5, S3)
  // scan_capture        test mode: chains loaded and unloaded around a capture in reset, first access after
  //                     each reset through its bypass, a case from the first edge
  // apply_close         APPLY writes back to back around each close, APPLY with the reload at a lane release,
  //                     ring reset with an apply open
  int watchdog_us = 60;

  initial begin : dispatch
    real period_ns;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("period_ns=%f", period_ns))
      lane_period_ps = period_ns * 1000.0;
    if (test_name == "scan_capture") begin
      test_run = 1'b1;
      lane_period_ps = ring_period_ps;
      lane_phase_ps = 2000.0;
      core_period_ps = ring_period_ps;
      release_hold = 0;
      watchdog_us = 150;
    end
    case (test_name)
      "workload":           run_workload();
      "idle":               run_idle();
      "phase_steps":        steps::run_case("lane_phase_steps");
      "drift":              steps::run_case("lane_drift");
      "fullscale":          steps::run_case("lane_fullscale");
      "saturation":         steps::run_case("lane_saturation");
      "lane_reset":         run_lane_reset();
      "ring_reset":         run_ring_reset();
      "ring_access":        run_ring_access();
      "handshake":          run_handshake();
      "apply_during_reset": run_apply_during_reset();
      "scan_capture":       run_scan_capture();
      "apply_close":        run_apply_close();
      default:              fail($sformatf("no run named %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #(1ns);
    #(watchdog_us * 1us - 1ns);
    fail($sformatf("watchdog: the run did not finish in %0d us", watchdog_us));
  end

endmodule
