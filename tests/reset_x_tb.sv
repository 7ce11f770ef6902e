// Chip reset four-state check

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 4.3475;
  localparam real RX_HALF_NS = 5.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real SPI_GAP_NS = 200.0;
  localparam int RESET_CYCLES = 20;
  localparam int CLEAR_CYCLES_MAX = 1000;
  localparam int READOUT_CYCLES_MAX = 24000;
  localparam int IDLE_CYCLES = 400;
  localparam int MAX_CHECKS = 256;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_READOUT = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_SCAN_STEP = 7'h05;
  localparam logic [15:0] CHIP_ID = 16'hBA41;
  localparam logic [15:0] STEP_VALUE = 16'h5A3C;
  localparam logic [15:0] TRAILER_TYPE = 16'hF000;

  // Pins
  logic        core_clk;
  logic        rst_n;
  logic        rx0_clk;
  logic        rx1_clk;
  logic        rx2_clk;
  logic        rx3_clk;
  logic [15:0] rx0_data;
  logic [15:0] rx1_data;
  logic [15:0] rx2_data;
  logic [15:0] rx3_data;
  logic        rx0_frame;
  logic        rx1_frame;
  logic        rx2_frame;
  logic        rx3_frame;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_valid;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  banister_hist dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rx0_clk   (rx0_clk),
    .rx0_data  (rx0_data),
    .rx0_frame (rx0_frame),
    .rx1_clk   (rx1_clk),
    .rx1_data  (rx1_data),
    .rx1_frame (rx1_frame),
    .rx2_clk   (rx2_clk),
    .rx2_data  (rx2_data),
    .rx2_frame (rx2_frame),
    .rx3_clk   (rx3_clk),
    .rx3_data  (rx3_data),
    .rx3_frame (rx3_frame),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Partition signals between units, bit p from partition p
  logic [3:0]       region_enable;
  logic [3:0]       region_idle;
  logic [3:0]       region_wake;
  logic [3:0]       gated_clk;
  logic [3:0]       free_clk;
  logic [3:0]       core_reset_n;
  logic [3:0]       port_rst_n;
  logic [3:0]       fifo_not_empty;
  logic [3:0]       head0_valid;
  logic [3:0]       head1_valid;
  logic [3:0]       pop0;
  logic [3:0]       pop1;
  logic [3:0]       drop_pulse;
  logic [3:0]       event_pulse;
  logic [3:0]       skip_pulse;
  logic [3:0][1:0]  rec_valid;
  logic [3:0][1:0]  rec_ready;
  logic [3:0][3:0]  lane_valid;
  logic [3:0][3:0]  lane_ready;
  logic [3:0]       source_valid;
  logic [3:0]       source_ready;
  logic [3:0][3:0]  bank_valid;
  logic [3:0][3:0]  bank_ready;
  logic [3:0][3:0]  bank_rsp_valid;
  logic [3:0][3:0]  bank_init_done;
  logic [3:0][3:0]  bank_busy;
  logic [3:0]       splitter_busy;
  logic [3:0][1:0]  decoder_busy;
  logic [3:0]       crossbar_busy;
  logic [3:0]       port_busy;

  assign region_enable  = {dut.u_partition3.region_enable, dut.u_partition2.region_enable, dut.u_partition1.region_enable, dut.u_partition0.region_enable};
  assign region_idle    = {dut.u_partition3.idle, dut.u_partition2.idle, dut.u_partition1.idle, dut.u_partition0.idle};
  assign region_wake    = {dut.u_partition3.wake, dut.u_partition2.wake, dut.u_partition1.wake, dut.u_partition0.wake};
  assign gated_clk      = {dut.u_partition3.gated_clk, dut.u_partition2.gated_clk, dut.u_partition1.gated_clk, dut.u_partition0.gated_clk};
  assign free_clk       = {dut.u_partition3.free_clk, dut.u_partition2.free_clk, dut.u_partition1.free_clk, dut.u_partition0.free_clk};
  assign core_reset_n   = {dut.u_partition3.core_reset_n, dut.u_partition2.core_reset_n, dut.u_partition1.core_reset_n, dut.u_partition0.core_reset_n};
  assign port_rst_n     = {dut.u_partition3.port_rst_n, dut.u_partition2.port_rst_n, dut.u_partition1.port_rst_n, dut.u_partition0.port_rst_n};
  assign fifo_not_empty = {dut.u_partition3.fifo_not_empty, dut.u_partition2.fifo_not_empty, dut.u_partition1.fifo_not_empty, dut.u_partition0.fifo_not_empty};
  assign head0_valid    = {dut.u_partition3.head0_valid, dut.u_partition2.head0_valid, dut.u_partition1.head0_valid, dut.u_partition0.head0_valid};
  assign head1_valid    = {dut.u_partition3.head1_valid, dut.u_partition2.head1_valid, dut.u_partition1.head1_valid, dut.u_partition0.head1_valid};
  assign pop0           = {dut.u_partition3.pop0, dut.u_partition2.pop0, dut.u_partition1.pop0, dut.u_partition0.pop0};
  assign pop1           = {dut.u_partition3.pop1, dut.u_partition2.pop1, dut.u_partition1.pop1, dut.u_partition0.pop1};
  assign drop_pulse     = {dut.u_partition3.drop_pulse, dut.u_partition2.drop_pulse, dut.u_partition1.drop_pulse, dut.u_partition0.drop_pulse};
  assign event_pulse    = {dut.u_partition3.event_pulse, dut.u_partition2.event_pulse, dut.u_partition1.event_pulse, dut.u_partition0.event_pulse};
  assign skip_pulse     = {dut.u_partition3.skip_pulse, dut.u_partition2.skip_pulse, dut.u_partition1.skip_pulse, dut.u_partition0.skip_pulse};
  assign rec_valid      = {dut.u_partition3.rec_valid, dut.u_partition2.rec_valid, dut.u_partition1.rec_valid, dut.u_partition0.rec_valid};
  assign rec_ready      = {dut.u_partition3.rec_ready, dut.u_partition2.rec_ready, dut.u_partition1.rec_ready, dut.u_partition0.rec_ready};
  assign lane_valid     = {dut.u_partition3.lane_valid, dut.u_partition2.lane_valid, dut.u_partition1.lane_valid, dut.u_partition0.lane_valid};
  assign lane_ready     = {dut.u_partition3.lane_ready, dut.u_partition2.lane_ready, dut.u_partition1.lane_ready, dut.u_partition0.lane_ready};
  assign source_valid   = {dut.u_partition3.source_valid, dut.u_partition2.source_valid, dut.u_partition1.source_valid, dut.u_partition0.source_valid};
  assign source_ready   = {dut.u_partition3.source_ready, dut.u_partition2.source_ready, dut.u_partition1.source_ready, dut.u_partition0.source_ready};
  assign bank_valid     = {dut.u_partition3.bank_valid, dut.u_partition2.bank_valid, dut.u_partition1.bank_valid, dut.u_partition0.bank_valid};
  assign bank_ready     = {dut.u_partition3.bank_ready, dut.u_partition2.bank_ready, dut.u_partition1.bank_ready, dut.u_partition0.bank_ready};
  assign bank_rsp_valid = {dut.u_partition3.bank_rsp_valid, dut.u_partition2.bank_rsp_valid, dut.u_partition1.bank_rsp_valid, dut.u_partition0.bank_rsp_valid};
  assign bank_init_done = {dut.u_partition3.bank_init_done, dut.u_partition2.bank_init_done, dut.u_partition1.bank_init_done, dut.u_partition0.bank_init_done};
  assign bank_busy      = {dut.u_partition3.bank_busy, dut.u_partition2.bank_busy, dut.u_partition1.bank_busy, dut.u_partition0.bank_busy};
  assign splitter_busy  = {dut.u_partition3.splitter_busy, dut.u_partition2.splitter_busy, dut.u_partition1.splitter_busy, dut.u_partition0.splitter_busy};
  assign decoder_busy   = {dut.u_partition3.decoder_busy, dut.u_partition2.decoder_busy, dut.u_partition1.decoder_busy, dut.u_partition0.decoder_busy};
  assign crossbar_busy  = {dut.u_partition3.crossbar_busy, dut.u_partition2.crossbar_busy, dut.u_partition1.crossbar_busy, dut.u_partition0.crossbar_busy};
  assign port_busy      = {dut.u_partition3.readout_busy, dut.u_partition2.readout_busy, dut.u_partition1.readout_busy, dut.u_partition0.readout_busy};

  // Check records
  string   check_name [MAX_CHECKS];
  int      unknown_edges [MAX_CHECKS];
  int      active_edges [MAX_CHECKS];
  realtime first_unknown [MAX_CHECKS];
  realtime last_unknown [MAX_CHECKS];
  bit      zero_check [MAX_CHECKS];
  string   partition_name [4];
  int      check_count;
  int      next_check;
  int      watched_edges;
  bit      watching;
  bit      named;
  int      passed;
  int      failed;

  initial begin
    for (int p = 0; p < 4; p++) begin
      partition_name[p] = $sformatf("u_partition%0d.", p);
    end
    for (int id = 0; id < MAX_CHECKS; id++) begin
      unknown_edges[id] = 0;
      active_edges[id] = 0;
      zero_check[id] = 1'b0;
    end
    check_count = 0;
    watched_edges = 0;
    watching = 1'b0;
    named = 1'b0;
    passed = 0;
    failed = 0;
  end

  // Report an unknown value, or one that must be 0 and is not, printing the first of each signal
  task automatic report(input int id, input logic [63:0] value);
    if (unknown_edges[id] == 0) begin
      $display("%s %0.3f ns %s = 'h%0h", zero_check[id] ? "NOT ZERO" : "UNKNOWN", $realtime, check_name[id], value);
      first_unknown[id] = $realtime;
    end
    unknown_edges[id]++;
    last_unknown[id] = $realtime;
  endtask

  // Check one signal, or a bus while its valid is not low. The label is evaluated on the first
  // edge alone, because string handling on every edge doubles the run time.
  `define WATCH(label, value, valid) \
    begin \
      if (!named) check_name[next_check] = label; \
      if ((valid) !== 1'b0) begin \
        active_edges[next_check]++; \
        if (^(value) === 1'bx) report(next_check, value); \
      end \
      next_check++; \
    end

  // Check that a signal is known and 0 while its condition is not low
  `define WATCH_ZERO(label, value, valid) \
    begin \
      if (!named) begin \
        check_name[next_check] = label; \
        zero_check[next_check] = 1'b1; \
      end \
      if ((valid) !== 1'b0) begin \
        active_edges[next_check]++; \
        if ((value) !== '0) report(next_check, value); \
      end \
      next_check++; \
    end

  // Sample every watched signal once
  task automatic sample_all();
    next_check = 0;

    // Chip pins
    `WATCH("out_clk", out_clk, 1'b1)
    `WATCH("out_valid", out_valid, 1'b1)
    `WATCH("out_data while out_valid", out_data, out_valid)
    `WATCH("spi_miso", spi_miso, 1'b1)
    `WATCH("scan_out", scan_out, 1'b1)
    `WATCH_ZERO("scan_out while test_mode is low", scan_out, ~test_mode)

    // Top resets, clocks and gate
    `WATCH("core_rst_n", dut.core_rst_n, 1'b1)
    `WATCH("readout_rst_n", dut.readout_rst_n, 1'b1)
    `WATCH("readout_clk", dut.readout_clk, 1'b1)
    `WATCH("readout_free_clk", dut.readout_free_clk, 1'b1)
    `WATCH("readout_enable", dut.readout_enable, 1'b1)
    `WATCH("readout_idle", dut.readout_idle, 1'b1)
    `WATCH("readout_busy", dut.readout_busy, 1'b1)
    `WATCH("out_phase", dut.out_phase, 1'b1)
    `WATCH("clock_running", dut.clock_running, 1'b1)

    // SPI front end and registers
    `WATCH("spi_active", dut.spi_active, 1'b1)
    `WATCH("spi_req_valid", dut.spi_req_valid, 1'b1)
    `WATCH("spi_req_ready", dut.spi_req_ready, 1'b1)
    `WATCH("spi_req_write while spi_req_valid", dut.spi_req_write, dut.spi_req_valid)
    `WATCH("spi_req_addr while spi_req_valid", dut.spi_req_addr, dut.spi_req_valid)
    `WATCH("spi_read_data while spi_req_valid", dut.spi_read_data, dut.spi_req_valid)
    `WATCH("port_enable", dut.port_enable, 1'b1)
    `WATCH("port_reset", dut.port_reset, 1'b1)
    `WATCH("gate_enable", dut.gate_enable, 1'b1)
    `WATCH("clear_events", dut.clear_events, 1'b1)
    `WATCH("clear_drops", dut.clear_drops, 1'b1)
    `WATCH("clear_skips", dut.clear_skips, 1'b1)
    `WATCH("readout_start", dut.readout_start, 1'b1)

    // Readout path
    `WATCH("engine_running", dut.engine_running, 1'b1)
    `WATCH("fifo_write", dut.fifo_write, 1'b1)
    `WATCH("fifo_write_data while fifo_write", dut.fifo_write_data, dut.fifo_write)
    `WATCH("fifo_full", dut.fifo_full, 1'b1)
    `WATCH("fifo_not_empty", dut.fifo_not_empty, 1'b1)
    `WATCH("record_valid", dut.record_valid, 1'b1)
    `WATCH("record_data while record_valid", dut.record_data, dut.record_valid)
    `WATCH("record_ready", dut.record_ready, 1'b1)
    `WATCH("serializer_busy", dut.serializer_busy, 1'b1)

    // Partition pins
    for (int p = 0; p < 4; p++) begin
      `WATCH(({partition_name[p], "ro_req_valid"}), dut.ro_req_valid[p], 1'b1)
      `WATCH(({partition_name[p], "ro_req_ready"}), dut.ro_req_ready[p], 1'b1)
      `WATCH(({partition_name[p], "ro_req_bank while ro_req_valid"}), dut.ro_req_bank[p], dut.ro_req_valid[p])
      `WATCH(({partition_name[p], "ro_req_word while ro_req_valid"}), dut.ro_req_word[p], dut.ro_req_valid[p])
      `WATCH(({partition_name[p], "ro_rsp_valid"}), dut.ro_rsp_valid[p], 1'b1)
      `WATCH(({partition_name[p], "ro_rsp_data while ro_rsp_valid"}), dut.ro_rsp_data[p], dut.ro_rsp_valid[p])
      `WATCH(({partition_name[p], "sts_idle"}), dut.sts_idle[p], 1'b1)
      `WATCH(({partition_name[p], "sts_ready"}), dut.sts_ready[p], 1'b1)
      `WATCH(({partition_name[p], "sts_event"}), dut.sts_event[p], 1'b1)
      `WATCH(({partition_name[p], "sts_drop"}), dut.sts_drop[p], 1'b1)
      `WATCH(({partition_name[p], "sts_skip"}), dut.sts_skip[p], 1'b1)
    end

    // Partition units
    for (int p = 0; p < 4; p++) begin
      `WATCH(({partition_name[p], "region_enable"}), region_enable[p], 1'b1)
      `WATCH(({partition_name[p], "idle"}), region_idle[p], 1'b1)
      `WATCH(({partition_name[p], "wake"}), region_wake[p], 1'b1)
      `WATCH(({partition_name[p], "gated_clk"}), gated_clk[p], 1'b1)
      `WATCH(({partition_name[p], "free_clk"}), free_clk[p], 1'b1)
      `WATCH(({partition_name[p], "core_reset_n"}), core_reset_n[p], 1'b1)
      `WATCH(({partition_name[p], "port_rst_n"}), port_rst_n[p], 1'b1)
      `WATCH(({partition_name[p], "fifo_not_empty"}), fifo_not_empty[p], 1'b1)
      `WATCH(({partition_name[p], "head0_valid"}), head0_valid[p], 1'b1)
      `WATCH(({partition_name[p], "head1_valid"}), head1_valid[p], 1'b1)
      `WATCH(({partition_name[p], "pop0"}), pop0[p], 1'b1)
      `WATCH(({partition_name[p], "pop1"}), pop1[p], 1'b1)
      `WATCH(({partition_name[p], "drop_pulse"}), drop_pulse[p], 1'b1)
      `WATCH(({partition_name[p], "event_pulse"}), event_pulse[p], 1'b1)
      `WATCH(({partition_name[p], "skip_pulse"}), skip_pulse[p], 1'b1)
      `WATCH(({partition_name[p], "rec_valid"}), rec_valid[p], 1'b1)
      `WATCH(({partition_name[p], "rec_ready"}), rec_ready[p], 1'b1)
      `WATCH(({partition_name[p], "lane_valid"}), lane_valid[p], 1'b1)
      `WATCH(({partition_name[p], "lane_ready"}), lane_ready[p], 1'b1)
      `WATCH(({partition_name[p], "source_valid"}), source_valid[p], 1'b1)
      `WATCH(({partition_name[p], "source_ready"}), source_ready[p], 1'b1)
      `WATCH(({partition_name[p], "bank_valid"}), bank_valid[p], 1'b1)
      `WATCH(({partition_name[p], "bank_ready"}), bank_ready[p], 1'b1)
      `WATCH(({partition_name[p], "bank_rsp_valid"}), bank_rsp_valid[p], 1'b1)
      `WATCH(({partition_name[p], "bank_init_done"}), bank_init_done[p], 1'b1)
      `WATCH(({partition_name[p], "bank_busy"}), bank_busy[p], 1'b1)
      `WATCH(({partition_name[p], "splitter_busy"}), splitter_busy[p], 1'b1)
      `WATCH(({partition_name[p], "decoder_busy"}), decoder_busy[p], 1'b1)
      `WATCH(({partition_name[p], "crossbar_busy"}), crossbar_busy[p], 1'b1)
      `WATCH(({partition_name[p], "readout_busy"}), port_busy[p], 1'b1)
    end

    // Keep the names from the first edge
    check_count = next_check;
    named = 1'b1;
  endtask

  // Check on both edges of the core clock
  always @(posedge core_clk or negedge core_clk) begin
    if (watching) begin
      watched_edges++;
      sample_all();
    end
  end

  // Core clock and the rx clocks at different phases
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  initial begin
    rx0_clk = 1'b0;
    #1.3;
    forever #(RX_HALF_NS) rx0_clk = !rx0_clk;
  end

  initial begin
    rx1_clk = 1'b0;
    #3.7;
    forever #(RX_HALF_NS) rx1_clk = !rx1_clk;
  end

  initial begin
    rx2_clk = 1'b0;
    #6.1;
    forever #(RX_HALF_NS) rx2_clk = !rx2_clk;
  end

  initial begin
    rx3_clk = 1'b0;
    #8.9;
    forever #(RX_HALF_NS) rx3_clk = !rx3_clk;
  end

  // Collect the output beats on the rising edge of out_clk
  logic [15:0] beat_data [4];
  int          beat_count;

  initial begin
    beat_count = 0;
  end

  always @(posedge out_clk) begin
    if (out_valid === 1'b1) begin
      if (beat_count < 4) begin
        beat_data[beat_count] = out_data;
      end
      beat_count++;
    end
  end

  // Count a functional check
  task automatic expect_value(input string name, input logic [15:0] value, input logic [15:0] wanted);
    if (value === wanted) begin
      passed++;
      $display("[%0.1f ns] %s: 'h%h", $realtime, name, value);
    end else begin
      failed++;
      $display("FAIL %0.3f ns %s: 'h%h, expected 'h%h", $realtime, name, value, wanted);
    end
  endtask

  // One SPI mode 0 transfer of 24 bits
  task automatic spi_transfer(input bit write, input logic [6:0] address, input logic [15:0] value,
                              output logic [15:0] read_value);
    logic [23:0] frame;
    frame = {write, address, value};
    read_value = '0;
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      spi_mosi = frame[23 - bit_index];
      #(SCLK_HALF_NS);
      spi_sclk = 1'b1;
      if (bit_index >= 8) begin
        read_value = {read_value[14:0], spi_miso};
      end
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
  endtask

  // Wait some core cycles
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Print the result of every signal check and end
  task automatic finish_run();
    int unknown_checks;
    watching = 1'b0;
    unknown_checks = 0;
    $display("watched %0d signals on %0d core clock edges", check_count, watched_edges);
    if (check_count > MAX_CHECKS) begin
      $display("FAIL %0d signals watched, more than MAX_CHECKS", check_count);
      failed++;
      check_count = MAX_CHECKS;
    end
    for (int id = 0; id < check_count; id++) begin
      if (unknown_edges[id] != 0) begin
        unknown_checks++;
        $display("FAIL %s %s on %0d of %0d edges, first at %0.3f ns, last at %0.3f ns", check_name[id],
                 zero_check[id] ? "unknown or not 0" : "unknown", unknown_edges[id], active_edges[id],
                 first_unknown[id], last_unknown[id]);
      end else if (active_edges[id] != watched_edges) begin
        $display("note: %s had its valid high on %0d edges", check_name[id], active_edges[id]);
      end
    end
    passed += check_count - unknown_checks;
    failed += unknown_checks;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset check failed");
    end
    $finish;
  endtask

  initial begin
    logic [15:0] read_value;
    int cycles;

    // Hold every input at a known value, with the SPI idle
    rst_n = 1'b1;
    rx0_data = '0;
    rx1_data = '0;
    rx2_data = '0;
    rx3_data = '0;
    rx0_frame = 1'b0;
    rx1_frame = 1'b0;
    rx2_frame = 1'b0;
    rx3_frame = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Assert reset after time zero, so that its falling edge is seen
    #1.0;
    rst_n = 1'b0;
    $display("[%0.1f ns] rst_n low for %0d core cycles", $realtime, RESET_CYCLES);
    wait_cycles(2);
    watching = 1'b1;
    $display("[%0.1f ns] checking from here on", $realtime);
    wait_cycles(RESET_CYCLES - 2);
    #2.0;
    rst_n = 1'b1;
    $display("[%0.1f ns] rst_n released", $realtime);

    // Wait for the banks to be cleared
    cycles = 0;
    while ((dut.sts_ready !== 4'hF) && (cycles < CLEAR_CYCLES_MAX)) begin
      @(posedge core_clk);
      cycles++;
    end
    if (dut.sts_ready === 4'hF) begin
      passed++;
      $display("[%0.1f ns] banks clear and ready after %0d core cycles", $realtime, cycles);
    end else begin
      failed++;
      $display("FAIL %0.3f ns sts_ready is 'b%b after %0d core cycles", $realtime, dut.sts_ready, cycles);
    end

    // Read the identifier, write a register and read it back
    spi_transfer(1'b0, REG_ID, 16'h0000, read_value);
    expect_value("ID", read_value, CHIP_ID);
    spi_transfer(1'b1, REG_SCAN_STEP, STEP_VALUE, read_value);
    $display("[%0.1f ns] wrote SCAN_STEP 'h%h", $realtime, STEP_VALUE);
    spi_transfer(1'b0, REG_SCAN_STEP, 16'h0000, read_value);
    expect_value("SCAN_STEP read back", read_value, STEP_VALUE);
    spi_transfer(1'b0, REG_STATUS, 16'h0000, read_value);
    expect_value("STATUS.READY", read_value & 16'h000F, 16'h000F);

    // Run an empty readout, which sends only the trailer
    spi_transfer(1'b1, REG_READOUT, 16'h0001, read_value);
    $display("[%0.1f ns] readout started", $realtime);
    cycles = 0;
    wait_cycles(4);
    while ((dut.readout_busy !== 1'b0) && (cycles < READOUT_CYCLES_MAX)) begin
      @(posedge core_clk);
      cycles++;
    end
    if (dut.readout_busy === 1'b0) begin
      passed++;
      $display("[%0.1f ns] readout done after %0d core cycles", $realtime, cycles);
    end else begin
      failed++;
      $display("FAIL %0.3f ns readout still busy after %0d core cycles", $realtime, cycles);
    end

    // Expect the trailer alone, which shows that no bit was lost behind the clock gate cells
    wait_cycles(8);
    expect_value("output beats", 16'(beat_count), 16'd4);
    expect_value("trailer beat 0", beat_data[0], TRAILER_TYPE);
    expect_value("trailer beat 1 (SCAN_STEP)", beat_data[1], STEP_VALUE);
    expect_value("trailer beat 2", beat_data[2], 16'h0000);
    expect_value("trailer beat 3 (record count)", beat_data[3], 16'h0000);

    // Watch the idle chip a while longer
    wait_cycles(IDLE_CYCLES);
    finish_run();
  end

  // Stop a hung run with a failure
  initial begin
    #1ms;
    $display("FAIL watchdog at %0.1f ns", $realtime);
    failed++;
    finish_run();
  end

endmodule
