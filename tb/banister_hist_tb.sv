// Banister-HIST chip testbench

`timescale 1ns/1ps

module banister_hist_tb;
  import hist_model::*;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_GATE_ENABLE = 7'h02;
  localparam logic [6:0] REG_READOUT = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_SCAN_STEP = 7'h05;
  localparam logic [6:0] REG_WINDOW = 7'h08;
  localparam logic [6:0] REG_EVENTS = 7'h10;
  localparam logic [6:0] REG_DROPS = 7'h14;
  localparam logic [6:0] REG_SKIPS = 7'h18;
  localparam logic [15:0] CHIP_ID = 16'hBA41;
  localparam logic [15:0] GATE_RESET = 16'h001F;

  localparam real RX_PERIOD_NS = 10.0;
  localparam real RX_STEP_NS = 2.5;
  localparam real RX_START_NS = 0.3;
  localparam int BANK_CLEAR_CYCLES = 512;
  localparam int READY_CYCLES = 600;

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
  logic        out_clk;
  logic [15:0] out_data;
  logic        out_valid;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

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

  link_driver #(.PORT(0)) link0 (.rx_data(rx0_data), .rx_frame(rx0_frame));
  link_driver #(.PORT(1)) link1 (.rx_data(rx1_data), .rx_frame(rx1_frame));
  link_driver #(.PORT(2)) link2 (.rx_data(rx2_data), .rx_frame(rx2_frame));
  link_driver #(.PORT(3)) link3 (.rx_data(rx3_data), .rx_frame(rx3_frame));

  spi_master #(.SCLK_MHZ(12.0)) spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  out_monitor monitor (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  // Run state
  real         period_ns;
  realtime     core_low_ns;
  realtime     core_high_ns;
  bit          clocks_on;
  longint      core_cycles;
  string       test_name;
  int          seed;
  int          errors;
  realtime     watchdog_ns;
  realtime     release_time;
  random_source random;
  port_model   model[PORTS];
  port_model   seen[PORTS];
  link_event   sent[PORTS][$];
  logic [1:0]  pixel_layers[PORTS][PIXELS];

  // Background traffic runs while this is set. It is a module variable because Verilator gives a forked
  // process a copy of the task's automatic variables.
  bit          background_traffic;

  // Set in the test_mode run. The rx clocks are then replaced by core_clk, so the links are driven from the
  // falling edge of core_clk instead of from their own clocks.
  bit          core_launch;

  // Scan output check in functional mode
  bit          scan_out_armed;
  bit          scan_out_sampled;
  logic [3:0]  scan_out_last;
  longint      scan_out_cycles;
  longint      scan_out_toggles[4];
  int          scan_out_errors;

  // Register shadows
  logic [15:0] control_register;
  logic [15:0] gate_register;
  logic [15:0] step_register;
  logic [9:0]  window_register[PORTS];

  // Readout state
  logic [15:0] readout_step;
  int          readout_records;
  realtime     readout_start_edge;
  int          collect_last_index[PORTS];

  // Clocks
  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // Port clocks a quarter period apart; each port's data changes 2.5 ns after its clock rises. One process
  // steps all four in 2.5 ns steps, which keeps the bench's own share of the run time small.
  initial begin
    int step;
    rx0_clk = 1'b0;
    rx1_clk = 1'b0;
    rx2_clk = 1'b0;
    rx3_clk = 1'b0;
    step = 0;
    #(RX_START_NS);
    forever begin
      case (step)
        0: begin
          rx0_clk = 1'b1;
          rx2_clk = 1'b0;
          if (!core_launch) begin
            link3.launch($realtime + RX_PERIOD_NS - RX_STEP_NS);
          end
        end
        1: begin
          rx1_clk = 1'b1;
          rx3_clk = 1'b0;
          if (!core_launch) begin
            link0.launch($realtime + RX_PERIOD_NS - RX_STEP_NS);
          end
        end
        2: begin
          rx2_clk = 1'b1;
          rx0_clk = 1'b0;
          if (!core_launch) begin
            link1.launch($realtime + RX_PERIOD_NS - RX_STEP_NS);
          end
        end
        default: begin
          rx3_clk = 1'b1;
          rx1_clk = 1'b0;
          if (!core_launch) begin
            link2.launch($realtime + RX_PERIOD_NS - RX_STEP_NS);
          end
        end
      endcase
      step = (step + 1) % 4;
      #(RX_STEP_NS);
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Check scan_out on every core cycle with test_mode low: every bit must be 0. The toggles are counted for
  // the activity of the scan_out pads in functional use.
  always @(posedge core_clk) begin
    if (scan_out_armed && test_mode === 1'b0) begin
      scan_out_cycles++;
      if (scan_out !== 4'b0000) begin
        scan_out_errors++;
        if (scan_out_errors <= 5) begin
          $display("ERROR %0.1f ns: scan_out is %b with test_mode low", $realtime, scan_out);
        end
      end
      if (scan_out_sampled) begin
        for (int index = 0; index < 4; index++) begin
          if (scan_out[index] !== scan_out_last[index]) begin
            scan_out_toggles[index]++;
          end
        end
      end
      scan_out_last = scan_out;
      scan_out_sampled = 1;
    end else begin
      scan_out_sampled = 0;
    end
  end

  // Drive every port half a core period after core_clk rises, for capture on its next rising edge
  always @(negedge core_clk) begin
    if (core_launch) begin
      link0.launch($realtime + core_low_ns);
      link1.launch($realtime + core_low_ns);
      link2.launch($realtime + core_low_ns);
      link3.launch($realtime + core_low_ns);
    end
  end

  // Watchdog
  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    $display("ERROR watchdog: test %s still running at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Steps of the runs. They are static methods of a class so that Verilator compiles each once instead of
  // inlining it at every call, which keeps the build short.
  class steps;

    // Messages

    static function void error(string message);
      errors++;
      if (errors <= 25) begin
        $display("ERROR %0.1f ns: %s", $realtime, message);
      end
    endfunction

    static task automatic fatal(string message);
      $display("ERROR %0.1f ns: %s", $realtime, message);
      $display("BENCH FAIL %s", message);
      $finish;
    endtask

    static function void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    static task automatic wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    // Register access

    static task automatic register_write(logic [6:0] address, logic [15:0] value);
      logic [15:0] ignored;
      spi.access(1'b1, address, value, ignored);
      shadow_write(address, value);
    endtask

    static function void shadow_write(logic [6:0] address, logic [15:0] value);
      if (address == REG_CONTROL) begin
        control_register = value & 16'h00FF;
      end
      if (address == REG_GATE_ENABLE) begin
        gate_register = value & 16'h001F;
      end
      if (address == REG_SCAN_STEP) begin
        step_register = value;
      end
      if (address >= REG_WINDOW && address < REG_WINDOW + 4) begin
        window_register[address - REG_WINDOW] = value[9:0];
        model[address - REG_WINDOW].window = value[9:0];
      end
    endfunction

    static task automatic register_read(logic [6:0] address, output logic [15:0] value);
      spi.access(1'b0, address, 16'h0000, value);
    endtask

    static function void compare_register(logic [6:0] address, logic [15:0] value, logic [15:0] expected, logic [15:0] mask,
                                  string what);
      if ((value & mask) !== (expected & mask)) begin
        error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, address, value, expected, mask));
      end
    endfunction

    static task automatic register_expect(logic [6:0] address, logic [15:0] expected, logic [15:0] mask, string what);
      logic [15:0] value;
      register_read(address, value);
      compare_register(address, value, expected, mask, what);
    endtask

    static task automatic check_counters(string what);
      for (int port = 0; port < PORTS; port++) begin
        register_expect(REG_EVENTS + 7'(port), 16'(model[port].events), 16'hFFFF, $sformatf("%s EVENTS%0d", what, port));
        register_expect(REG_DROPS + 7'(port), 16'(model[port].drops), 16'hFFFF, $sformatf("%s DROPS%0d", what, port));
        register_expect(REG_SKIPS + 7'(port), 16'(model[port].skips), 16'hFFFF, $sformatf("%s SKIPS%0d", what, port));
      end
    endtask

    static task automatic clear_counters();
      for (int port = 0; port < PORTS; port++) begin
        register_write(REG_EVENTS + 7'(port), 16'h0000);
        register_write(REG_DROPS + 7'(port), 16'h0000);
        register_write(REG_SKIPS + 7'(port), 16'h0000);
        model[port].clear_counters();
      end
    endtask

    static task automatic configure(logic [9:0] window0, logic [9:0] window1, logic [9:0] window2, logic [9:0] window3,
                             logic [3:0] enable);
      register_write(REG_WINDOW + 0, 16'(window0));
      register_write(REG_WINDOW + 1, 16'(window1));
      register_write(REG_WINDOW + 2, 16'(window2));
      register_write(REG_WINDOW + 3, 16'(window3));
      register_write(REG_CONTROL, 16'(enable));
    endtask

    // Wait for READY on every port, polling STATUS; banks clear within 600 cycles of the release
    static task automatic wait_ready(string what);
      logic [15:0] status;
      realtime capture;
      for (int attempt = 0; attempt < 20; attempt++) begin
        capture = $realtime + 8.5 * 2.0 * spi.half_period;
        register_read(REG_STATUS, status);
        if (status[3:0] == 4'hF) begin
          return;
        end
        if (capture - release_time > (READY_CYCLES + 24) * period_ns) begin
          error($sformatf("%s: STATUS.READY is %b %0.0f core cycles after the reset", what, status[3:0],
                          (capture - release_time) / period_ns));
          return;
        end
      end
      error($sformatf("%s: STATUS.READY never set", what));
    endtask

    // Shadows and models at their reset values
    static function void reset_state();
      control_register = 16'h0000;
      gate_register = GATE_RESET;
      step_register = 16'h0000;
      for (int port = 0; port < PORTS; port++) begin
        window_register[port] = 10'd0;
        model[port].window = 10'd0;
        model[port].clear_histogram();
        model[port].clear_counters();
      end
    endfunction

    static task automatic chip_reset(int low_cycles);
      rst_n = 1'b0;
      wait_core(low_cycles);
      #(0.37 * period_ns);
      rst_n = 1'b1;
      release_time = $realtime;
      reset_state();
    endtask

    // Links

    static function void link_push(int port, link_event event_in);
      event_in.port = port;
      event_in.id = sent[port].size();
      sent[port].push_back(event_in);
      case (port)
        0: link0.push(event_in);
        1: link1.push(event_in);
        2: link2.push(event_in);
        default: link3.push(event_in);
      endcase
    endfunction

    static function void link_flush(int port);
      case (port)
        0: link0.flush();
        1: link1.flush();
        2: link2.flush();
        default: link3.flush();
      endcase
    endfunction

    static function void link_hold(int port, realtime start_after);
      case (port)
        0: link0.hold(start_after);
        1: link1.hold(start_after);
        2: link2.hold(start_after);
        default: link3.hold(start_after);
      endcase
    endfunction

    static function bit link_busy(int port);
      case (port)
        0: return link0.busy();
        1: return link1.busy();
        2: return link2.busy();
        default: return link3.busy();
      endcase
    endfunction

    static function int link_words(int port);
      case (port)
        0: return link0.queued_words();
        1: return link1.queued_words();
        2: return link2.queued_words();
        default: return link3.queued_words();
      endcase
    endfunction

    static function bit links_busy();
      return link_busy(0) || link_busy(1) || link_busy(2) || link_busy(3);
    endfunction

    static task automatic wait_links_idle(int drain_cycles);
      longint start;
      start = core_cycles;
      while (links_busy()) begin
        wait_core(16);
        if (core_cycles - start > 100000) begin
          fatal($sformatf("the links never went idle: %0d %0d %0d %0d words queued", link_words(0), link_words(1),
                          link_words(2), link_words(3)));
        end
      end
      wait_core(drain_cycles);
    endtask

    static function void forget_sent();
      for (int port = 0; port < PORTS; port++) begin
        sent[port].delete();
      end
    endfunction

    // Records

    static function record_t make_record(logic [9:0] region, logic [15:0] hits);
      record_t record;
      record.region = region;
      record.hits = hits;
      record.tots = {random.next(), random.next()};
      for (int position = 0; position < 16; position++) begin
        if (!hits[position]) begin
          record.tots[position*4 +: 4] = 4'h0;
        end
      end
      return record;
    endfunction

    static function logic [15:0] random_hits(int most);
      logic [15:0] hits;
      int wanted;
      hits = 16'h0000;
      wanted = random.between(1, most);
      while (hit_count(hits) < wanted) begin
        hits[random.below(16)] = 1'b1;
      end
      return hits;
    endfunction

    static function logic [9:0] region_inside(int port);
      return window_register[port] + 10'(random.below(REGIONS_IN_WINDOW));
    endfunction

    static function logic [9:0] region_outside(int port);
      return window_register[port] + 10'(REGIONS_IN_WINDOW + random.below(1024 - REGIONS_IN_WINDOW));
    endfunction

    static function link_event event_of(record_t records[$]);
      return build_event(records, -1, 4'(random.next()), 0, random);
    endfunction

    // An event of random records inside the window
    static function link_event random_event(int port, int most_records, int most_hits);
      record_t records[$];
      int record_total;
      record_total = random.between(1, most_records);
      for (int index = 0; index < record_total; index++) begin
        records.push_back(make_record(region_inside(port), random_hits(most_hits)));
      end
      return build_event(records, -1, 4'(random.next()), 20, random);
    endfunction

    // Eight full records: 16 hits each, four on every bank
    static function link_event dense_event(int port, int offsets[$]);
      record_t records[$];
      for (int index = 0; index < 8; index++) begin
        records.push_back(make_record(window_register[port] + 10'(offsets[random.below(offsets.size())]), 16'hFFFF));
      end
      return build_event(records, -1, 4'h0, 0, random);
    endfunction

    // Pixels that no other record of this readout touches, so each record's outcome can be read back

    static function void pool_clear(int port);
      for (int index = 0; index < PIXELS; index++) begin
        pixel_layers[port][index] = 2'b00;
      end
    endfunction

    static function logic [15:0] pool_free(int port, int offset, int layer);
      logic [15:0] free;
      for (int position = 0; position < 16; position++) begin
        free[position] = !pixel_layers[port][offset*16 + position][layer];
      end
      return free;
    endfunction

    // A record on pixels not yet used in this layer. Layer 0 takes ToTs 0 to 7 and layer 1 ToTs 8 to 15, so the
    // sum read out tells which of two records on a pixel was counted.
    static function bit pool_record(int port, logic [15:0] allowed, int fewest, int most, int first_offset, int last_offset,
                                    int layer, output record_t record);
      logic [15:0] free;
      logic [15:0] hits;
      int offset;
      int wanted;
      int position;
      record = '0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        offset = random.between(first_offset, last_offset);
        free = pool_free(port, offset, layer) & allowed;
        if (hit_count(free) >= fewest) begin
          wanted = random.between(fewest, (hit_count(free) < most) ? hit_count(free) : most);
          hits = 16'h0000;
          while (hit_count(hits) < wanted) begin
            position = random.below(16);
            if (free[position]) begin
              hits[position] = 1'b1;
            end
          end
          record.region = window_register[port] + 10'(offset);
          record.hits = hits;
          for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (hits[bit_index]) begin
              pixel_layers[port][offset*16 + bit_index][layer] = 1'b1;
              record.tots[bit_index*4 +: 4] = 4'(layer * 8 + random.below(8));
            end
          end
          return 1;
        end
      end
      return 0;
    endfunction

    // An event of one or two pool records; null when the pool is spent
    static function link_event pool_event(int port, int first_offset, int last_offset, int tag);
      record_t records[$];
      record_t record;
      link_event event_out;
      int record_total;
      record_total = random.between(1, 2);
      for (int index = 0; index < record_total; index++) begin
        if (pool_record(port, 16'hFFFF, 1, 4, first_offset, last_offset, 0, record)) begin
          records.push_back(record);
        end
      end
      if (records.size() == 0) begin
        return null;
      end
      event_out = build_event(records, -1, 4'(random.next()), 0, random);
      event_out.tag = tag;
      return event_out;
    endfunction

    // Push pool events until they fill the given time on the link
    static task automatic push_pool_events(int port, realtime duration, int first_offset, int last_offset, int tag);
      link_event event_out;
      int words;
      words = 0;
      while (words * RX_PERIOD_NS < duration) begin
        event_out = pool_event(port, first_offset, last_offset, tag);
        if (event_out == null) begin
          error($sformatf("port %0d: pixel pool spent", port));
          return;
        end
        link_push(port, event_out);
        words += event_out.words.size() + event_out.idle_before;
      end
    endtask

    // Push events of random records in the given offsets, which the chip must ignore
    static task automatic push_filler_events(int port, realtime duration, int first_offset, int last_offset, int tag);
      record_t records[$];
      link_event event_out;
      int words;
      words = 0;
      while (words * RX_PERIOD_NS < duration) begin
        records.delete();
        records.push_back(make_record(window_register[port] + 10'(random.between(first_offset, last_offset)), random_hits(6)));
        event_out = build_event(records, -1, 4'(random.next()), 0, random);
        event_out.tag = tag;
        link_push(port, event_out);
        words += event_out.words.size() + event_out.idle_before;
      end
    endtask

    // Readout

    static task automatic readout_start();
      if (monitor.records.size() != 0 || !monitor.idle()) begin
        error($sformatf("%0d readout records and %0d beats arrived without a readout", monitor.records.size(),
                        monitor.beats));
        monitor.records.delete();
        monitor.beats = 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        seen[port] = new(port);
        seen[port].window = window_register[port];
      end
      readout_step = step_register;
      monitor.open_readout();
      register_write(REG_READOUT, 16'h0001);
      readout_start_edge = spi.commit_time;
    endtask

    // Check one readout record: format, order within its port, and the trailer's fields. Returns 1 for a pixel
    // record and 2 for the trailer.
    static function int take_record(logic [63:0] word, int records_before, string what);
      logic [9:0] region;
      logic [9:0] offset;
      int index;
      int count;
      int sum;
      int port;
      if (word[63:60] == 4'hF) begin
        if (word != trailer_word(readout_step, records_before)) begin
          error($sformatf("%s: trailer %h, expected %h (SCAN_STEP 0x%04h, %0d records)", what, word,
                          trailer_word(readout_step, records_before), readout_step, records_before));
        end
        return 2;
      end
      if (word[63:60] != 4'h1) begin
        error($sformatf("%s: record %h has type %h", what, word, word[63:60]));
        return 0;
      end
      port = int'(word[59:56]);
      region = word[45:36];
      count = int'(word[31:20]);
      sum = int'(word[19:0]);
      if (port >= PORTS || word != pixel_word(port, region, int'(word[35:32]), count, sum)) begin
        error($sformatf("%s: record %h has a bad port or non-zero bits 55:46", what, word));
        return 1;
      end
      offset = region - seen[port].window;
      if (offset >= REGIONS_IN_WINDOW) begin
        error($sformatf("%s: port %0d record %h has region %0d outside window %0d", what, port, word, region,
                        seen[port].window));
        return 1;
      end
      index = int'(offset) * 16 + int'(word[35:32]);
      if (index <= collect_last_index[port]) begin
        error($sformatf("%s: port %0d pixel %0d sent after pixel %0d", what, port, index, collect_last_index[port]));
      end
      collect_last_index[port] = index;
      if (count == 0 || sum > count * 15) begin
        error($sformatf("%s: port %0d pixel %0d has count %0d and sum %0d", what, port, index, count, sum));
      end
      seen[port].count[index] = count;
      seen[port].sum[index] = sum;
      return 1;
    endfunction

    // Collect records up to the trailer. The count is kept in a local: Verilator can miss that a called method
    // changed a module variable which the caller set just before.
    static task automatic readout_collect(string what);
      longint start;
      int records;
      int kind;
      start = core_cycles;
      records = 0;
      kind = 0;
      for (int port = 0; port < PORTS; port++) begin
        collect_last_index[port] = -1;
      end
      while (kind != 2) begin
        if (monitor.records.size() == 0) begin
          if (core_cycles - start > 200000) begin
            fatal($sformatf("%s: no readout trailer after %0d core cycles", what, core_cycles - start));
          end
          wait_core(4);
        end else begin
          kind = take_record(monitor.records.pop_front(), records, what);
          records += (kind == 1);
        end
      end
      readout_records = records;
    endtask

    static task automatic readout(string what);
      longint start;
      start = core_cycles;
      readout_start();
      register_expect(REG_READOUT, 16'h0001, 16'h0001, {what, ": READOUT.BUSY after START"});
      readout_collect(what);
      note($sformatf("%s: readout of %0d records in %0d core cycles, %0.1f from the 24th rising edge of START to the trailer's last beat",
                     what, readout_records, core_cycles - start, (monitor.last_word_time - readout_start_edge) / period_ns));
      register_expect(REG_READOUT, 16'h0000, 16'h0001, {what, ": READOUT.BUSY after the trailer"});
    endtask

    static function void compare_port(int port, port_model expected, string what);
      int mismatches;
      mismatches = 0;
      for (int index = 0; index < PIXELS; index++) begin
        if (seen[port].count[index] != expected.count[index] || seen[port].sum[index] != expected.sum[index]) begin
          if (mismatches < 4) begin
            error($sformatf("%s: port %0d pixel %0d (region %0d position %0d) read count %0d sum %0d, expected count %0d sum %0d",
                            what, port, index, 10'(expected.window + 10'(index / 16)), index % 16, seen[port].count[index],
                            seen[port].sum[index], expected.count[index], expected.sum[index]));
          end
          mismatches++;
        end
      end
      if (mismatches > 4) begin
        error($sformatf("%s: port %0d has %0d pixels wrong in all", what, port, mismatches));
      end
    endfunction

    // Read out and compare every port with the model, which is then cleared as the banks are
    static task automatic readout_exact(string what);
      int expected_records;
      expected_records = 0;
      for (int port = 0; port < PORTS; port++) begin
        expected_records += model[port].nonzero_words();
      end
      readout(what);
      if (readout_records != expected_records) begin
        error($sformatf("%s: %0d pixel records read out, the model holds %0d", what, readout_records, expected_records));
      end
      for (int port = 0; port < PORTS; port++) begin
        compare_port(port, model[port], what);
        model[port].clear_histogram();
      end
    endtask

    // READOUT.START 2 ns after a rising or a falling edge of out_clk, then the readout compared with the model.
    // Gives the core cycles from that edge to the first and to the last word taken at the pins.
    static task automatic readout_after_edge(bit rising, string what, output int first_cycles, output int last_cycles);
      realtime edge_time;
      if (rising) begin
        @(posedge out_clk);
      end else begin
        @(negedge out_clk);
      end
      edge_time = $realtime;
      #(2.0);
      readout_exact(what);
      first_cycles = $rtoi((monitor.first_word_time - edge_time) / period_ns + 0.5);
      last_cycles = $rtoi((monitor.last_word_time - edge_time) / period_ns + 0.5);
      note($sformatf("%s: first word %0d and last word %0d core cycles after the out_clk edge", what, first_cycles,
                     last_cycles));
    endtask

    // Events that the run relies on must not drop; say so first, since every later check then fails too
    static task automatic expect_no_drops(string what);
      logic [15:0] value;
      for (int port = 0; port < PORTS; port++) begin
        register_read(REG_DROPS + 7'(port), value);
        if (value != 16'h0000) begin
          error($sformatf("%s: port %0d dropped %0d events of a stream that does not fill its FIFOs at one record per cycle",
                          what, port, value));
        end
      end
    endtask

    static task automatic expect_status(logic [8:0] expected, logic [8:0] mask, string what);
      register_expect(REG_STATUS, 16'(expected), 16'(mask), what);
    endtask

    // Record outcomes of pool events, for the runs whose outcome the specification leaves partly open

    // Outcome of every record sent on a port, from the last readout; events with ignored_tag must leave no count
    static function void classify(int port, int ignored_tag, string what, ref record_outcome_t outcome[int]);
      int unexplained;
      unexplained = solve_outcomes(sent[port], seen[port], ignored_tag, outcome);
      if (unexplained != 0) begin
        error($sformatf("%s: port %0d has %0d pixels whose counts no accepted records explain", what, port, unexplained));
      end
    endfunction

    static function void outcomes_of(link_event event_in, int event_index, ref record_outcome_t outcome[int],
                                     ref record_outcome_t outcomes[$]);
      outcomes.delete();
      foreach (event_in.records[index]) begin
        outcomes.push_back(outcome[event_index * 16 + index]);
      end
    endfunction

    static function bit all_records(record_outcome_t outcomes[$], record_outcome_t wanted);
      foreach (outcomes[index]) begin
        if (outcomes[index] != wanted) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function bit any_record(record_outcome_t outcomes[$], record_outcome_t wanted);
      foreach (outcomes[index]) begin
        if (outcomes[index] == wanted) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Runs

    // Dense stream on all ports: throughput figure and power workload
    static task automatic test_workload();
      int offsets[PORTS][$];
      int offset_list[$];
      int events_per_port;
      int region_count;
      link_event event_out;
      realtime first_header[PORTS];
      realtime last_word[PORTS];
      longint hits_counted[PORTS];
      real rate;
      real lowest;
      real ceiling;
      events_per_port = 40;
      region_count = 48;
      configure(10'd0, 10'd256, 10'd512, 10'd1000, 4'hF);
      register_write(REG_SCAN_STEP, 16'h0101);

      // choose the regions of each port
      for (int port = 0; port < PORTS; port++) begin
        offset_list.delete();
        while (offset_list.size() < region_count) begin
          int candidate;
          int found[$];
          candidate = random.below(REGIONS_IN_WINDOW);
          found = offset_list.find_first_index(item) with (item == candidate);
          if (found.size() == 0) begin
            offset_list.push_back(candidate);
          end
        end
        offsets[port] = offset_list;
      end

      note($sformatf("workload: %0d events of 8 full records on each port", events_per_port));
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < events_per_port; index++) begin
          event_out = dense_event(port, offsets[port]);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end

      // every partition clock runs during the stream
      wait_core(200);
      expect_status(9'h0FF, 9'h0FF, "workload: STATUS during the stream");
      wait_links_idle(600);
      check_counters("workload");
      readout_exact("workload");

      // lowest port's histogrammed hits over its dense window
      lowest = 1.0e9;
      for (int port = 0; port < PORTS; port++) begin
        hits_counted[port] = 0;
        for (int index = 0; index < PIXELS; index++) begin
          hits_counted[port] += seen[port].count[index];
        end
        first_header[port] = sent[port][0].header_time;
        last_word[port] = sent[port][sent[port].size() - 1].last_time;
        rate = real'(hits_counted[port]) * 1000.0 / ((last_word[port] - first_header[port] + RX_PERIOD_NS) / period_ns);
        note($sformatf("workload: port %0d %0d hits in %0.0f core cycles, %0.1f per 1000", port, hits_counted[port],
                       (last_word[port] - first_header[port] + RX_PERIOD_NS) / period_ns, rate));
        if (rate < lowest) begin
          lowest = rate;
        end
      end
      ceiling = 128.0 * 1000.0 / (real'(sent[0][0].words.size()) * RX_PERIOD_NS / period_ns);
      $display("FIGURE dense_start_ns %0d", int'($floor(first_header[0])));
      $display("FIGURE dense_end_ns %0d", int'($floor(last_word[0])));
      $display("FIGURE hits_per_kcycle %0d", int'($floor(lowest)));
      $display("FIGURE link_ceiling_hits_per_kcycle %0d", int'($floor(ceiling)));
      if (lowest < 2000.0) begin
        error($sformatf("workload: lowest port histogrammed %0.1f hits per 1000 core cycles, below 2000", lowest));
      end
      check_counters("workload after readout");
    endtask

    // Resets in mid-traffic: each port's soft reset, then rst_n during a readout, then an empty readout
    static task automatic test_reset();
      realtime set_time[PORTS];
      realtime clear_time[PORTS];
      realtime release_at;
      logic [15:0] value;
      record_outcome_t outcomes[$];
      record_outcome_t outcome[int];
      int accepted_low;
      int accepted_high;
      int first_not_full;
      int last_counted;
      int record_serial;
      bit cut_seen;
      realtime margin_set;
      realtime margin_clear;
      logic [3:0] ready_expected;

      configure(10'd0, 10'd0, 10'd0, 10'd0, 4'hF);
      for (int port = 0; port < PORTS; port++) begin
        pool_clear(port);
      end

      // soft reset of each port alone, with pool events on every port around the set and the clear
      for (int port = 0; port < PORTS; port++) begin
        note($sformatf("reset: soft reset of port %0d in mid-traffic", port));
        fork
          begin
            #(1300.0);
            for (int each_port = 0; each_port < PORTS; each_port++) begin
              push_pool_events(each_port, 1400.0, 0, REGIONS_IN_WINDOW - 1, port);
            end
          end
        join_none
        register_write(REG_CONTROL, 16'h000F | (16'h0010 << port));
        set_time[port] = spi.commit_time;
        ready_expected = 4'hF;
        ready_expected[port] = 1'b0;
        expect_status(9'(ready_expected), 9'h00F, $sformatf("reset: READY with port %0d in soft reset", port));
        fork
          begin
            #(1100.0);
            for (int each_port = 0; each_port < PORTS; each_port++) begin
              push_pool_events(each_port, 1600.0, 0, REGIONS_IN_WINDOW - 1, port);
            end
          end
        join_none
        register_write(REG_CONTROL, 16'h000F);
        clear_time[port] = spi.commit_time;
        wait_core(300);
        wait_links_idle(600);
        expect_status(9'h00F, 9'h00F, $sformatf("reset: READY after the soft reset of port %0d", port));
      end

      // read out, with a soft reset of port 2 while the readout runs
      readout_start();
      register_write(REG_CONTROL, 16'h004F);
      register_write(REG_CONTROL, 16'h000F);
      readout_collect("reset: soft reset readout");
      register_expect(REG_READOUT, 16'h0000, 16'h0001, "reset: READOUT.BUSY after the trailer");

      // every record wholly counted, except around its own port's soft reset
      expect_no_drops("reset: soft resets");
      margin_set = 100.0 * period_ns;
      margin_clear = 8.0 * RX_PERIOD_NS + 24.0 * period_ns;
      for (int port = 0; port < PORTS; port++) begin
        classify(port, -1, "reset: soft reset readout", outcome);
        accepted_low = 0;
        accepted_high = 0;
        first_not_full = -1;
        last_counted = -1;
        record_serial = 0;
        cut_seen = 0;
        foreach (sent[port][index]) begin
          outcomes_of(sent[port][index], index, outcome, outcomes);
          if (any_record(outcomes, RECORD_WRONG)) begin
            error($sformatf("reset: port %0d event %0d has a record with wrong counts", port, index));
          end
          if (sent[port][index].tag != port) begin
            if (!all_records(outcomes, RECORD_FULL)) begin
              error($sformatf("reset: port %0d event %0d (header at %0.1f ns) lost records %p during the soft reset of port %0d",
                              port, index, sent[port][index].header_time, outcomes, sent[port][index].tag));
            end
            accepted_low++;
            accepted_high++;
          end else if (sent[port][index].last_time < set_time[port] - margin_set) begin
            if (!all_records(outcomes, RECORD_FULL)) begin
              error($sformatf("reset: port %0d event %0d, complete before the soft reset, lost records", port, index));
            end
            accepted_low++;
            accepted_high++;
          end else if (sent[port][index].header_time <= set_time[port] + 24.0 * period_ns) begin
            // around the set: records already decoded are counted, the rest of the stream is not
            foreach (outcomes[record_index]) begin
              if (outcomes[record_index] != RECORD_FULL && first_not_full < 0) begin
                first_not_full = record_serial;
              end
              if (outcomes[record_index] != RECORD_NONE) begin
                last_counted = record_serial;
              end
              record_serial++;
            end
            accepted_low += !all_records(outcomes, RECORD_NONE);
            accepted_high++;
          end else if (sent[port][index].header_time < clear_time[port]) begin
            if (!all_records(outcomes, RECORD_NONE)) begin
              error($sformatf("reset: port %0d event %0d, sent while the port was in soft reset, was counted", port, index));
            end
          end else begin
            // after the clear: each event wholly ignored or wholly counted, ignored ones first
            if (all_records(outcomes, RECORD_FULL)) begin
              cut_seen = 1;
              accepted_low++;
              accepted_high++;
            end else if (all_records(outcomes, RECORD_NONE)) begin
              if (cut_seen) begin
                error($sformatf("reset: port %0d event %0d ignored after a later-cleared soft reset accepted an earlier one",
                                port, index));
              end
              if (sent[port][index].header_time > clear_time[port] + margin_clear) begin
                error($sformatf("reset: port %0d event %0d ignored %0.1f ns after PORT_RESET was cleared", port, index,
                                sent[port][index].header_time - clear_time[port]));
              end
            end else begin
              error($sformatf("reset: port %0d event %0d, first after the soft reset, was counted in part", port, index));
            end
          end
        end
        if (first_not_full >= 0 && last_counted - first_not_full >= 8) begin
          error($sformatf("reset: port %0d counted records %0d records beyond the first lost one at the soft reset", port,
                          last_counted - first_not_full));
        end
        register_read(REG_EVENTS + 7'(port), value);
        if (int'(value) < accepted_low || int'(value) > accepted_high) begin
          error($sformatf("reset: EVENTS%0d is %0d, expected %0d to %0d", port, value, accepted_low, accepted_high));
        end
        register_expect(REG_SKIPS + 7'(port), 16'h0000, 16'hFFFF, "reset: SKIPS after soft resets");
      end
      forget_sent();

      // rst_n in mid-traffic during a readout; filler events in offsets 0-63 must all be ignored
      note("reset: rst_n during a readout and traffic");
      for (int port = 0; port < PORTS; port++) begin
        push_filler_events(port, 9000.0, 0, 63, 10);
      end
      readout_start();
      #(3000.0 + real'(random.below(1000)));
      rst_n = 1'b0;
      note("reset: rst_n low");
      #(400.0);
      for (int port = 0; port < PORTS; port++) begin
        link_flush(port);
      end
      release_at = $realtime + 300.0 + 0.37 * period_ns;
      forget_sent();
      for (int port = 0; port < PORTS; port++) begin
        pool_clear(port);
        link_hold(port, release_at);
      end

      // the first header after the release, then filler up to the bank clear, then pool events in offsets 64-127
      for (int port = 0; port < PORTS; port++) begin
        push_filler_events(port, 1.0, 0, 63, 10);
        push_filler_events(port, (BANK_CLEAR_CYCLES - 40) * period_ns, 0, 63, 10);
        push_pool_events(port, 3500.0, 64, REGIONS_IN_WINDOW - 1, 11);
      end
      #(release_at - $realtime);
      rst_n = 1'b1;
      release_time = $realtime;
      reset_state();
      monitor.records.delete();
      note("reset: rst_n released");
      #(100.0);

      // enable the ports before READY, so READY decides which header is the first accepted
      register_write(REG_CONTROL, 16'h000F);
      wait_ready("reset: after rst_n");
      register_expect(REG_CONTROL, 16'h000F, 16'h00FF, "reset: CONTROL after rst_n and a write");
      register_expect(REG_GATE_ENABLE, GATE_RESET, 16'h001F, "reset: GATE_ENABLE after rst_n");
      register_expect(REG_SCAN_STEP, 16'h0000, 16'hFFFF, "reset: SCAN_STEP after rst_n");
      register_expect(REG_READOUT, 16'h0000, 16'h0001, "reset: READOUT.BUSY after rst_n");
      wait_links_idle(600);
      expect_no_drops("reset: after rst_n");
      readout("reset: after rst_n");
      for (int port = 0; port < PORTS; port++) begin
        classify(port, 10, "reset: after rst_n", outcome);
        accepted_low = 0;
        cut_seen = 0;
        foreach (sent[port][index]) begin
          outcomes_of(sent[port][index], index, outcome, outcomes);
          if (sent[port][index].tag == 11) begin
            if (all_records(outcomes, RECORD_FULL)) begin
              cut_seen = 1;
              accepted_low++;
              if (sent[port][index].header_time < release_time + BANK_CLEAR_CYCLES * period_ns) begin
                error($sformatf("reset: port %0d event %0d accepted %0.0f core cycles after rst_n, before the banks were clear",
                                port, index, (sent[port][index].header_time - release_time) / period_ns));
              end
            end else if (all_records(outcomes, RECORD_NONE)) begin
              if (cut_seen) begin
                error($sformatf("reset: port %0d event %0d ignored after an earlier one was accepted", port, index));
              end
              if (sent[port][index].header_time > release_time + (READY_CYCLES + 24) * period_ns + 8.0 * RX_PERIOD_NS) begin
                error($sformatf("reset: port %0d event %0d ignored %0.0f core cycles after rst_n", port, index,
                                (sent[port][index].header_time - release_time) / period_ns));
              end
            end else begin
              error($sformatf("reset: port %0d event %0d counted in part after rst_n", port, index));
            end
          end
        end
        if (!cut_seen) begin
          error($sformatf("reset: port %0d accepted no event after rst_n", port));
        end
        register_expect(REG_EVENTS + 7'(port), 16'(accepted_low), 16'hFFFF, "reset: EVENTS after rst_n");
        register_expect(REG_SKIPS + 7'(port), 16'h0000, 16'hFFFF, "reset: SKIPS after rst_n");
      end
      forget_sent();

      // fill the banks, reset, and the first readout must hold only the trailer
      note("reset: banks read back empty after rst_n");
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 6; index++) begin
          link_push(port, random_event(port, 3, 16));
        end
      end
      wait_links_idle(600);
      chip_reset(20);
      wait_ready("reset: second rst_n");
      readout_exact("reset: first readout after rst_n");
      if (readout_records != 0) begin
        error($sformatf("reset: first readout after rst_n sent %0d pixel records", readout_records));
      end
      check_counters("reset: after the second rst_n");
    endtask

    // Bank-limited stream: every hit of a port on one bank, so the FIFOs fill and events drop. Each pixel of the
    // bank is hit twice, once in each layer of records.
    static task automatic test_drops();
      record_t records[$];
      record_t record;
      link_event event_out;
      record_outcome_t outcomes[$];
      record_outcome_t outcome[int];
      int bank;
      logic [15:0] events_read;
      logic [15:0] drops_read;
      int incomplete;
      int with_records;
      int without_records;
      int partial_events;
      int lost_state;
      int record_total;
      bit spent;

      configure(10'd0, 10'd300, 10'd600, 10'd900, 4'hF);
      for (int port = 0; port < PORTS; port++) begin
        // bank 0 gives the shortest tree for four hits, so the most hits per word
        bank = (port == 3) ? 0 : port;
        pool_clear(port);
        for (int layer = 0; layer < 2; layer++) begin
          spent = 0;
          while (!spent) begin
            records.delete();
            record_total = random.between(6, 15);
            for (int index = 0; index < record_total; index++) begin
              if (pool_record(port, 16'h1111 << bank, 3, 4, 0, REGIONS_IN_WINDOW - 1, layer, record)) begin
                records.push_back(record);
              end else begin
                spent = 1;
              end
            end
            if (records.size() != 0) begin
              event_out = event_of(records);
              event_out.tag = layer;
              link_push(port, event_out);
            end
          end
        end
        note($sformatf("drops: port %0d sends %0d events on bank %0d", port, sent[port].size(), bank));
      end
      wait_links_idle(600);
      readout("drops");

      for (int port = 0; port < PORTS; port++) begin
        classify(port, -1, "drops", outcome);
        incomplete = 0;
        with_records = 0;
        without_records = 0;
        partial_events = 0;
        foreach (sent[port][index]) begin
          outcomes_of(sent[port][index], index, outcome, outcomes);
          // complete records first, then none: a drop loses the rest of its event
          lost_state = 0;
          foreach (outcomes[record_index]) begin
            if (outcomes[record_index] == RECORD_NONE) begin
              lost_state = 1;
            end else if (outcomes[record_index] != RECORD_FULL || lost_state != 0) begin
              lost_state = 2;
            end
          end
          if (lost_state == 2) begin
            error($sformatf("drops: port %0d event %0d has records %p", port, index, outcomes));
          end
          if (!all_records(outcomes, RECORD_FULL)) begin
            incomplete++;
            if (!all_records(outcomes, RECORD_NONE)) begin
              partial_events++;
            end
          end
          if (all_records(outcomes, RECORD_NONE)) begin
            without_records++;
          end else begin
            with_records++;
          end
        end
        register_read(REG_EVENTS + 7'(port), events_read);
        register_read(REG_DROPS + 7'(port), drops_read);
        note($sformatf("drops: port %0d EVENTS %0d DROPS %0d, %0d events incomplete, %0d of them in part", port,
                       events_read, drops_read, incomplete, partial_events));
        if (int'(drops_read) != incomplete) begin
          error($sformatf("drops: port %0d DROPS is %0d, but %0d events lost records", port, drops_read, incomplete));
        end
        if (int'(events_read) < with_records || int'(events_read) > with_records + without_records) begin
          error($sformatf("drops: port %0d EVENTS is %0d, expected %0d to %0d", port, events_read, with_records,
                          with_records + without_records));
        end
        if (incomplete == 0) begin
          error($sformatf("drops: port %0d dropped no event although one bank cannot keep pace", port));
        end
        register_expect(REG_SKIPS + 7'(port), 16'h0000, 16'hFFFF, "drops: SKIPS");
      end
      forget_sent();

      // counters clear on a write and count again
      clear_counters();
      check_counters("drops: after clearing");
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 3; index++) begin
          event_out = random_event(port, 3, 16);
          event_out.idle_before = 40;
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end
      wait_links_idle(600);
      check_counters("drops: sparse events after clearing");
      readout_exact("drops: sparse events");
    endtask

    // Sparse events after idle gaps with gating, readouts after long idle, and gating switched off
    static task automatic test_gating();
      link_event event_out;
      configure(10'd5, 10'd300, 10'd700, 10'd1020, 4'hF);
      expect_status(9'h000, 9'h0F0, "gating: partition clocks stopped while idle");

      // Only the words in its FIFO can wake a stopped partition here, since nothing else reaches it before EVENTS
      // is read
      note("gating: one event into each stopped partition, counted without a readout");
      for (int port = 0; port < PORTS; port++) begin
        event_out = random_event(port, 2, 16);
        model[port].add_event(event_out, -1);
        link_push(port, event_out);
      end
      wait_links_idle(600);
      for (int port = 0; port < PORTS; port++) begin
        register_expect(REG_EVENTS + 7'(port), 16'(model[port].events), 16'hFFFF,
                        $sformatf("gating: EVENTS%0d after one event into a stopped partition", port));
      end
      expect_status(9'h000, 9'h0F0, "gating: partition clocks stopped again after one event");

      note("gating: sparse events with every gate enabled");
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 12; index++) begin
          event_out = random_event(port, 3, 16);
          event_out.idle_before = random.chance(25) ? random.between(150, 300) : random.between(20, 60);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end
      wait_links_idle(600);
      expect_status(9'h000, 9'h0F0, "gating: partition clocks stopped after the events");
      wait_core(2000);
      readout_exact("gating: readout after a long idle");
      wait_core(400);
      expect_status(9'h000, 9'h0F0, "gating: partition clocks stopped after the readout");
      check_counters("gating");

      // single partitions kept running
      register_write(REG_GATE_ENABLE, 16'h000A);
      wait_core(100);
      expect_status(9'h050, 9'h0F0, "gating: GATE_ENABLE 0x0A");

      note("gating: every gate disabled");
      register_write(REG_GATE_ENABLE, 16'h0000);
      wait_core(100);
      expect_status(9'h1F0, 9'h1F0, "gating: GATE_ENABLE 0 keeps every clock running");
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 8; index++) begin
          event_out = random_event(port, 3, 16);
          event_out.idle_before = random.between(20, 200);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end
      wait_links_idle(600);
      readout_exact("gating: readout with gating disabled");
      check_counters("gating: with gating disabled");
      readout_exact("gating: empty readout with gating disabled");
      if (readout_records != 0) begin
        error($sformatf("gating: the empty readout sent %0d pixel records", readout_records));
      end
      expect_status(9'h1F0, 9'h1F0, "gating: clocks still running");
      register_expect(REG_GATE_ENABLE, 16'h0000, 16'h001F, "gating: GATE_ENABLE read back");

      register_write(REG_GATE_ENABLE, GATE_RESET);
      wait_core(400);
      expect_status(9'h000, 9'h0F0, "gating: partition clocks stop again");
    endtask

    // A readout during dense traffic: every pixel's counts over two readouts add up to the model
    static task automatic test_readout_traffic();
      int offsets[$];
      link_event event_out;
      port_model first[PORTS];
      record_t saved[PORTS][$];
      int first_cycles[2];
      int last_cycles[2];
      configure(10'd0, 10'd128, 10'd256, 10'd384, 4'hF);
      for (int offset = 0; offset < REGIONS_IN_WINDOW; offset += 4) begin
        offsets.push_back(offset);
      end
      background_traffic = 1;
      fork
        begin
          while (background_traffic) begin
            for (int port = 0; port < PORTS; port++) begin
              if (link_words(port) < 120) begin
                event_out = dense_event(port, offsets);
                model[port].add_event(event_out, -1);
                link_push(port, event_out);
              end
            end
            wait_core(8);
          end
        end
      join_none
      wait_core(1500);
      note("readout_traffic: readout during dense traffic");
      readout("readout_traffic: during traffic");
      for (int port = 0; port < PORTS; port++) begin
        first[port] = seen[port];
      end
      background_traffic = 0;
      wait_links_idle(600);
      readout("readout_traffic: after traffic");
      for (int port = 0; port < PORTS; port++) begin
        int mismatches;
        mismatches = 0;
        for (int index = 0; index < PIXELS; index++) begin
          if (first[port].count[index] + seen[port].count[index] != model[port].count[index]
              || first[port].sum[index] + seen[port].sum[index] != model[port].sum[index]) begin
            if (mismatches < 4) begin
              error($sformatf("readout_traffic: port %0d pixel %0d read %0d+%0d hits sum %0d+%0d, expected %0d hits sum %0d",
                              port, index, first[port].count[index], seen[port].count[index], first[port].sum[index],
                              seen[port].sum[index], model[port].count[index], model[port].sum[index]));
            end
            mismatches++;
          end
        end
        model[port].clear_histogram();
        note($sformatf("readout_traffic: port %0d %0d events, %0d pixels checked, %0d wrong", port, sent[port].size(),
                       PIXELS, mismatches));
      end
      check_counters("readout_traffic");

      // One sparse histogram read out twice, with START at the same offset after a rising and after a falling
      // edge of out_clk. Nothing on the way from START to the record FIFO depends on out_clk, so each record,
      // the trailer too, enters the FIFO on opposite phases in the two readouts. The serializer and the output
      // registers take only the edges at which out_clk falls, which adds one core cycle in one of them: the
      // first and the last words must come exactly one core cycle apart, counted from their START edges.
      note("readout_traffic: one histogram read out twice, START after a rising and after a falling edge of out_clk");
      for (int port = 0; port < PORTS; port++) begin
        saved[port].delete();
        for (int index = 0; index < 4; index++) begin
          saved[port].push_back(make_record(region_inside(port), random_hits(6)));
        end
      end
      for (int phase = 0; phase < 2; phase++) begin
        for (int port = 0; port < PORTS; port++) begin
          event_out = build_event(saved[port], -1, 4'(random.next()), 0, random);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
        wait_links_idle(600);
        readout_after_edge(phase == 0, phase == 0 ? "readout_traffic: START after out_clk rose"
                                                  : "readout_traffic: START after out_clk fell",
                           first_cycles[phase], last_cycles[phase]);
      end
      if (first_cycles[0] - first_cycles[1] != 1 && first_cycles[1] - first_cycles[0] != 1) begin
        error($sformatf("readout_traffic: first words %0d and %0d core cycles after START's out_clk edge, not one apart",
                        first_cycles[0], first_cycles[1]));
      end
      if (last_cycles[0] - last_cycles[1] != 1 && last_cycles[1] - last_cycles[0] != 1) begin
        error($sformatf("readout_traffic: last words %0d and %0d core cycles after START's out_clk edge, not one apart",
                        last_cycles[0], last_cycles[1]));
      end
      check_counters("readout_traffic: readouts on both out_clk phases");

      // every pixel of every port non-zero: 128 full records a port, one for each region of the window
      note("readout_traffic: a readout of 8192 non-zero words");
      for (int port = 0; port < PORTS; port++) begin
        for (int first = 0; first < REGIONS_IN_WINDOW; first += 8) begin
          record_t records[$];
          for (int region = first; region < first + 8; region++) begin
            records.push_back(make_record(window_register[port] + 10'(region), 16'hFFFF));
          end
          event_out = build_event(records, -1, 4'h0, 0, random);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end
      wait_links_idle(600);
      readout_exact("readout_traffic: every pixel non-zero");
      if (readout_records != PORTS * PIXELS) begin
        error($sformatf("readout_traffic: %0d pixel records in the full readout, expected %0d", readout_records,
                        PORTS * PIXELS));
      end
      check_counters("readout_traffic: after the full readout");
    endtask

    // Saturation at 4095 with the sum frozen, the same pixel back to back
    static task automatic test_saturation();
      record_t records[$];
      record_t record;
      link_event event_out;
      int hits_sent[4];
      int pixels[PORTS][2];
      int pattern;
      configure(10'd0, 10'd100, 10'd200, 10'd300, 4'hF);

      // port 0 one pixel; port 1 two pixels of one bank in turn; port 2 a pair on two banks; port 3 ToT 15
      pixels = '{'{5*16 + 3, -1}, '{9*16 + 1, 9*16 + 5}, '{20*16 + 0, 20*16 + 1}, '{127*16 + 15, -1}};
      note("saturation: 4200 hits on each pixel");
      for (int port = 0; port < PORTS; port++) begin
        hits_sent[port] = 0;
        pattern = 0;
        records.delete();
        while (hits_sent[port] < 4200) begin
          record = '0;
          if (port == 2) begin
            record.region = window_register[port] + 10'(pixels[port][0] / 16);
            record.hits = 16'h0003;
          end else begin
            record.region = window_register[port] + 10'(pixels[port][pattern] / 16);
            record.hits = 16'h0001 << (pixels[port][pattern] % 16);
          end
          // ToTs are random until shortly before saturation, then constant, since bank order there is free
          for (int position = 0; position < 16; position++) begin
            if (record.hits[position]) begin
              record.tots[position*4 +: 4] = (port == 3) ? 4'hF : (hits_sent[port] < 3900) ? 4'(random.next()) : 4'h7;
            end
          end
          records.push_back(record);
          if (port == 1) begin
            pattern = 1 - pattern;
            hits_sent[port] += (pattern == 0);
          end else begin
            hits_sent[port]++;
          end
          if (records.size() == 15) begin
            event_out = event_of(records);
            model[port].add_event(event_out, -1);
            link_push(port, event_out);
            records.delete();
          end
        end
        if (records.size() != 0) begin
          event_out = event_of(records);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end
      wait_links_idle(600);
      expect_no_drops("saturation");
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 2; index++) begin
          if (pixels[port][index] >= 0 && model[port].count[pixels[port][index]] != COUNT_LIMIT) begin
            error($sformatf("saturation: the model holds %0d hits", model[port].count[pixels[port][index]]));
          end
        end
      end
      check_counters("saturation");
      readout_exact("saturation");

      // counts start again from zero after the readout
      for (int port = 0; port < PORTS; port++) begin
        records.delete();
        for (int index = 0; index < 10; index++) begin
          record = make_record(window_register[port] + 10'(pixels[port][0] / 16), 16'h0001 << (pixels[port][0] % 16));
          records.push_back(record);
        end
        event_out = event_of(records);
        model[port].add_event(event_out, -1);
        link_push(port, event_out);
      end
      wait_links_idle(600);
      readout_exact("saturation: after clearing");
      check_counters("saturation: after clearing");
    endtask

    // Records outside the window are skipped; windows change between steps and during a readout
    static task automatic test_window();
      record_t records[$];
      link_event event_out;
      logic [9:0] windows[3][PORTS];
      int record_total;
      windows = '{'{10'd0, 10'd100, 10'd900, 10'd1000}, '{10'd1023, 10'd512, 10'd960, 10'd127}, '{10'd64, 10'd0, 10'd1010, 10'd700}};

      for (int step = 0; step < 3; step++) begin
        note($sformatf("window: step %0d, windows %0d %0d %0d %0d", step, windows[step][0], windows[step][1],
                       windows[step][2], windows[step][3]));
        if (step != 2) begin
          configure(windows[step][0], windows[step][1], windows[step][2], windows[step][3], 4'hF);
          register_write(REG_SCAN_STEP, 16'h0011 * 16'(step + 1));
        end
        for (int half = 0; half < 2; half++) begin
          for (int port = 0; port < PORTS; port++) begin
            for (int index = 0; index < 10; index++) begin
              records.delete();
              record_total = random.between(1, 4);
              for (int record_index = 0; record_index < record_total; record_index++) begin
                records.push_back(make_record(random.chance(30) ? region_outside(port) : region_inside(port), random_hits(16)));
              end
              event_out = build_event(records, -1, 4'(random.next()), 10, random);
              model[port].add_event(event_out, -1);
              link_push(port, event_out);
            end
          end
          wait_links_idle(600);
          // counts taken in one window stay at their pixel index when the window moves
          if (half == 0) begin
            for (int port = 0; port < PORTS; port++) begin
              register_write(REG_WINDOW + 7'(port), 16'(window_register[port] + 10'd16));
            end
          end
        end
        check_counters($sformatf("window: step %0d", step));

        if (step == 1) begin
          // a write during a readout applies at the next one; START while busy is ignored
          readout_start();
          for (int port = 0; port < PORTS; port++) begin
            register_write(REG_WINDOW + 7'(port), 16'(windows[2][port]));
          end
          register_write(REG_SCAN_STEP, 16'h0033);
          register_write(REG_READOUT, 16'h0001);
          readout_collect("window: step 1 with writes during the readout");
          register_expect(REG_READOUT, 16'h0000, 16'h0001, "window: READOUT.BUSY after a START while busy");
          for (int port = 0; port < PORTS; port++) begin
            compare_port(port, model[port], "window: step 1");
            model[port].clear_histogram();
          end
        end else begin
          readout_exact($sformatf("window: step %0d", step));
        end
      end

      // an empty readout with the last step
      readout_exact("window: empty");
      if (readout_records != 0) begin
        error("window: empty readout sent pixel records");
      end

      // skips counter clears on a write
      register_write(REG_SKIPS + 7'd1, 16'h1234);
      model[1].skips = 0;
      check_counters("window: SKIPS1 cleared");
    endtask

    // Header and payload rules: padding, short payloads, empty events, frame bits inside payloads, PORT_ENABLE
    static task automatic test_framing();
      record_t records[$];
      link_event event_out;
      link_event batch[$];
      logic [15:0] value;
      int needed;
      int accepted;
      int events_before;
      int record_total;
      realtime long_event_end;
      realtime enable_time;
      configure(10'd0, 10'd40, 10'd80, 10'd120, 4'hF);

      note("framing: padding, short payloads and empty events");
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 24; index++) begin
          records.delete();
          record_total = random.between(1, 6);
          for (int record_index = 0; record_index < record_total; record_index++) begin
            records.push_back(make_record(region_inside(port), random_hits(16)));
          end
          event_out = build_event(records, -1, 4'h0, 0, random);
          needed = event_out.word_count;
          case (index % 6)
            // padding words, some of them with frame high
            0: event_out = build_event(records, needed + random.between(1, 12), 4'(random.next()), 50, random);
            // fewer words than the records need
            1: event_out = build_event(records, random.below(needed), 4'(random.next()), 30, random);
            // no records
            2: begin
              records.delete();
              event_out = build_event(records, random.chance(50) ? 0 : random.between(1, 6), 4'(random.next()), 50, random);
            end
            // records announced but no payload
            3: event_out = build_event(records, 0, 4'(random.next()), 0, random);
            // frame high on most payload words
            4: event_out = build_event(records, -1, 4'(random.next()), 80, random);
            // back to back, no idle words
            default: event_out = build_event(records, -1, 4'(random.next()), 0, random);
          endcase
          event_out.idle_before = (index % 6 == 5) ? 0 : random.below(4);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
        // the longest payload: 15 full records and padding to 255 words, every padding word framed
        records.delete();
        for (int record_index = 0; record_index < 15; record_index++) begin
          records.push_back(make_record(region_inside(port), 16'hFFFF));
        end
        event_out = build_event(records, 255, 4'hF, 0, random);
        for (int word_index = 99; word_index <= 255; word_index++) begin
          event_out.words[word_index][16] = 1'b1;
        end
        model[port].add_event(event_out, -1);
        link_push(port, event_out);
        link_push(port, random_event(port, 2, 16));
        model[port].add_event(sent[port][sent[port].size() - 1], -1);
      end
      wait_links_idle(600);
      check_counters("framing");
      readout_exact("framing");

      // PORT_ENABLE cleared during an event: that event completes, later ones are ignored
      note("framing: PORT_ENABLE cleared in the middle of an event");
      records.delete();
      for (int record_index = 0; record_index < 15; record_index++) begin
        records.push_back(make_record(region_inside(1), random_hits(16)));
      end
      event_out = build_event(records, 255, 4'h0, 20, random);
      model[1].add_event(event_out, -1);
      link_push(1, event_out);
      for (int index = 0; index < 20; index++) begin
        event_out = random_event(1, 2, 8);
        link_push(1, event_out);
      end
      while (sent[1][sent[1].size() - 21].header_time == 0.0) begin
        wait_core(1);
      end
      long_event_end = sent[1][sent[1].size() - 21].header_time + 255.0 * RX_PERIOD_NS;
      register_write(REG_CONTROL, 16'h000D);
      if (spi.commit_time > long_event_end - 200.0) begin
        error("framing: the PORT_ENABLE write did not land inside the long event");
      end
      wait_links_idle(600);
      check_counters("framing: port 1 disabled");

      // enable again in mid-traffic: the accepted events are those after a cut
      batch.delete();
      for (int index = 0; index < 100; index++) begin
        event_out = random_event(1, 2, 8);
        link_push(1, event_out);
        batch.push_back(event_out);
      end
      #(200.0);
      register_write(REG_CONTROL, 16'h000F);
      enable_time = spi.commit_time;
      wait_links_idle(600);
      events_before = model[1].events;
      register_read(REG_EVENTS + 7'd1, value);
      accepted = int'(value) - events_before;
      if (accepted < 0 || accepted > batch.size()) begin
        error($sformatf("framing: EVENTS1 is %0d after re-enabling, was %0d", value, events_before));
      end else begin
        for (int index = batch.size() - accepted; index < batch.size(); index++) begin
          model[1].add_event(batch[index], -1);
          if (batch[index].header_time < enable_time) begin
            error($sformatf("framing: event with header %0.1f ns before PORT_ENABLE was set is counted",
                            enable_time - batch[index].header_time));
          end
        end
        if (accepted < batch.size() && batch[batch.size() - accepted - 1].header_time > enable_time + 400.0) begin
          error("framing: events ignored well after PORT_ENABLE was set");
        end
      end
      check_counters("framing: port 1 enabled again");
      readout_exact("framing: PORT_ENABLE");
    endtask

    // Every register: reset value, write and read back, read-only and unmapped addresses, aborted transfers
    static task automatic test_spi();
      logic [15:0] patterns[4];
      logic [15:0] ignored;
      logic [6:0] unmapped[$];
      link_event event_out;
      patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};

      note("spi: reset values");
      register_expect(REG_ID, CHIP_ID, 16'hFFFF, "spi: ID");
      register_expect(REG_CONTROL, 16'h0000, 16'h00FF, "spi: CONTROL reset");
      register_expect(REG_GATE_ENABLE, GATE_RESET, 16'h001F, "spi: GATE_ENABLE reset");
      register_expect(REG_READOUT, 16'h0000, 16'h0001, "spi: READOUT reset");
      register_expect(REG_STATUS, 16'h000F, 16'h000F, "spi: STATUS.READY");
      register_expect(REG_SCAN_STEP, 16'h0000, 16'hFFFF, "spi: SCAN_STEP reset");
      for (int port = 0; port < PORTS; port++) begin
        register_expect(REG_WINDOW + 7'(port), 16'h0000, 16'h03FF, "spi: WINDOW reset");
        register_expect(REG_EVENTS + 7'(port), 16'h0000, 16'hFFFF, "spi: EVENTS reset");
        register_expect(REG_DROPS + 7'(port), 16'h0000, 16'hFFFF, "spi: DROPS reset");
        register_expect(REG_SKIPS + 7'(port), 16'h0000, 16'hFFFF, "spi: SKIPS reset");
      end

      note("spi: write and read back");
      foreach (patterns[index]) begin
        register_write(REG_SCAN_STEP, patterns[index]);
        register_expect(REG_SCAN_STEP, patterns[index], 16'hFFFF, "spi: SCAN_STEP");
        register_write(REG_GATE_ENABLE, patterns[index]);
        register_expect(REG_GATE_ENABLE, patterns[index], 16'h001F, "spi: GATE_ENABLE");
        for (int port = 0; port < PORTS; port++) begin
          register_write(REG_WINDOW + 7'(port), patterns[index] ^ 16'(port * 16'h0111));
        end
        for (int port = 0; port < PORTS; port++) begin
          register_expect(REG_WINDOW + 7'(port), patterns[index] ^ 16'(port * 16'h0111), 16'h03FF, "spi: WINDOW");
        end
        register_write(REG_CONTROL, patterns[index]);
        register_expect(REG_CONTROL, patterns[index], 16'h00FF, "spi: CONTROL");
      end
      register_write(REG_CONTROL, 16'h0000);
      register_write(REG_GATE_ENABLE, GATE_RESET);
      expect_status(9'h00F, 9'h00F, "spi: READY after port resets");

      // read-only registers ignore writes
      register_write(REG_ID, 16'h0000);
      register_expect(REG_ID, CHIP_ID, 16'hFFFF, "spi: ID after a write");
      register_write(REG_STATUS, 16'h0000);
      expect_status(9'h00F, 9'h00F, "spi: STATUS after a write");

      // a transfer cut short changes nothing
      spi.access(1'b1, REG_SCAN_STEP, 16'h7777, ignored, 23);
      register_expect(REG_SCAN_STEP, step_register, 16'hFFFF, "spi: SCAN_STEP after a 23-bit write");
      spi.access(1'b1, REG_WINDOW + 7'd2, 16'h0155, ignored, 12);
      register_expect(REG_WINDOW + 7'd2, 16'(window_register[2]), 16'h03FF, "spi: WINDOW2 after a 12-bit write");

      // the gaps in the map, and each mapped address with bit 5 or bit 6 set, to catch a partial decode
      note("spi: unmapped addresses");
      unmapped = '{7'h06, 7'h07, 7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h1C, 7'h1D, 7'h1E, 7'h1F, 7'h7F};
      for (int index = 0; index < 32; index++) begin
        if (index <= 5 || (index >= 8 && index <= 11) || (index >= 16 && index <= 27)) begin
          unmapped.push_back(7'(index) | 7'h20);
          unmapped.push_back(7'(index) | 7'h40);
        end
      end
      foreach (unmapped[index]) begin
        register_write(unmapped[index], 16'hFFFF);
      end
      foreach (unmapped[index]) begin
        register_expect(unmapped[index], 16'h0000, 16'hFFFF, "spi: unmapped address");
      end
      register_expect(REG_SCAN_STEP, step_register, 16'hFFFF, "spi: SCAN_STEP after unmapped writes");
      register_expect(REG_CONTROL, control_register, 16'h00FF, "spi: CONTROL after unmapped writes");
      register_expect(REG_GATE_ENABLE, gate_register, 16'h001F, "spi: GATE_ENABLE after unmapped writes");
      for (int port = 0; port < PORTS; port++) begin
        register_expect(REG_WINDOW + 7'(port), 16'(window_register[port]), 16'h03FF, "spi: WINDOW after unmapped writes");
      end
      register_expect(REG_READOUT, 16'h0000, 16'h0001, "spi: READOUT after unmapped writes");

      // each counter clears alone
      note("spi: counter clear");
      configure(10'd0, 10'd0, 10'd0, 10'd0, 4'hF);
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 3 + port; index++) begin
          record_t records[$];
          records.push_back(make_record(region_outside(port), random_hits(4)));
          records.push_back(make_record(region_inside(port), random_hits(4)));
          event_out = event_of(records);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end
      wait_links_idle(600);
      check_counters("spi: counters");
      for (int port = 0; port < PORTS; port++) begin
        register_write(REG_EVENTS + 7'(port), 16'hFFFF);
        model[port].events = 0;
        check_counters($sformatf("spi: EVENTS%0d cleared", port));
        register_write(REG_SKIPS + 7'(port), 16'h0000);
        model[port].skips = 0;
      end
      check_counters("spi: SKIPS cleared");
      readout_exact("spi");

      // rst_n in the middle of a read while spi_miso is high. The reset is asynchronous, so spi_miso must be low
      // before the next core_clk edge, and stay low while spi_cs_n is high.
      note("spi: rst_n during a read of ID");
      register_write(REG_SCAN_STEP, 16'h9C3E);
      fork
        spi.access(1'b0, REG_ID, 16'h0000, ignored);
        begin
          wait (spi_cs_n === 1'b0);
          wait (spi_miso === 1'b1);
          @(posedge core_clk);
          #(1.0);
          rst_n = 1'b0;
          #(1.0);
          if (spi_miso !== 1'b0) begin
            error($sformatf("spi: spi_miso is %b 1 ns after rst_n fell in a read", spi_miso));
          end
        end
      join
      wait_core(20);
      if (spi_cs_n !== 1'b1 || spi_miso !== 1'b0) begin
        error($sformatf("spi: spi_miso is %b in reset with spi_cs_n %b", spi_miso, spi_cs_n));
      end
      #(0.37 * period_ns);
      rst_n = 1'b1;
      release_time = $realtime;
      reset_state();
      #(100.0);
      wait_ready("spi: after rst_n in a read");
      register_expect(REG_ID, CHIP_ID, 16'hFFFF, "spi: ID after rst_n in a read");
      register_expect(REG_SCAN_STEP, 16'h0000, 16'hFFFF, "spi: SCAN_STEP after rst_n in a read");
      register_expect(REG_CONTROL, 16'h0000, 16'h00FF, "spi: CONTROL after rst_n in a read");
      check_counters("spi: after rst_n in a read");
    endtask

    // test_mode high with scan_en low: every reset network follows rst_n, and core_clk replaces the rx clocks and
    // the divided out_clk. The links are driven from core_clk, and out_clk must equal core_clk.
    static task automatic test_test_mode();
      record_t records[$];
      link_event event_out;
      logic [15:0] ignored;

      note("test_mode: registers");
      register_write(REG_SCAN_STEP, 16'hC3A5);
      register_expect(REG_SCAN_STEP, 16'hC3A5, 16'hFFFF, "test_mode: SCAN_STEP");
      configure(10'd0, 10'd300, 10'd600, 10'd900, 4'hF);
      for (int port = 0; port < PORTS; port++) begin
        register_expect(REG_WINDOW + 7'(port), 16'(window_register[port]), 16'h03FF, "test_mode: WINDOW");
      end
      register_expect(REG_CONTROL, 16'h000F, 16'h00FF, "test_mode: CONTROL");

      // events on every port, one record outside the window on each
      note("test_mode: events on every port, captured on core_clk");
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 4; index++) begin
          records.delete();
          records.push_back(make_record(region_inside(port), random_hits(16)));
          if (index == 1) begin
            records.push_back(make_record(region_outside(port), random_hits(4)));
          end
          records.push_back(make_record(region_inside(port), random_hits(16)));
          event_out = build_event(records, -1, 4'(random.next()), 0, random);
          event_out.idle_before = random.between(0, 30);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end
      wait_links_idle(600);
      expect_no_drops("test_mode");
      check_counters("test_mode");

      // rst_n low holds the chip in reset: headers and SPI writes are ignored, and the banks are cleared after it
      note("test_mode: rst_n low with traffic on every port and an SPI write");
      wait_core(3);
      rst_n = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        push_filler_events(port, 1500.0, 0, REGIONS_IN_WINDOW - 1, 20);
      end
      spi.access(1'b1, REG_SCAN_STEP, 16'h5A5A, ignored);
      spi.access(1'b1, REG_CONTROL, 16'h000F, ignored);
      wait_links_idle(100);
      #(0.37 * period_ns);
      rst_n = 1'b1;
      release_time = $realtime;
      reset_state();
      forget_sent();
      #(100.0);
      expect_status(9'h1F0, 9'h1FF, "test_mode: STATUS during the bank clear");
      wait_ready("test_mode: after rst_n");
      register_expect(REG_ID, CHIP_ID, 16'hFFFF, "test_mode: ID after rst_n");
      register_expect(REG_SCAN_STEP, 16'h0000, 16'hFFFF, "test_mode: SCAN_STEP after rst_n");
      register_expect(REG_CONTROL, 16'h0000, 16'h00FF, "test_mode: CONTROL after rst_n");
      register_expect(REG_GATE_ENABLE, GATE_RESET, 16'h001F, "test_mode: GATE_ENABLE after rst_n");
      check_counters("test_mode: after rst_n");

      // events after the reset, histogrammed in test mode
      note("test_mode: events after rst_n");
      configure(10'd100, 10'd400, 10'd700, 10'd1000, 4'hF);
      register_write(REG_SCAN_STEP, 16'h7E57);
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 6; index++) begin
          event_out = random_event(port, 4, 16);
          event_out.idle_before = random.between(0, 30);
          model[port].add_event(event_out, -1);
          link_push(port, event_out);
        end
      end
      wait_links_idle(600);
      expect_no_drops("test_mode: after rst_n");
      check_counters("test_mode: after rst_n");

      // back to the functional mode with rst_n high: the histograms stay, the ports run on their own clocks
      // again, and out_clk is the divided clock that the readout is judged against
      note("test_mode: test_mode low, then a readout");
      test_mode_low();
      wait_core(100);
      for (int port = 0; port < PORTS; port++) begin
        event_out = random_event(port, 3, 16);
        model[port].add_event(event_out, -1);
        link_push(port, event_out);
      end
      wait_links_idle(600);
      check_counters("test_mode: functional mode");
      readout_exact("test_mode: functional mode");

      // test_mode up and down again with rst_n high and scan_en low, the capture setting, with the links idle:
      // out_clk follows core_clk while it is high, and the histograms, the output port and its phase carry on
      // after it falls
      note("test_mode: test_mode raised and lowered again with rst_n high");
      for (int port = 0; port < PORTS; port++) begin
        event_out = random_event(port, 3, 16);
        model[port].add_event(event_out, -1);
        link_push(port, event_out);
      end
      wait_links_idle(600);
      test_mode_high();
      wait_core(100);
      register_expect(REG_SCAN_STEP, step_register, 16'hFFFF, "test_mode: SCAN_STEP with test_mode raised again");
      test_mode_low();
      wait_core(100);
      for (int port = 0; port < PORTS; port++) begin
        event_out = random_event(port, 3, 16);
        model[port].add_event(event_out, -1);
        link_push(port, event_out);
      end
      wait_links_idle(600);
      check_counters("test_mode: after a second test_mode pulse");
      readout_exact("test_mode: after a second test_mode pulse");
    endtask

    // Change test_mode only where out_clk's mux cannot make a rising edge between two of core_clk's: raise it
    // while core_clk is low and lower it while core_clk is high
    static task automatic test_mode_high();
      @(negedge core_clk);
      #(1.0);
      test_mode = 1'b1;
      core_launch = 1;
      monitor.set_core_clock_mode(1);
    endtask

    static task automatic test_mode_low();
      @(posedge core_clk);
      #(1.0);
      test_mode = 1'b0;
      core_launch = 0;
      monitor.set_core_clock_mode(0);
    endtask

    // Hit maps of every shape that the tree parsers tell apart: every map of one or two hits, every map with one
    // hit in each pair, and each row shape (one or both column halves, with halves of every length) alone and
    // after a row 0 of every length
    static function void hit_map_shapes(ref logic [15:0] maps[$]);
      logic [3:0] halves[5];
      logic [7:0] rows[$];
      logic [7:0] first_rows[int];
      record_t probe;
      int length;
      maps.delete();
      for (int first = 0; first < 16; first++) begin
        maps.push_back(16'h0001 << first);
      end
      for (int first = 0; first < 16; first++) begin
        for (int second = first + 1; second < 16; second++) begin
          maps.push_back((16'h0001 << first) | (16'h0001 << second));
        end
      end
      for (int choice = 0; choice < 256; choice++) begin
        logic [15:0] map;
        map = 16'h0000;
        for (int pair = 0; pair < 8; pair++) begin
          map[pair*2 + int'(choice[pair])] = 1'b1;
        end
        maps.push_back(map);
      end

      // column halves whose subtrees are 2, 3, 4, 5 and 6 bits long
      halves = '{4'b0001, 4'b0010, 4'b1000, 4'b1001, 4'b1010};
      foreach (halves[lower]) begin
        rows.push_back({4'h0, halves[lower]});
        rows.push_back({halves[lower], 4'h0});
        foreach (halves[upper]) begin
          rows.push_back({halves[upper], halves[lower]});
        end
      end

      // one row 0 for each subtree length, 3 to 14 bits
      probe = '0;
      foreach (rows[index]) begin
        probe.hits = {8'h00, rows[index]};
        length = link_format::record_bits(probe) - 10 - 4 * hit_count(probe.hits) - 1;
        if (!first_rows.exists(length)) begin
          first_rows[length] = rows[index];
        end
      end
      foreach (rows[index]) begin
        maps.push_back({8'h00, rows[index]});
        maps.push_back({rows[index], 8'h00});
        foreach (first_rows[length_key]) begin
          maps.push_back({rows[index], first_rows[length_key]});
        end
      end
    endfunction

    // Every hit map shape on every port, first back to back, then each behind a full record and a single hit.
    // The full record keeps the first decoder busy for eight cycles and the single hit waits in its second slot,
    // so the map that follows is taken by the other decoder.
    static task automatic test_hit_maps();
      logic [15:0] maps[$];
      record_t records[$];
      link_event event_out;
      int map_regions;
      map_regions = 16;
      configure(10'd0, 10'd250, 10'd500, 10'd1000, 4'hF);
      hit_map_shapes(maps);
      note($sformatf("hit_maps: %0d hit maps on each port, twice", maps.size()));

      for (int port = 0; port < PORTS; port++) begin
        records.delete();
        foreach (maps[index]) begin
          records.push_back(make_record(window_register[port] + 10'(index % map_regions), maps[index]));
          if (records.size() == 15 || index == maps.size() - 1) begin
            event_out = build_event(records, -1, 4'(random.next()), 0, random);
            model[port].add_event(event_out, -1);
            link_push(port, event_out);
            records.delete();
          end
        end
        foreach (maps[index]) begin
          records.push_back(make_record(window_register[port] + 10'(map_regions + index % 4), 16'hFFFF));
          records.push_back(make_record(window_register[port] + 10'(map_regions + 4), 16'h0001 << random.below(16)));
          records.push_back(make_record(window_register[port] + 10'(index % map_regions), maps[index]));
          if (records.size() == 15 || index == maps.size() - 1) begin
            event_out = build_event(records, -1, 4'(random.next()), 0, random);
            model[port].add_event(event_out, -1);
            link_push(port, event_out);
            records.delete();
          end
        end
      end
      wait_links_idle(600);
      expect_no_drops("hit_maps");
      check_counters("hit_maps");
      readout_exact("hit_maps");
    endtask

    // Soft resets against the event framing and the stopped region clock, on port 0. An event of 255 words
    // whose payload word 246 has frame high and reads as a header of one record, followed by that record:
    // the port must count its payload words through a soft reset, so that the look-alike is never a header.
    static function link_event look_alike_event(int port, output link_event inner);
      record_t record;
      link_event event_out;
      record.region = window_register[port] + 10'd62;
      record.hits = 16'h0100;
      record.tots = 64'h0;
      record.tots[8*4 +: 4] = 4'd9;
      inner = build_event('{record}, -1, 4'h0, 0, random);
      if (inner.words.size() != 3 || inner.words[0] != 17'h1_0102) begin
        $display("ERROR look-alike record takes %0d words with header %h, expected 3 and 1_0102", inner.words.size(),
                 inner.words[0]);
      end
      event_out = build_event('{}, 255, 4'h0, 0, random);
      for (int index = 0; index < 3; index++) begin
        event_out.words[1 + 246 + index] = inner.words[index];
      end
      return event_out;
    endfunction

    static task automatic test_soft_reset();
      link_event long_event;
      link_event inner;
      link_event event_out;
      realtime start;
      realtime expected_commit;
      realtime set_commit;
      realtime lead;
      logic [15:0] status;
      // a write's 24th rising edge comes 47 half periods after it starts
      configure(10'd0, 10'd0, 10'd0, 10'd0, 4'h1);
      wait_core(100);

      note("soft_reset: PORT_RESET[0] set 100 ns after the header of a 255-word event, cleared 2.1 us later");
      long_event = look_alike_event(0, inner);
      start = $realtime;
      expected_commit = start + 47.0 * spi.half_period;
      link_hold(0, expected_commit - 110.0);
      link_push(0, long_event);
      model[0].count_event();
      register_write(REG_CONTROL, 16'h0011);
      set_commit = spi.commit_time;
      register_write(REG_CONTROL, 16'h0001);
      lead = set_commit - long_event.header_time;
      if (lead < 95.0 || lead > 115.0) begin
        fatal($sformatf("soft_reset: the reset's 24th edge came %0.1f ns after the header, not about 100", lead));
      end
      note($sformatf("soft_reset: set %0.1f ns after the header, cleared at payload word %0d", lead,
                     int'((spi.commit_time - long_event.header_time) / RX_PERIOD_NS) - 1));
      wait_links_idle(300);
      check_counters("soft_reset: reset inside the event");
      readout_exact("soft_reset: reset inside the event");

      note("soft_reset: the header of a 255-word event 100 ns after PORT_RESET[0] is set, cleared 2.1 us later");
      long_event = look_alike_event(0, inner);
      start = $realtime;
      expected_commit = start + 47.0 * spi.half_period;
      link_hold(0, expected_commit + 90.0);
      link_push(0, long_event);
      register_write(REG_CONTROL, 16'h0011);
      set_commit = spi.commit_time;
      register_write(REG_CONTROL, 16'h0001);
      lead = long_event.header_time - set_commit;
      if (lead < 85.0 || lead > 105.0) begin
        fatal($sformatf("soft_reset: the header came %0.1f ns after the reset's 24th edge, not about 100", lead));
      end
      note($sformatf("soft_reset: header %0.1f ns after the set, cleared at payload word %0d", lead,
                     int'((spi.commit_time - long_event.header_time) / RX_PERIOD_NS) - 1));
      wait_links_idle(300);
      check_counters("soft_reset: header in the reset");
      readout_exact("soft_reset: header in the reset");

      // the port takes whole events again
      event_out = random_event(0, 3, 16);
      model[0].add_event(event_out, -1);
      link_push(0, event_out);
      wait_links_idle(300);

      // a soft reset while the partition's clock is stopped, after words have passed its FIFO: the design's
      // assertions stay on
      note("soft_reset: PORT_RESET[0] with the partition's clock stopped");
      register_expect(REG_GATE_ENABLE, GATE_RESET, 16'h001F, "soft_reset: gating allowed");
      for (int round = 0; round < 2; round++) begin
        event_out = build_event('{inner.records[0]}, -1, 4'h0, 0, random);
        model[0].add_event(event_out, -1);
        link_push(0, event_out);
        wait_links_idle(100);
        expect_status(9'h001, 9'h011, "soft_reset: port 0 ready and its clock stopped before the reset");
        register_write(REG_CONTROL, 16'h001F);
        register_write(REG_CONTROL, 16'h000F);
        wait_core(100);
      end
      event_out = build_event('{inner.records[0]}, -1, 4'h0, 0, random);
      model[0].add_event(event_out, -1);
      link_push(0, event_out);
      wait_links_idle(300);
      check_counters("soft_reset: reset with the clock stopped");
      readout_exact("soft_reset: reset with the clock stopped");
    endtask

    // Verdict, read here rather than in the run block, whose own writes Verilator may assume still hold
    static task automatic finish_run();
      int total;
      wait_core(50);
      if (monitor.records.size() != 0 || !monitor.idle()) begin
        error($sformatf("%0d readout records arrived that no readout asked for", monitor.records.size()));
      end

      // scan_out toggles with test_mode low, bits 0 to 3
      $display("SCAN_OUT toggles %0d %0d %0d %0d in %0d core cycles with test_mode low", scan_out_toggles[0],
               scan_out_toggles[1], scan_out_toggles[2], scan_out_toggles[3], scan_out_cycles);
      if (scan_out_errors != 0) begin
        error($sformatf("scan_out was not 0 on %0d core cycles with test_mode low", scan_out_errors));
      end
      monitor.report();
      total = errors + monitor.errors + spi.errors;
      note($sformatf("%0d core cycles, %0d SPI transfers", core_cycles, spi.transfers));
      $display("FIGURE cycles %0d", core_cycles);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", total, test_name);
      end
    endtask

  endclass

  // Run

  initial begin
    background_traffic = 0;
    errors = 0;
    clocks_on = 0;
    scan_out_armed = 0;
    scan_out_sampled = 0;
    scan_out_last = 4'b0000;
    scan_out_cycles = 0;
    scan_out_errors = 0;
    for (int index = 0; index < 4; index++) begin
      scan_out_toggles[index] = 0;
    end
    core_cycles = 0;
    release_time = 0.0;
    readout_step = 16'h0000;
    readout_records = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = 4'h0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // The test_mode run holds test_mode high from power-on, so it starts with a reset in that mode
    test_mode = (test_name == "test_mode");
    core_launch = test_mode;
    monitor.core_clock_mode = test_mode;
    core_low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_high_ns = period_ns - core_low_ns;
    monitor.core_period_ns = period_ns;
    random = new(32'(seed) * 32'd2654435761 + 32'(test_name.len()) * 97 + 32'(test_name.getc(0)));
    for (int port = 0; port < PORTS; port++) begin
      model[port] = new(port);
      seen[port] = new(port);
      steps::pool_clear(port);
    end
    steps::reset_state();
    watchdog_ns = 3.0e6;

    steps::note($sformatf("test %s, core clock %0.3f ns, seed %0d", test_name, period_ns, seed));
    if (self_check(random, 200) != 0) begin
      steps::fatal("the reference model fails its own encoder and decoder check");
    end

    // Assert the power-on reset before the first clock edge. The design's assertions wait for its
    // release: from random starting values a reset synchronizer whose input starts low sees no
    // falling edge, so its output stays at its random value until the first clock edge, which
    // the assertions of the region behind it would sample.
    $assertoff;
    #(0.1);
    rst_n = 1'b0;
    clocks_on = 1;
    steps::wait_core(24);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    release_time = $realtime;
    $asserton;

    // Judge the output port from here on, once the power-on reset has acted on the output registers
    monitor.armed = 1;

    // Judge scan_out once reset has acted on the chain ends
    scan_out_armed = 1;

    // Every region's clock runs while its banks clear, and no port is ready yet
    #(100.0);
    steps::expect_status(9'h1F0, 9'h1FF, "STATUS during the bank clear after power-on");
    steps::wait_ready("power-on reset");
    steps::register_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID");

    case (test_name)
      "workload": steps::test_workload();
      "reset": steps::test_reset();
      "drops": steps::test_drops();
      "gating": steps::test_gating();
      "readout_traffic": steps::test_readout_traffic();
      "saturation": steps::test_saturation();
      "window": steps::test_window();
      "framing": steps::test_framing();
      "spi": steps::test_spi();
      "test_mode": steps::test_test_mode();
      "hit_maps": steps::test_hit_maps();
      "soft_reset": steps::test_soft_reset();
      default: steps::fatal({"unknown test ", test_name});
    endcase

    steps::finish_run();
    $finish;
  end

endmodule
