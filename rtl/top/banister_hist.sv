// Banister-HIST chip

module banister_hist (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        rx0_clk,
  input  logic [15:0] rx0_data,
  input  logic        rx0_frame,
  input  logic        rx1_clk,
  input  logic [15:0] rx1_data,
  input  logic        rx1_frame,
  input  logic        rx2_clk,
  input  logic [15:0] rx2_data,
  input  logic        rx2_frame,
  input  logic        rx3_clk,
  input  logic [15:0] rx3_data,
  input  logic        rx3_frame,

  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_valid,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic             core_clk_core;
  logic             rst_n_core;
  logic             rx0_clk_core;
  logic [15:0]      rx0_data_core;
  logic             rx0_frame_core;
  logic             rx1_clk_core;
  logic [15:0]      rx1_data_core;
  logic             rx1_frame_core;
  logic             rx2_clk_core;
  logic [15:0]      rx2_data_core;
  logic             rx2_frame_core;
  logic             rx3_clk_core;
  logic [15:0]      rx3_data_core;
  logic             rx3_frame_core;
  logic             out_clk_core;
  logic [15:0]      out_data_core;
  logic             out_valid_core;
  logic             spi_sclk_core;
  logic             spi_cs_n_core;
  logic             spi_mosi_core;
  logic             spi_miso_core;
  logic             test_mode_core;
  logic             scan_en_core;
  logic [3:0]       scan_in_core;
  logic [3:0]       scan_out_core;

  logic             core_rst_n;
  logic             readout_rst_n;
  logic             readout_clk;
  logic             readout_free_clk;
  logic             readout_enable;
  logic             readout_idle;
  logic             readout_busy;
  logic             out_phase;

  logic [3:0]       port_enable;
  logic [3:0]       port_reset;
  logic [4:0]       gate_enable;
  logic [15:0]      scan_step;
  logic [3:0][9:0]  window;
  logic [4:0]       clock_running;

  logic [3:0]       ro_req_valid;
  logic [3:0]       ro_req_ready;
  logic [3:0][1:0]  ro_req_bank;
  logic [3:0][8:0]  ro_req_word;
  logic [3:0]       ro_rsp_valid;
  logic [3:0][31:0] ro_rsp_data;

  logic [3:0]       sts_idle;
  logic [3:0]       sts_ready;
  logic [3:0]       sts_event;
  logic [3:0]       sts_drop;
  logic [3:0]       sts_skip;

  logic             spi_active;
  logic             spi_req_valid;
  logic             spi_req_write;
  logic [6:0]       spi_req_addr;
  logic [15:0]      spi_req_data;
  logic             spi_req_ready;
  logic [15:0]      spi_read_data;

  logic [3:0][15:0] events;
  logic [3:0][15:0] drops;
  logic [3:0][15:0] skips;
  logic [3:0]       clear_events;
  logic [3:0]       clear_drops;
  logic [3:0]       clear_skips;

  logic             readout_start;
  logic             engine_running;
  logic             fifo_write;
  logic [63:0]      fifo_write_data;
  logic             fifo_full;
  logic             fifo_not_empty;
  logic             record_valid;
  logic [63:0]      record_data;
  logic             record_ready;
  logic             serializer_busy;

  // Pads
  pad_ring u_pad_ring (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rx0_clk        (rx0_clk),
    .rx0_data       (rx0_data),
    .rx0_frame      (rx0_frame),
    .rx1_clk        (rx1_clk),
    .rx1_data       (rx1_data),
    .rx1_frame      (rx1_frame),
    .rx2_clk        (rx2_clk),
    .rx2_data       (rx2_data),
    .rx2_frame      (rx2_frame),
    .rx3_clk        (rx3_clk),
    .rx3_data       (rx3_data),
    .rx3_frame      (rx3_frame),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_clk_core  (core_clk_core),
    .rst_n_core     (rst_n_core),
    .rx0_clk_core   (rx0_clk_core),
    .rx0_data_core  (rx0_data_core),
    .rx0_frame_core (rx0_frame_core),
    .rx1_clk_core   (rx1_clk_core),
    .rx1_data_core  (rx1_data_core),
    .rx1_frame_core (rx1_frame_core),
    .rx2_clk_core   (rx2_clk_core),
    .rx2_data_core  (rx2_data_core),
    .rx2_frame_core (rx2_frame_core),
    .rx3_clk_core   (rx3_clk_core),
    .rx3_data_core  (rx3_data_core),
    .rx3_frame_core (rx3_frame_core),
    .out_clk_core   (out_clk_core),
    .out_data_core  (out_data_core),
    .out_valid_core (out_valid_core),
    .spi_sclk_core  (spi_sclk_core),
    .spi_cs_n_core  (spi_cs_n_core),
    .spi_mosi_core  (spi_mosi_core),
    .spi_miso_core  (spi_miso_core),
    .test_mode_core (test_mode_core),
    .scan_en_core   (scan_en_core),
    .scan_in_core   (scan_in_core),
    .scan_out_core  (scan_out_core)
  );


  // Core reset, synchronized once and registered twice more in every region
  reset_sync u_core_reset (
    .clk       (readout_free_clk),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_readout_reset (
    .clk       (readout_free_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_core),
    .rst_n_out (readout_rst_n)
  );

  // Readout region clock
  assign readout_busy = engine_running || fifo_not_empty || serializer_busy;
  assign readout_idle = !readout_busy;

  region_gate u_readout_gate (
    .clk         (core_clk_core),
    .rst_n       (readout_rst_n),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .gate_permit (gate_enable[4]),
    .idle        (readout_idle),
    .wake        (spi_active),
    .enable      (readout_enable),
    .gated_clk   (readout_clk),
    .free_clk    (readout_free_clk)
  );

  // Partition 0
  hist_partition u_partition0 (
    .core_clk        (core_clk_core),
    .rst_n           (rst_n_core),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx0_clk_core),
    .rx_data         (rx0_data_core),
    .rx_frame        (rx0_frame_core),
    .cfg_port_enable (port_enable[0]),
    .cfg_port_reset  (port_reset[0]),
    .cfg_window      (window[0]),
    .cfg_gate_enable (gate_enable[0]),
    .ro_req_valid    (ro_req_valid[0]),
    .ro_req_ready    (ro_req_ready[0]),
    .ro_req_bank     (ro_req_bank[0]),
    .ro_req_word     (ro_req_word[0]),
    .ro_rsp_valid    (ro_rsp_valid[0]),
    .ro_rsp_data     (ro_rsp_data[0]),
    .sts_idle        (sts_idle[0]),
    .sts_ready       (sts_ready[0]),
    .sts_event       (sts_event[0]),
    .sts_drop        (sts_drop[0]),
    .sts_skip        (sts_skip[0]),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (scan_in_core[0]),
    .scan_out        (scan_out_core[0])
  );

  // Partition 1
  hist_partition u_partition1 (
    .core_clk        (core_clk_core),
    .rst_n           (rst_n_core),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx1_clk_core),
    .rx_data         (rx1_data_core),
    .rx_frame        (rx1_frame_core),
    .cfg_port_enable (port_enable[1]),
    .cfg_port_reset  (port_reset[1]),
    .cfg_window      (window[1]),
    .cfg_gate_enable (gate_enable[1]),
    .ro_req_valid    (ro_req_valid[1]),
    .ro_req_ready    (ro_req_ready[1]),
    .ro_req_bank     (ro_req_bank[1]),
    .ro_req_word     (ro_req_word[1]),
    .ro_rsp_valid    (ro_rsp_valid[1]),
    .ro_rsp_data     (ro_rsp_data[1]),
    .sts_idle        (sts_idle[1]),
    .sts_ready       (sts_ready[1]),
    .sts_event       (sts_event[1]),
    .sts_drop        (sts_drop[1]),
    .sts_skip        (sts_skip[1]),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (scan_in_core[1]),
    .scan_out        (scan_out_core[1])
  );

  // Partition 2
  hist_partition u_partition2 (
    .core_clk        (core_clk_core),
    .rst_n           (rst_n_core),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx2_clk_core),
    .rx_data         (rx2_data_core),
    .rx_frame        (rx2_frame_core),
    .cfg_port_enable (port_enable[2]),
    .cfg_port_reset  (port_reset[2]),
    .cfg_window      (window[2]),
    .cfg_gate_enable (gate_enable[2]),
    .ro_req_valid    (ro_req_valid[2]),
    .ro_req_ready    (ro_req_ready[2]),
    .ro_req_bank     (ro_req_bank[2]),
    .ro_req_word     (ro_req_word[2]),
    .ro_rsp_valid    (ro_rsp_valid[2]),
    .ro_rsp_data     (ro_rsp_data[2]),
    .sts_idle        (sts_idle[2]),
    .sts_ready       (sts_ready[2]),
    .sts_event       (sts_event[2]),
    .sts_drop        (sts_drop[2]),
    .sts_skip        (sts_skip[2]),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (scan_in_core[2]),
    .scan_out        (scan_out_core[2])
  );

  // Partition 3
  hist_partition u_partition3 (
    .core_clk        (core_clk_core),
    .rst_n           (rst_n_core),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx3_clk_core),
    .rx_data         (rx3_data_core),
    .rx_frame        (rx3_frame_core),
    .cfg_port_enable (port_enable[3]),
    .cfg_port_reset  (port_reset[3]),
    .cfg_window      (window[3]),
    .cfg_gate_enable (gate_enable[3]),
    .ro_req_valid    (ro_req_valid[3]),
    .ro_req_ready    (ro_req_ready[3]),
    .ro_req_bank     (ro_req_bank[3]),
    .ro_req_word     (ro_req_word[3]),
    .ro_rsp_valid    (ro_rsp_valid[3]),
    .ro_rsp_data     (ro_rsp_data[3]),
    .sts_idle        (sts_idle[3]),
    .sts_ready       (sts_ready[3]),
    .sts_event       (sts_event[3]),
    .sts_drop        (sts_drop[3]),
    .sts_skip        (sts_skip[3]),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (scan_in_core[3]),
    .scan_out        (scan_out_core[3])
  );

  // SPI front end, on the free branch
  spi_slave u_spi_slave (
    .clk       (readout_free_clk),
    .rst_n     (readout_rst_n),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .active    (spi_active),
    .req_valid (spi_req_valid),
    .req_write (spi_req_write),
    .req_addr  (spi_req_addr),
    .req_data  (spi_req_data),
    .req_ready (spi_req_ready),
    .read_data (spi_read_data)
  );

  // Registers, behind the readout gate
  reg_file u_reg_file (
    .clk           (readout_clk),
    .rst_n         (readout_rst_n),
    .region_enable (readout_enable),
    .req_valid     (spi_req_valid),
    .req_write     (spi_req_write),
    .req_addr      (spi_req_addr),
    .req_data      (spi_req_data),
    .req_ready     (spi_req_ready),
    .read_data     (spi_read_data),
    .port_enable   (port_enable),
    .port_reset    (port_reset),
    .gate_enable   (gate_enable),
    .scan_step     (scan_step),
    .window        (window),
    .readout_start (readout_start),
    .readout_busy  (readout_busy),
    .port_ready    (sts_ready),
    .clock_running (clock_running),
    .events        (events),
    .drops         (drops),
    .skips         (skips),
    .clear_events  (clear_events),
    .clear_drops   (clear_drops),
    .clear_skips   (clear_skips)
  );

  // Status counters, on the free branch so that they count while the region sleeps
  status_counters u_status_counters (
    .clk          (readout_free_clk),
    .rst_n        (readout_rst_n),
    .event_pulse  (sts_event),
    .drop_pulse   (sts_drop),
    .skip_pulse   (sts_skip),
    .clear_events (clear_events),
    .clear_drops  (clear_drops),
    .clear_skips  (clear_skips),
    .events       (events),
    .drops        (drops),
    .skips        (skips)
  );

  // Readout path
  readout_engine u_readout_engine (
    .clk           (readout_clk),
    .rst_n         (readout_rst_n),
    .region_enable (readout_enable),
    .start         (readout_start),
    .window        (window),
    .scan_step     (scan_step),
    .running       (engine_running),
    .ro_req_valid  (ro_req_valid),
    .ro_req_ready  (ro_req_ready),
    .ro_req_bank   (ro_req_bank),
    .ro_req_word   (ro_req_word),
    .ro_rsp_valid  (ro_rsp_valid),
    .ro_rsp_data   (ro_rsp_data),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_write_data),
    .fifo_full     (fifo_full)
  );

  readout_fifo u_readout_fifo (
    .clk         (readout_clk),
    .rst_n       (readout_rst_n),
    .write_valid (fifo_write),
    .write_data  (fifo_write_data),
    .full        (fifo_full),
    .read_valid  (record_valid),
    .read_data   (record_data),
    .read_ready  (record_ready),
    .not_empty   (fifo_not_empty)
  );

  out_serializer u_out_serializer (
    .clk          (readout_clk),
    .rst_n        (readout_rst_n),
    .out_phase    (out_phase),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .busy         (serializer_busy),
    .out_data     (out_data_core),
    .out_valid    (out_valid_core)
  );

  // Gate status and output clocks, on the free branch
  clock_controller u_clock_controller (
    .clk            (readout_free_clk),
    .rst_n          (readout_rst_n),
    .test_mode      (test_mode_core),
    .partition_idle (sts_idle),
    .readout_enable (readout_enable),
    .clock_running  (clock_running),
    .out_phase      (out_phase),
    .out_clk        (out_clk_core)
  );

  // Check on the free clock that nothing reaches the readout region while its gate is shut
  readout_handshake_while_enabled: assert property (
    @(posedge readout_free_clk) disable iff (!readout_rst_n)
    readout_enable || !((spi_req_valid && spi_req_ready) || (|(ro_req_valid & ro_req_ready)) || (|ro_rsp_valid))
  );

endmodule
