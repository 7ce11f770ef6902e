// Eight-entry asynchronous FIFO

module rx_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [16:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        sync_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [16:0] read_data,
  output logic        not_empty
);

  logic [16:0] entries [8];

  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray_synced;

  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic [3:0]  write_gray_synced;

  // Write side
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entries[i] <= '0;
      end
    end else if (write_enable) begin
      entries[write_binary[2:0]] <= write_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    sync_2ff u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // Read side, with its pointer on the gated clock and its synchronizers on the free one
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    sync_2ff u_sync (
      .clk   (sync_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  assign not_empty = read_gray != write_gray_synced;
  assign read_data = entries[read_binary[2:0]];

  // Check that every pointer crossing the clock domains moves by one Gray step
  write_gray_step : assert property (
    @(posedge write_clk) disable iff (!write_rst_n)
      ((write_gray ^ $past(write_gray)) & ((write_gray ^ $past(write_gray)) - 4'd1)) == 4'd0
  );

  // The read pointer moves on the gated clock, which can stop across a reset; sampled on the free
  // clock, which runs through the reset, the check compares the pointer after the reset with its
  // reset value and never with its value before the reset, and still sees every edge of read_clk
  read_gray_step : assert property (
    @(posedge sync_clk) disable iff (!read_rst_n)
      ((read_gray ^ $past(read_gray)) & ((read_gray ^ $past(read_gray)) - 4'd1)) == 4'd0
  );

  no_overflow : assert property (
    @(posedge write_clk) disable iff (!write_rst_n) !(write_enable && full)
  );

  no_underflow : assert property (
    @(posedge read_clk) disable iff (!read_rst_n) !(read_enable && !not_empty)
  );

endmodule
