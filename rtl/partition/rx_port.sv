// Input port

module rx_port (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] rx_data,
  input  logic        rx_frame,
  input  logic        core_clk,
  input  logic        free_clk,
  input  logic        port_rst_n,
  input  logic        port_reset,
  input  logic        port_enable,
  input  logic        core_ready,
  input  logic        region_enable,
  output logic        fifo_not_empty,
  output logic        head0_valid,
  output logic [15:0] head0_data,
  output logic        head0_frame,
  output logic        head1_valid,
  output logic [15:0] head1_data,
  output logic        head1_frame,
  input  logic        pop0,
  input  logic        pop1,
  output logic        drop_pulse
);

  logic        rx_reset_request_n;
  logic        rx_reset_source_n;
  logic        rx_rst_n;
  logic        rx_count_rst_n;

  logic [15:0] capture_data;
  logic        capture_frame;
  logic        ready_synced;
  logic        enable_synced;

  logic [7:0]  payload_left;
  logic        keep_event;
  logic        write_parity;
  logic        is_header;
  logic        word_wanted;
  logic        target_full;
  logic        write_word;
  logic        drop_word;
  logic [16:0] fifo_word;
  logic [2:0]  drop_gray;
  logic [2:0]  drop_binary;
  logic [2:0]  drop_binary_next;

  logic        even_full;
  logic        odd_full;
  logic        even_not_empty;
  logic        odd_not_empty;
  logic [16:0] even_data;
  logic [16:0] odd_data;
  logic        read_parity;
  logic        take0;
  logic        take1;

  logic [2:0]  drop_gray_synced;
  logic [2:0]  drop_seen;
  logic [2:0]  drop_reported;
  logic        drop_pending;

  // Reset the rx side from the pin or the soft reset, released on rx_clk
  assign rx_reset_request_n = rst_n && !port_reset;

  reset_mux u_rx_reset_select (
    .func_rst_n (rx_reset_request_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rx_reset_source_n)
  );

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n     (rx_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  // The chip reset alone, released on rx_clk, for the link word and the count of the event's
  // words, which run through a soft reset so that the rest of an event is never read as headers
  reset_sync u_rx_count_reset_sync (
    .clk       (rx_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_count_rst_n)
  );

  // Capture the link word
  always_ff @(posedge rx_clk or negedge rx_count_rst_n) begin
    if (!rx_count_rst_n) begin
      capture_data  <= '0;
      capture_frame <= 1'b0;
    end else begin
      capture_data  <= rx_data;
      capture_frame <= rx_frame;
    end
  end

  // Bring the core's ready and enable into the rx domain
  sync_2ff u_ready_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (core_ready),
    .q     (ready_synced)
  );

  sync_2ff u_enable_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (port_enable),
    .q     (enable_synced)
  );

  // Follow the events, each kept or ignored from its header on
  assign is_header   = capture_frame && payload_left == 8'd0;
  assign word_wanted = is_header ? (ready_synced && enable_synced) : (keep_event && payload_left != 8'd0);
  assign target_full = write_parity ? odd_full : even_full;
  assign write_word  = word_wanted && !target_full;
  assign drop_word   = word_wanted && target_full;
  assign fifo_word   = {is_header, capture_data};

  // The count of the event's words, on the chip reset alone: during a soft reset it follows
  // every header and its payload, and the port discards them since keep_event is held low
  always_ff @(posedge rx_clk or negedge rx_count_rst_n) begin
    if (!rx_count_rst_n) begin
      payload_left <= '0;
    end else if (is_header) begin
      payload_left <= capture_data[7:0];
    end else if (payload_left != 8'd0) begin
      payload_left <= payload_left - 8'd1;
    end
  end

  // Keep or ignore the event, and the write side's parity, on the soft reset too
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      keep_event   <= 1'b0;
      write_parity <= 1'b0;
    end else begin
      if (is_header) begin
        keep_event <= write_word;
      end else if (drop_word) begin
        keep_event <= 1'b0;
      end
      if (write_word) begin
        write_parity <= !write_parity;
      end
    end
  end

  // Count lost events in Gray code for the crossing
  assign drop_binary      = {drop_gray[2], drop_gray[2] ^ drop_gray[1], drop_gray[2] ^ drop_gray[1] ^ drop_gray[0]};
  assign drop_binary_next = drop_binary + 3'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      drop_gray <= '0;
    end else if (drop_word) begin
      drop_gray <= drop_binary_next ^ (drop_binary_next >> 1);
    end
  end

  // Even and odd words
  rx_fifo u_even (
    .write_clk    (rx_clk),
    .write_rst_n  (rx_rst_n),
    .write_enable (write_word && !write_parity),
    .write_data   (fifo_word),
    .full         (even_full),
    .read_clk     (core_clk),
    .sync_clk     (free_clk),
    .read_rst_n   (port_rst_n),
    .read_enable  (read_parity ? take1 : take0),
    .read_data    (even_data),
    .not_empty    (even_not_empty)
  );

  rx_fifo u_odd (
    .write_clk    (rx_clk),
    .write_rst_n  (rx_rst_n),
    .write_enable (write_word && write_parity),
    .write_data   (fifo_word),
    .full         (odd_full),
    .read_clk     (core_clk),
    .sync_clk     (free_clk),
    .read_rst_n   (port_rst_n),
    .read_enable  (read_parity ? take0 : take1),
    .read_data    (odd_data),
    .not_empty    (odd_not_empty)
  );

  // Present the next two words in stream order
  assign head0_valid = read_parity ? odd_not_empty : even_not_empty;
  assign head1_valid = even_not_empty && odd_not_empty;
  assign head0_data  = read_parity ? odd_data[15:0] : even_data[15:0];
  assign head0_frame = read_parity ? odd_data[16] : even_data[16];
  assign head1_data  = read_parity ? even_data[15:0] : odd_data[15:0];
  assign head1_frame = read_parity ? even_data[16] : odd_data[16];

  // Pop only on edges that the region gate lets through
  assign take0 = pop0 && region_enable && head0_valid;
  assign take1 = take0 && pop1 && head1_valid;

  always_ff @(posedge core_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      read_parity <= 1'b0;
    end else if (take0 && !take1) begin
      read_parity <= !read_parity;
    end
  end

  // Bring the drop count to the core side
  for (genvar i = 0; i < 3; i++) begin : g_drop_sync
    sync_2ff u_sync (
      .clk   (free_clk),
      .rst_n (port_rst_n),
      .d     (drop_gray[i]),
      .q     (drop_gray_synced[i])
    );
  end

  assign drop_seen    = {drop_gray_synced[2], drop_gray_synced[2] ^ drop_gray_synced[1], drop_gray_synced[2] ^ drop_gray_synced[1] ^ drop_gray_synced[0]};
  assign drop_pending = drop_seen != drop_reported;

  // Wake the region while words or a drop report wait
  always_ff @(posedge free_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      fifo_not_empty <= 1'b0;
    end else begin
      fifo_not_empty <= even_not_empty || odd_not_empty || drop_pending;
    end
  end

  // Report each lost event once, one step of the count per region clock edge
  always_ff @(posedge core_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      drop_reported <= '0;
      drop_pulse    <= 1'b0;
    end else begin
      drop_pulse <= drop_pending && region_enable;
      if (drop_pending && region_enable) begin
        drop_reported <= drop_reported + 3'd1;
      end
    end
  end

  // Check that the drop count crosses by one Gray step
  drop_gray_step : assert property (
    @(posedge rx_clk) disable iff (!rx_rst_n)
      ((drop_gray ^ $past(drop_gray)) & ((drop_gray ^ $past(drop_gray)) - 3'd1)) == 3'd0
  );

endmodule
