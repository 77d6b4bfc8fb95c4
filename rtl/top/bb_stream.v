// Baseband stream control: pending reads, credits, the FIFO behind the output register and valid/ready.
module bb_stream (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         all_idle,

  input  wire         slot_valid,
  input  wire [2:0]   slot_lane,
  input  wire         tick_end,
  input  wire         flush,
  output wire         issue,
  output reg  [2:0]   head_lane,
  output reg  [1:0]   head_lag,
  output wire         overflow_event,

  input  wire         word_valid,       // word on the quad level
  input  wire [2:0]   word_lane,
  input  wire [127:0] quad_word,
  output wire         final_load,
  output wire         final_from_fifo,
  output wire [127:0] fifo_head,
  output wire         path_enable,

  output reg          bb_valid,
  output reg  [2:0]   bb_lane,
  input  wire         bb_ready
);

  localparam [3:0] CREDITS = 4'd9;     // output register and eight FIFO entries

  // CREDITS
  reg  [3:0] credit;
  wire       accept = bb_valid && bb_ready;

  // Written as a choice between precomputed counts, since bb_ready arrives late in the cycle.
  wire [3:0] credit_up = credit + 4'd1;
  wire [3:0] credit_down = credit - 4'd1;

  // Both steps load under one condition, because an else-if chain reads as a select with an x default.
  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else if (accept != issue) begin
      credit <= issue ? credit_down : credit_up;
    end
  end

  // PENDING READS
  // Pending reads form one run in slot order, kept as its head (lane and age in ticks) and its length.
  // A slot can only overflow a full run when nothing is issued in its cycle; the rest of the oldest
  // tick is then dropped, which leaves 9 + head_lane reads with the head at lane 0 one tick later.
  reg  [4:0] pending;

  assign issue = pending != 5'd0 && credit != 4'd0 && !flush;

  wire       last_left = pending == 5'd1 && issue;
  wire       restart = slot_valid && (pending == 5'd0 || last_left);
  wire       overflow = pending == 5'd16 && slot_valid && !issue;
  wire [4:0] pending_up = pending + 5'd1;
  wire [4:0] pending_down = pending - 5'd1;
  wire [4:0] pending_dropped = {2'b01, head_lane} + 5'd1;
  wire [2:0] head_next = head_lane + 3'd1;
  wire [1:0] lag_older = head_lag - 2'd1;
  wire [1:0] lag_newer = head_lag + 2'd1;

  assign overflow_event = overflow && !flush;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 5'd0;
    end else if (flush) begin
      pending <= 5'd0;
    end else if (overflow) begin
      pending <= pending_dropped;
    end else if (slot_valid != issue) begin
      pending <= issue ? pending_down : pending_up;
    end
  end

  // A tick end never falls on a slot, so a restart or an overflow needs no lag correction.
  always @(posedge clk) begin
    if (!rst_n) begin
      head_lane <= 3'd0;
      head_lag <= 2'd0;
    end else if (restart) begin
      head_lane <= slot_lane;
      head_lag <= 2'd0;
    end else if (overflow) begin
      head_lane <= 3'd0;
      head_lag <= lag_older;
    end else if (issue && head_lane == 3'd7) begin
      head_lane <= 3'd0;
      head_lag <= tick_end ? head_lag : lag_older;
    end else if (issue) begin
      head_lane <= head_next;
      head_lag <= tick_end ? lag_newer : head_lag;
    end else if (tick_end) begin
      head_lag <= lag_newer;
    end
  end

  // READ PATH GATE
  // Open while any issued word has not left the port, and always outside full idle.
  wire fifo_clk;

  assign path_enable = !all_idle || credit != CREDITS;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (path_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // FIFO
  reg  [3:0] fill;
  reg  [2:0] write_index;
  reg  [2:0] read_index;
  wire       fifo_empty = fill == 4'd0;
  wire       out_load = !bb_valid || bb_ready;
  wire       direct = word_valid && fifo_empty && out_load;
  wire       push = word_valid && !direct;
  wire       pop = out_load && !fifo_empty;

  wire [3:0] fill_up = fill + 4'd1;
  wire [3:0] fill_down = fill - 4'd1;
  wire [2:0] write_next = write_index + 3'd1;
  wire [2:0] read_next = read_index + 3'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
    end else if (push && !pop) begin
      fill <= fill_up;
    end else if (pop && !push) begin
      fill <= fill_down;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_next;
      end
      if (pop) begin
        read_index <= read_next;
      end
    end
  end

  // The credits keep a word from arriving while all eight entries are full, so the entry at the
  // write index is free and is written with every arriving word. This keeps bb_ready out of the
  // storage enables.
  reg [130:0] entry [0:7];

  always @(posedge fifo_clk) begin
    if (word_valid) begin
      entry[write_index] <= {word_lane, quad_word};
    end
  end

  wire [130:0] head_entry = entry[read_index];

  // The data register loads in every free cycle, also when nothing arrives, so that bb_ready
  // drives its enable through one gate. bb_valid qualifies what it holds.
  wire next_valid = !fifo_empty || word_valid;

  assign fifo_head = head_entry[127:0];
  assign final_from_fifo = !fifo_empty;
  assign final_load = out_load;

  // OUTPUT
  always @(posedge clk) begin
    if (!rst_n) begin
      bb_valid <= 1'b0;
    end else if (out_load) begin
      bb_valid <= next_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bb_lane <= 3'd0;
    end else if (out_load && next_valid) begin
      bb_lane <= fifo_empty ? word_lane : head_entry[130:128];
    end
  end

endmodule
