// Read scheduler: sample tick, frame alignment, read slots and addresses, drift and underflow checks.
module read_scheduler (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bb_frame,
  input  wire        enable,
  input  wire        realign,          // one cycle, from an apply
  input  wire [7:0]  playout,
  input  wire [63:0] lane_delay,       // lane L at [8L+7:8L]
  input  wire [63:0] write_pointer,
  input  wire [7:0]  fill_complete,

  output wire        tick,             // phase 0
  output reg         aligned,
  output wire [63:0] expected,         // W0 + s per lane

  output wire        slot_valid,
  output wire [2:0]  slot_lane,
  output wire        tick_end,
  output wire        flush,
  input  wire        issue,
  input  wire [2:0]  head_lane,
  input  wire [1:0]  head_lag,         // ticks between the head read and the current tick

  output reg  [7:0]  access_read,      // one-hot, read that uses the SRAM
  output reg  [7:0]  access_addr,

  output reg         data_valid,       // word of the read on the SRAM outputs
  output reg  [2:0]  data_lane,
  output reg         data_zero,

  output reg         all_idle,
  output wire [7:0]  drift_event,
  output wire [7:0]  underflow_event
);

  // TICK PHASE
  reg  [4:0] phase;
  wire       record = bb_frame && enable && !aligned;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else if (record) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  assign tick = phase == 5'd0;
  assign tick_end = phase == 5'd31;

  // ALIGNMENT
  always @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (!enable || realign) begin
      aligned <= 1'b0;
    end else if (record) begin
      aligned <= 1'b1;
    end
  end

  // Full idle starts and ends at a tick boundary, so the stream stops and resumes with whole ticks.
  always @(posedge clk) begin
    if (!rst_n) begin
      all_idle <= 1'b0;
    end else if (tick_end) begin
      all_idle <= &fill_complete;
    end
  end

  // SLOTS
  wire running = enable && aligned && !all_idle;

  assign slot_valid = running && phase[1:0] == 2'd0;
  assign slot_lane = phase[4:2];
  assign flush = !running;

  // PER-LANE POINTERS
  wire [63:0] bases;

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : pointers
      reg  [7:0] expected_pointer;
      reg  [7:0] delay;

      wire [7:0] write_at = write_pointer[8*lane +: 8];
      wire [8:0] delay_sum = {1'b0, lane_delay[8*lane +: 8]} + {1'b0, playout};

      // W0 is taken at the frame, and s counts from the tick that follows it.
      always @(posedge clk) begin
        if (!rst_n) begin
          expected_pointer <= 8'd0;
        end else if (record) begin
          expected_pointer <= write_at;
        end else if (tick_end) begin
          expected_pointer <= expected_pointer + 8'd1;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          delay <= 8'd2;
        end else if (delay_sum[8]) begin
          delay <= 8'd255;
        end else if (delay_sum[7:1] == 7'd0) begin
          delay <= 8'd2;
        end else begin
          delay <= delay_sum[7:0];
        end
      end

      // DRIFT
      // A later frame lands on the last phase of a tick, so the writer is then one word past W0 + s.
      wire [7:0] distance = write_at - expected_pointer - 8'd1;
      wire       near = distance == 8'd0 || distance == 8'd1 || distance == 8'd255;

      assign drift_event[lane] = bb_frame && enable && aligned && !near;
      assign expected[8*lane +: 8] = expected_pointer;

      // READ BASE
      // W0 + s - D, stepped with the tick. It follows a frame record one cycle late, which no read
      // sees, because the first read after a record is issued two cycles later.
      reg  [7:0] read_base;
      wire [7:0] base_now = expected_pointer - delay;
      wire [7:0] base_step = base_now + 8'd1;

      always @(posedge clk) begin
        if (tick_end) begin
          read_base <= base_step;
        end else begin
          read_base <= base_now;
        end
      end

      assign bases[8*lane +: 8] = read_base;
    end
  endgenerate

  // READ REQUEST
  // The issued read is registered before it reaches the columns, which keeps the
  // column arbitration off the issue decision.
  wire [7:0] head_base = bases[8*head_lane +: 8];
  wire       head_filled = fill_complete[head_lane];
  wire [7:0] head_addr = head_base - {6'd0, head_lag};

  reg        request_valid;
  reg  [2:0] request_lane;
  reg        request_skipped;          // idle lane after its fill, no SRAM access

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      access_read <= 8'd0;
    end else begin
      request_valid <= issue;
      access_read <= {7'd0, issue && !head_filled} << head_lane;
    end
  end

  always @(posedge clk) begin
    request_lane <= head_lane;
    request_skipped <= head_filled;
    access_addr <= head_addr;
  end

  // UNDERFLOW
  // Checked in the cycle the address sits in the SRAM input registers.
  reg        access_issued;
  reg  [2:0] access_issued_lane;
  reg  [7:0] access_issued_addr;
  reg        access_skipped;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_issued <= 1'b0;
    end else begin
      access_issued <= request_valid;
    end
  end

  always @(posedge clk) begin
    access_issued_lane <= request_lane;
    access_issued_addr <= access_addr;
    access_skipped <= request_skipped;
  end

  wire [7:0] issued_writer = write_pointer[8*access_issued_lane +: 8];
  wire       underflow = access_issued && !access_skipped && access_issued_addr == issued_writer;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : underflow_decode
      assign underflow_event[lane] = underflow && access_issued_lane == lane;
    end
  endgenerate

  // DATA TAG
  always @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= access_issued;
    end
  end

  always @(posedge clk) begin
    data_lane <= access_issued_lane;
    data_zero <= access_skipped || underflow;
  end

endmodule
