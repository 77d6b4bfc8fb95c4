// Jitter buffer: one SRAM column per lane with its write pointer, zero fill and port arbitration.
module jitter_buffer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [1023:0] rx_word,        // lane L at [128L+127:128L]
  input  wire [7:0]    rx_valid,
  input  wire [7:0]    hold_off,
  input  wire [7:0]    idle,
  input  wire          tick,           // phase 0 of the tick
  input  wire          aligned,
  input  wire [63:0]   expected,       // W0 + s, lane L at [8L+7:8L]
  input  wire [7:0]    access_read,    // one-hot, read that uses the SRAM
  input  wire [7:0]    access_addr,
  output wire [63:0]   write_pointer,
  output wire [7:0]    fill_complete,
  output wire [1023:0] rdata
);

  wire [7:0]    sram_ce;
  wire [7:0]    sram_we;
  wire [63:0]   sram_addr;
  wire [1023:0] sram_wdata;
  wire [7:0]    gate_enable;
  wire [7:0]    sram_clk;

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : column
      reg  [7:0] pointer;
      reg        word_pending;
      reg        zero_pending;
      reg        zero_first;      // the pending zero is older than the pending word
      reg        rejoin;
      reg        word_rejoin;
      reg  [7:0] rejoin_addr;
      reg  [8:0] fill_count;
      reg        ce_q;
      reg        we_q;
      reg  [7:0] addr_q;
      reg        zero_q;

      wire [7:0] lane_expected = expected[8*lane +: 8];
      wire       lane_idle = idle[lane];
      wire       fill_done = fill_count[8];
      wire       filled = lane_idle && fill_done;

      // REQUESTS
      wire read_now = access_read[lane];
      wire word_in = rx_valid[lane] && !lane_idle;
      // Zero writes go on after a hold-off or idle until the lane's first word, so that the rejoin
      // never skips an entry that still holds an old word.
      wire zero_in = tick && (hold_off[lane] || lane_idle || rejoin) && !filled;
      wire step_in = tick && filled;

      // ARBITRATION
      // A read owns the cycle. Writes of the lane keep their order.
      wire       zero_go = !read_now && zero_pending && (zero_first || !word_pending);
      wire       word_go = !read_now && word_pending && !zero_go;
      wire       write_go = zero_go || word_go;
      wire [7:0] write_addr = (word_go && word_rejoin) ? rejoin_addr : pointer;

      always @(posedge clk) begin
        if (!rst_n) begin
          word_pending <= 1'b0;
          zero_pending <= 1'b0;
          zero_first <= 1'b0;
        end else begin
          word_pending <= word_in || (word_pending && !word_go);
          zero_pending <= zero_in || (zero_pending && !zero_go);
          // A zero and a word that come in together: the zero is the tick's, which the rejoining
          // word follows, so that the word lands on W0 + s.
          if (zero_in) begin
            zero_first <= word_in;
          end else if (word_in && zero_pending && !zero_go) begin
            zero_first <= 1'b1;
          end
        end
      end

      // WRITE POINTER
      // After the fill the pointer keeps its step at every tick without writing,
      // so that it stays on W0 + s for the drift check and the rejoin.
      always @(posedge clk) begin
        if (!rst_n) begin
          pointer <= 8'd0;
        end else if (write_go) begin
          pointer <= write_addr + 8'd1;
        end else if (step_in) begin
          pointer <= pointer + 8'd1;
        end
      end

      // REJOIN
      // The first word after a hold-off or idle goes to the expected pointer, taken when the word arrives.
      always @(posedge clk) begin
        if (!rst_n) begin
          rejoin <= 1'b0;
          word_rejoin <= 1'b0;
        end else begin
          if (hold_off[lane] || lane_idle) begin
            rejoin <= 1'b1;
          end else if (word_in) begin
            rejoin <= 1'b0;
          end
          if (word_in) begin
            word_rejoin <= rejoin && aligned;
          end
        end
      end

      always @(posedge clk) begin
        if (word_in) begin
          rejoin_addr <= lane_expected;
        end
      end

      // ZERO FILL
      always @(posedge clk) begin
        if (!rst_n) begin
          fill_count <= 9'd0;
        end else if (!lane_idle) begin
          fill_count <= 9'd0;
        end else if (zero_go && !fill_done) begin
          fill_count <= fill_count + 9'd1;
        end
      end

      // SRAM INPUT REGISTERS
      always @(posedge clk) begin
        if (!rst_n) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
        end else begin
          ce_q <= read_now || write_go;
          we_q <= write_go;
        end
      end

      always @(posedge clk) begin
        if (read_now) begin
          addr_q <= access_addr;
        end else begin
          addr_q <= write_addr;
        end
        zero_q <= zero_go;
      end

      assign write_pointer[8*lane +: 8] = pointer;
      assign fill_complete[lane] = filled;
      assign sram_ce[lane] = ce_q;
      assign sram_we[lane] = we_q;
      assign sram_addr[8*lane +: 8] = addr_q;
      assign sram_wdata[128*lane +: 128] = zero_q ? 128'd0 : rx_word[128*lane +: 128];

      // The gate stays open for the access already in the input registers, so the last fill write is taken.
      assign gate_enable[lane] = !filled || ce_q;
    end
  endgenerate

  // COLUMN CLOCK GATES
  clock_gate u_sram_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0])
  );

  clock_gate u_sram_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1])
  );

  clock_gate u_sram_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[2])
  );

  clock_gate u_sram_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[3])
  );

  clock_gate u_sram_gate4 (
    .clk         (clk),
    .enable      (gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[4])
  );

  clock_gate u_sram_gate5 (
    .clk         (clk),
    .enable      (gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[5])
  );

  clock_gate u_sram_gate6 (
    .clk         (clk),
    .enable      (gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[6])
  );

  clock_gate u_sram_gate7 (
    .clk         (clk),
    .enable      (gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[7])
  );

  // SRAMS
  sram_256x128 u_sram0 (
    .clk   (sram_clk[0]),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[7:0]),
    .wdata (sram_wdata[127:0]),
    .rdata (rdata[127:0])
  );

  sram_256x128 u_sram1 (
    .clk   (sram_clk[1]),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[15:8]),
    .wdata (sram_wdata[255:128]),
    .rdata (rdata[255:128])
  );

  sram_256x128 u_sram2 (
    .clk   (sram_clk[2]),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[23:16]),
    .wdata (sram_wdata[383:256]),
    .rdata (rdata[383:256])
  );

  sram_256x128 u_sram3 (
    .clk   (sram_clk[3]),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[31:24]),
    .wdata (sram_wdata[511:384]),
    .rdata (rdata[511:384])
  );

  sram_256x128 u_sram4 (
    .clk   (sram_clk[4]),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[39:32]),
    .wdata (sram_wdata[639:512]),
    .rdata (rdata[639:512])
  );

  sram_256x128 u_sram5 (
    .clk   (sram_clk[5]),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[47:40]),
    .wdata (sram_wdata[767:640]),
    .rdata (rdata[767:640])
  );

  sram_256x128 u_sram6 (
    .clk   (sram_clk[6]),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[55:48]),
    .wdata (sram_wdata[895:768]),
    .rdata (rdata[895:768])
  );

  sram_256x128 u_sram7 (
    .clk   (sram_clk[7]),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[63:56]),
    .wdata (sram_wdata[1023:896]),
    .rdata (rdata[1023:896])
  );

endmodule
