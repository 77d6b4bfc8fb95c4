// Lane-wide decimation strobe, word and epoch counting, idle and restart control.
module lane_sequencer (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       idle,
  input  wire [1:0] lead_tag,
  output wire       strobe,
  output reg        strobe_warm,
  output reg        strobe_last,
  output reg        strobe_warmup,
  output reg        strobe_detect,
  output reg        front_enable,
  output reg        carrier_enable,
  output reg        load_front,
  output reg        load_back,
  output reg        restart
);

  // Sample n is counted in cycle n + 12, one cycle before its CIC output reaches the DC loop.
  // Counting starts 12 cycles after the reset and at once after an idle exit.
  localparam [3:0] START_DELAY = 4'd12;

  reg  [3:0] start_count;
  reg        active;
  reg  [1:0] count_tag;      // {borrow, carry} of the sample counted now
  reg  [3:0] phase;          // count modulo 10
  reg  [1:0] slot;           // strobe number modulo 4
  reg  [5:0] word;           // word number modulo 64
  reg        epoch_seen;     // word number 64 or more
  reg        idle_mode;
  reg  [2:0] restart_count;
  reg  [1:0] drain_count;
  reg        strobe_pending;
  reg        back_pending;

  // SAMPLE COUNT
  wire       resume;
  wire       enter;
  wire       use_tags;
  wire [1:0] advance;
  wire [1:0] lead_advance;
  wire [3:0] base_phase;
  wire [1:0] base_slot;
  wire [5:0] base_word;
  wire       base_epoch;
  wire [3:0] phase_sum;
  wire       take;
  wire [3:0] phase_after;
  wire       word_end;
  wire [1:0] slot_after;
  wire [5:0] word_after;
  wire       epoch_after;

  assign resume       = active & idle_mode & ~idle;
  assign enter        = active & ~idle_mode & idle;
  assign use_tags     = ~idle_mode & ~idle & ~restart;
  assign advance      = (use_tags & count_tag[0]) ? 2'd0 : ((use_tags & count_tag[1]) ? 2'd2 : 2'd1);
  assign lead_advance = (use_tags & lead_tag[0]) ? 2'd0 : ((use_tags & lead_tag[1]) ? 2'd2 : 2'd1);

  // An idle exit counts its sample as sample 0 of a new run.
  assign base_phase = resume ? 4'd0 : phase;
  assign base_slot  = resume ? 2'd0 : slot;
  assign base_word  = resume ? 6'd0 : word;
  assign base_epoch = resume ? 1'b0 : epoch_seen;

  assign phase_sum   = base_phase + {2'd0, advance};
  assign take        = active & (phase_sum >= 4'd10);
  assign phase_after = take ? (phase_sum - 4'd10) : phase_sum;
  assign word_end    = take & (base_slot == 2'd3);
  assign slot_after  = take ? (base_slot + 2'd1) : base_slot;
  assign word_after  = word_end ? (base_word + 6'd1) : base_word;
  assign epoch_after = base_epoch | (word_end & (base_word == 6'd63));

  always @(posedge clk) begin
    if (!rst_n) begin
      start_count <= START_DELAY;
      active      <= 1'b0;
      count_tag   <= 2'd0;
      phase       <= 4'd0;
      slot        <= 2'd0;
      word        <= 6'd0;
      epoch_seen  <= 1'b0;
    end else begin
      count_tag <= lead_tag;
      if (!active) begin
        if (start_count == 4'd0) begin
          active <= 1'b1;
        end else begin
          start_count <= start_count - 4'd1;
        end
      end else begin
        phase      <= phase_after;
        slot       <= slot_after;
        word       <= word_after;
        epoch_seen <= epoch_after;
      end
    end
  end

  // STROBE TO THE DC LOOP
  // The strobe of the boundary that loads IDLE is dropped by the new IDLE value itself.
  assign strobe = strobe_pending & ~idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      strobe_pending <= 1'b0;
      strobe_warm    <= 1'b0;
      strobe_last    <= 1'b0;
      strobe_warmup  <= 1'b0;
      strobe_detect  <= 1'b0;
    end else begin
      strobe_pending <= take & ~idle_mode & ~idle;
      if (take) begin
        strobe_warm   <= ~base_epoch & (base_word < 6'd2);
        strobe_last   <= (base_slot == 2'd3);
        strobe_warmup <= ~base_epoch & (base_word < 6'd8);
        strobe_detect <= ~base_slot[0] & (base_epoch | (base_word > 6'd2) | ((base_word == 6'd2) & base_slot[1]));
      end
    end
  end

  // SHADOW LOADS
  // The boundary is predicted one sample early from the next tag, so that load_front is a
  // register and a new IDLE value is seen while the sample after the boundary is counted.
  wire [3:0] lead_sum;
  wire       lead_boundary;
  wire       back_due;

  assign lead_sum      = phase_after + {2'd0, lead_advance};
  assign lead_boundary = active & (lead_sum >= 4'd10) & (slot_after == 2'd0) & (word_after == 6'd0) & epoch_after;
  assign back_due      = take & (base_slot == 2'd3) & (base_word == 6'd0) & base_epoch;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_front   <= 1'b0;
      back_pending <= 1'b0;
      load_back    <= 1'b0;
    end else begin
      load_front   <= lead_boundary;
      back_pending <= back_due | resume;
      load_back    <= back_pending;
    end
  end

  // IDLE, GATES AND RESTART
  always @(posedge clk) begin
    if (!rst_n) begin
      idle_mode      <= 1'b0;
      front_enable   <= 1'b1;
      carrier_enable <= 1'b1;
      drain_count    <= 2'd0;
      restart        <= 1'b1;
      restart_count  <= 3'd7;
    end else begin
      // Both edges load under one condition, because an if-else chain reads as a select with an undefined default.
      if (resume || enter) begin
        idle_mode    <= !resume;
        front_enable <= resume;
      end

      // The carrier gate stays open for two more word periods, until the MAC of the last word is done.
      if (resume) begin
        carrier_enable <= 1'b1;
        drain_count    <= 2'd0;
      end else if (enter) begin
        drain_count <= 2'd2;
      end else if (idle_mode & take & (base_slot == 2'd0) & (drain_count != 2'd0)) begin
        drain_count <= drain_count - 2'd1;
        if (drain_count == 2'd1) begin
          carrier_enable <= 1'b0;
        end
      end

      // Restart holds the datapath for eight cycles after an idle exit (seven after a lane reset),
      // so the pipelines that have no reset are flushed before the state registers run.
      if (resume) begin
        restart       <= 1'b1;
        restart_count <= 3'd7;
      end else if (restart_count != 3'd0) begin
        restart_count <= restart_count - 3'd1;
      end else begin
        restart <= 1'b0;
      end
    end
  end

endmodule
