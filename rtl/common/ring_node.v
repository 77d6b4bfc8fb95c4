// Register ring node: claims its packets, serves one register access each and forwards every symbol one cycle later.
module ring_node (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [8:0]  ring_in,
  output reg  [8:0]  ring_out,
  output reg  [7:0]  reg_addr,
  output wire [15:0] reg_wdata,
  output wire        reg_write,
  output wire        reg_read,
  input  wire [15:0] reg_rdata,
  input  wire        reg_exists,
  input  wire        reg_writable,
  input  wire        reg_busy
);

  localparam [2:0] OUTSIDE = 3'd5;

  wire       sop = ring_in[8];
  wire [7:0] symbol = ring_in[7:0];

  reg  [2:0] position;     // index of the symbol on ring_in after the first
  reg        claimed;      // this node holds the current packet
  reg        write_packet;
  reg  [7:0] data_low;
  reg  [7:0] read_high;    // upper read byte, taken with the lower one so that the value is not torn
  reg  [2:0] status;       // {BADADDR, BUSY, ACK}

  // PACKET POSITION
  wire at_data_low = !sop && position == 3'd2;
  wire at_data_high = !sop && position == 3'd3;
  wire at_status = !sop && position == 3'd4;

  always @(posedge clk) begin
    if (!rst_n) begin
      position <= OUTSIDE;
    end else if (sop) begin
      position <= 3'd1;
    end else if (position != OUTSIDE) begin
      position <= position + 3'd1;
    end
  end

  // CLAIM
  wire unclaimed = !symbol[6];
  wire hop_zero = symbol[3:0] == 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 1'b0;
      write_packet <= 1'b0;
    end else if (sop) begin
      claimed <= unclaimed && hop_zero;
      write_packet <= symbol[7];
    end
  end

  // ADDRESS AND WRITE DATA
  always @(posedge clk) begin
    if (claimed && !sop && position == 3'd1) begin
      reg_addr <= symbol;
    end
  end

  always @(posedge clk) begin
    if (claimed && write_packet && at_data_low) begin
      data_low <= symbol;
    end
  end

  assign reg_wdata = {symbol, data_low};
  assign reg_write = claimed && write_packet && at_data_high && reg_writable && !reg_busy;
  assign reg_read = claimed && !write_packet && at_data_low && reg_exists;

  // STATUS
  // Taken with the write, because an accepted APPLY write makes the block busy on the next cycle.
  always @(posedge clk) begin
    if (claimed && at_data_high) begin
      if (write_packet) begin
        status <= {!reg_writable, reg_writable && reg_busy, reg_writable && !reg_busy};
      end else begin
        status <= {!reg_exists, 1'b0, reg_exists};
      end
    end
  end

  // READ DATA
  wire [15:0] read_data = reg_exists ? reg_rdata : 16'h0000;

  always @(posedge clk) begin
    if (claimed && !write_packet && at_data_low) begin
      read_high <= read_data[15:8];
    end
  end

  // OUTPUT SYMBOL
  always @(posedge clk) begin
    if (!rst_n) begin
      ring_out <= 9'h000;
    end else if (sop && unclaimed && hop_zero) begin
      ring_out <= {1'b1, symbol | 8'h40};
    end else if (sop && unclaimed) begin
      ring_out <= {1'b1, symbol[7:4], symbol[3:0] - 4'd1};
    end else if (claimed && !write_packet && at_data_low) begin
      ring_out <= {1'b0, read_data[7:0]};
    end else if (claimed && !write_packet && at_data_high) begin
      ring_out <= {1'b0, read_high};
    end else if (claimed && at_status) begin
      ring_out <= {1'b0, 5'b00000, status};
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
