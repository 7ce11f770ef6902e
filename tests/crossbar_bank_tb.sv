// Crossbar and counter bank testbench

`timescale 1ns/1ps

module crossbar_bank_tb #(
  parameter int DECODERS = 2
);

  localparam int LANES = 2 * DECODERS;
  localparam int BANKS = 4;
  localparam int SPREAD_LANES = (LANES < BANKS) ? LANES : BANKS;
  localparam int PIXELS = 2048;
  localparam real PERIOD_NS = 8.695;
  localparam int INIT_CYCLES_MAX = 600;
  localparam int MEASURE_CYCLES = 2000;
  localparam int SATURATE_HITS = 4200;
  localparam logic [11:0] COUNT_MAX = 12'hFFF;

  typedef enum int {
    IDLE,
    SPREAD_RANDOM,
    SPREAD_FULL,
    ONE_BANK,
    SAME_PIXEL,
    FEW_PIXELS,
    SATURATE
  } mode_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][10:0] lane_index;
  logic [LANES-1:0][3:0]  lane_tot;
  logic [LANES-1:0]       lane_ready;
  logic                   ro_valid;
  logic [1:0]             ro_bank;
  logic [8:0]             ro_word;
  logic                   ro_ready;
  logic [3:0]             bank_valid;
  logic [3:0]             bank_clear;
  logic [3:0][8:0]        bank_word;
  logic [3:0][3:0]        bank_tot;
  logic [3:0]             bank_ready;
  logic                   crossbar_busy;
  logic [3:0]             rsp_valid;
  logic [3:0][31:0]       rsp_data;
  logic [3:0]             init_done;
  logic [3:0]             bank_busy;

  always #(PERIOD_NS / 2.0) clk = !clk;

  hit_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_index (lane_index),
    .lane_tot   (lane_tot),
    .lane_ready (lane_ready),
    .ro_valid   (ro_valid),
    .ro_bank    (ro_bank),
    .ro_word    (ro_word),
    .ro_ready   (ro_ready),
    .bank_valid (bank_valid),
    .bank_clear (bank_clear),
    .bank_word  (bank_word),
    .bank_tot   (bank_tot),
    .bank_ready (bank_ready),
    .busy       (crossbar_busy)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    counter_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .op_valid  (bank_valid[bank]),
      .op_clear  (bank_clear[bank]),
      .op_word   (bank_word[bank]),
      .op_tot    (bank_tot[bank]),
      .op_ready  (bank_ready[bank]),
      .rsp_valid (rsp_valid[bank]),
      .rsp_data  (rsp_data[bank]),
      .init_done (init_done[bank]),
      .busy      (bank_busy[bank])
    );
  end

  // Check bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Model the hits as the lanes offer them and the words in bank arrival order
  int unsigned    offered_count[PIXELS];
  int unsigned    offered_sum[PIXELS];
  int unsigned    returned_count[PIXELS];
  int unsigned    returned_sum[PIXELS];
  logic [31:0]    arrival_word[PIXELS];
  logic [31:0]    expected_data[BANKS][$];
  int             expected_pixel[BANKS][$];

  function automatic logic [31:0] add_hit(input logic [31:0] word, input logic [3:0] tot);
    if (word[31:20] == COUNT_MAX) begin
      return word;
    end
    return {word[31:20] + 12'd1, word[19:0] + 20'(tot)};
  endfunction

  // Traffic state
  mode_t       mode = IDLE;
  int          cycle = 0;
  int          lane_sequence[LANES];
  int          lane_taken[LANES];
  int          few_pixel[3];
  int          same_pixel = 0;
  int          saturate_pixel = 0;
  int          saturate_left = 0;
  int unsigned saturate_sum = 0;
  int          saturate_counted = 0;
  int          ro_queue[$];
  int          ro_random_percent = 0;
  int unsigned hits_offered = 0;
  int unsigned hits_arrived = 0;
  int unsigned clears_issued = 0;
  int unsigned clears_returned = 0;
  int          protocol_errors = 0;
  int          response_errors = 0;
  bit          measuring = 1'b0;
  int          measure_updates = 0;
  int          measure_cycles = 0;

  // Pick the next hit for a lane
  task automatic next_hit(input int lane, output bit valid, output logic [10:0] index, output logic [3:0] tot);
    valid = 1'b0;
    index = '0;
    tot   = 4'($urandom);
    case (mode)
      SPREAD_RANDOM: begin
        valid = ($urandom % 100) < 80;
        index = 11'($urandom);
      end
      SPREAD_FULL: begin
        valid = (lane < SPREAD_LANES);
        index = {9'($urandom), 2'((lane + lane_sequence[lane]) % BANKS)};
      end
      ONE_BANK: begin
        valid = 1'b1;
        index = {9'($urandom), 2'd2};
      end
      SAME_PIXEL: begin
        valid = 1'b1;
        index = 11'(same_pixel);
      end
      FEW_PIXELS: begin
        valid = ($urandom % 100) < 60;
        index = 11'(few_pixel[$urandom % 3]);
      end
      SATURATE: begin
        if (lane == 0) begin
          valid = (saturate_left > 0);
          index = 11'(saturate_pixel);
        end else begin
          valid = ($urandom % 100) < 70;
          index = 11'($urandom);
          if (index == 11'(saturate_pixel)) begin
            index = index + 11'd4;
          end
        end
      end
      default: begin
        valid = 1'b0;
      end
    endcase
  endtask

  // Drive the lanes like decoders, holding a hit until the crossbar takes it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      lane_valid <= '0;
      lane_index <= '0;
      lane_tot   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit          valid;
        logic [10:0] index;
        logic [3:0]  tot;
        if (lane_valid[lane] && lane_ready[lane]) begin
          offered_count[lane_index[lane]] += 1;
          offered_sum[lane_index[lane]] += lane_tot[lane];
          hits_offered++;
          lane_sequence[lane]++;
          if (measuring) begin
            lane_taken[lane]++;
          end
          if (mode == SATURATE && lane == 0) begin
            saturate_left--;
            if (saturate_counted < int'(COUNT_MAX)) begin
              saturate_counted++;
              saturate_sum += lane_tot[lane];
            end
          end
        end
        if (!lane_valid[lane] || lane_ready[lane]) begin
          next_hit(lane, valid, index, tot);
          lane_valid[lane] <= valid;
          lane_index[lane] <= index;
          lane_tot[lane]   <= tot;
        end
      end
    end
  end

  // Drive the readout source from its queue, with random extra requests in some modes
  always @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_bank  <= '0;
      ro_word  <= '0;
    end else begin
      if (ro_random_percent > 0 && ($urandom % 100) < ro_random_percent) begin
        if (mode == FEW_PIXELS) begin
          ro_queue.push_back(few_pixel[$urandom % 3]);
        end else begin
          ro_queue.push_back(int'($urandom % PIXELS));
        end
      end
      if (!ro_valid || ro_ready) begin
        if (ro_queue.size() > 0) begin
          int pixel;
          pixel = ro_queue.pop_front();
          ro_valid <= 1'b1;
          ro_bank  <= 2'(pixel);
          ro_word  <= 9'(pixel >> 2);
        end else begin
          ro_valid <= 1'b0;
        end
      end
    end
  end

  // Follow every operation into the banks and every response out of them
  always @(posedge clk) begin
    if (rst_n) begin
      if (ro_ready && !ro_valid) begin
        protocol_errors++;
        $display("ERROR ro_ready without ro_valid at cycle %0d", cycle);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        int pixel;
        pixel = int'({bank_word[bank], 2'(bank)});
        if (bank_valid[bank] && !bank_ready[bank]) begin
          protocol_errors++;
          $display("ERROR bank %0d given an operation while not ready at cycle %0d", bank, cycle);
        end
        if (bank_valid[bank] && bank_ready[bank]) begin
          if (bank_clear[bank]) begin
            expected_data[bank].push_back(arrival_word[pixel]);
            expected_pixel[bank].push_back(pixel);
            arrival_word[pixel] = '0;
            clears_issued++;
          end else begin
            arrival_word[pixel] = add_hit(arrival_word[pixel], bank_tot[bank]);
            hits_arrived++;
            if (measuring) begin
              measure_updates++;
            end
          end
        end
        if (rsp_valid[bank]) begin
          if (expected_data[bank].size() == 0) begin
            response_errors++;
            $display("ERROR bank %0d response with no read-and-clear at cycle %0d", bank, cycle);
          end else begin
            logic [31:0] expected;
            int          expected_at;
            expected    = expected_data[bank].pop_front();
            expected_at = expected_pixel[bank].pop_front();
            returned_count[expected_at] += rsp_data[bank][31:20];
            returned_sum[expected_at] += rsp_data[bank][19:0];
            clears_returned++;
            if (rsp_data[bank] !== expected) begin
              response_errors++;
              if (response_errors <= 10) begin
                $display("ERROR pixel %0d read %08h, expected %08h at cycle %0d",
                         expected_at, rsp_data[bank], expected, cycle);
              end
            end
          end
        end
      end
      if (measuring) begin
        measure_cycles++;
      end
    end
  end

  // Wait until every hit has reached a bank and every bank is empty
  task automatic wait_quiet();
    int guard;
    guard = 0;
    mode = IDLE;
    ro_random_percent = 0;
    while ((lane_valid != '0 || ro_valid || ro_queue.size() > 0 || crossbar_busy || bank_busy != '0
            || hits_arrived != hits_offered || clears_returned != clears_issued) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
    check(guard < 100000, "traffic drains");
  endtask

  // Read and clear every word, then compare with the offered hits
  task automatic drain_and_compare(input string phase, input bit compare_offered);
    int mismatches;
    int unsigned errors_before;
    $display("-- %s: reading every word", phase);
    errors_before = response_errors;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      ro_queue.push_back(pixel);
    end
    wait_quiet();
    check(response_errors == errors_before, {phase, ": every read-and-clear returns the word in arrival order"});
    mismatches = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (arrival_word[pixel] != '0) begin
        mismatches++;
      end
    end
    check(mismatches == 0, {phase, ": model words are clear after the readout"});
    if (compare_offered) begin
      mismatches = 0;
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        if (returned_count[pixel] != offered_count[pixel] || returned_sum[pixel] != offered_sum[pixel]) begin
          if (mismatches < 10) begin
            $display("ERROR pixel %0d returned %0d hits sum %0d, offered %0d hits sum %0d", pixel,
                     returned_count[pixel], returned_sum[pixel], offered_count[pixel], offered_sum[pixel]);
          end
          mismatches++;
        end
      end
      check(mismatches == 0, {phase, ": every offered hit is counted once in its pixel"});
    end
  endtask

  task automatic clear_totals();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      offered_count[pixel]  = 0;
      offered_sum[pixel]    = 0;
      returned_count[pixel] = 0;
      returned_sum[pixel]   = 0;
    end
  endtask

  task automatic run_mode(input mode_t next_mode, input int cycles);
    mode = next_mode;
    repeat (cycles) @(posedge clk);
  endtask

  // Count updates over a window of steady traffic
  task automatic measure(input mode_t next_mode, output real per_cycle, output int lane_spread);
    int low;
    int high;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sequence[lane] = 0;
    end
    mode = next_mode;
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane] = 0;
    end
    measure_updates = 0;
    measure_cycles = 0;
    measuring = 1'b1;
    repeat (MEASURE_CYCLES) @(posedge clk);
    measuring = 1'b0;
    per_cycle = real'(measure_updates) / real'(measure_cycles);
    low = lane_taken[0];
    high = lane_taken[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_taken[lane] < low) begin
        low = lane_taken[lane];
      end
      if (lane_taken[lane] > high) begin
        high = lane_taken[lane];
      end
    end
    lane_spread = high - low;
  endtask

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 400000.0);
    $display("FAIL watchdog expired at cycle %0d", cycle);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int          init_cycles;
    bit          refused;
    real         updates_per_cycle;
    real         one_bank_per_cycle;
    int          lane_spread;
    logic [31:0] saturated_word;

    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      arrival_word[pixel] = '0;
    end

    // Release reset and wait for the banks to clear themselves
    $display("-- reset and bank clearing");
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    init_cycles = 0;
    refused = 1'b1;
    while (init_done != 4'hF && init_cycles < INIT_CYCLES_MAX) begin
      @(posedge clk);
      if ((bank_ready & ~init_done) != '0) begin
        refused = 1'b0;
      end
      init_cycles++;
    end
    $display("banks clear after %0d cycles", init_cycles);
    check(init_done == 4'hF && init_cycles >= 512, "banks clear every word after reset");
    check(refused, "banks refuse operations while clearing");
    drain_and_compare("after reset", 1'b1);
    clear_totals();

    $display("-- random hits spread over the banks");
    run_mode(SPREAD_RANDOM, 6000);
    wait_quiet();
    check(protocol_errors == 0, "no operation is given to a bank that is not ready");
    drain_and_compare("spread", 1'b1);
    clear_totals();

    $display("-- %0d lanes on %0d banks every cycle", SPREAD_LANES, SPREAD_LANES);
    measure(SPREAD_FULL, updates_per_cycle, lane_spread);
    wait_quiet();
    $display("%0d updates in %0d cycles", measure_updates, measure_cycles);
    $display("FIGURE updates_per_cycle %0.3f", updates_per_cycle);
    check(updates_per_cycle >= real'(SPREAD_LANES), $sformatf("%0d updates per cycle with spread hits", SPREAD_LANES));
    drain_and_compare("full rate", 1'b1);
    clear_totals();

    $display("-- every hit on one bank");
    measure(ONE_BANK, one_bank_per_cycle, lane_spread);
    wait_quiet();
    $display("one bank: %0.3f updates per cycle, lane shares differ by %0d", one_bank_per_cycle, lane_spread);
    $display("FIGURE one_bank_updates_per_cycle %0.3f", one_bank_per_cycle);
    check(one_bank_per_cycle >= 1.0, "one update per cycle on a single bank");
    check(lane_spread <= 1, "round-robin shares one bank evenly");
    drain_and_compare("one bank", 1'b1);
    clear_totals();

    $display("-- one pixel from every lane, back to back");
    same_pixel = int'($urandom % PIXELS);
    run_mode(SAME_PIXEL, 800);
    wait_quiet();
    drain_and_compare("same pixel", 1'b1);
    clear_totals();

    $display("-- three pixels of one bank with read-and-clears between the hits");
    few_pixel[0] = int'($urandom % PIXELS) & ~3;
    few_pixel[1] = (few_pixel[0] + 4) % PIXELS;
    few_pixel[2] = (few_pixel[0] + 8) % PIXELS;
    ro_random_percent = 15;
    run_mode(FEW_PIXELS, 8000);
    wait_quiet();
    drain_and_compare("few pixels", 1'b1);
    clear_totals();

    $display("-- random read-and-clears during spread hits");
    ro_random_percent = 10;
    run_mode(SPREAD_RANDOM, 6000);
    wait_quiet();
    drain_and_compare("readout during hits", 1'b1);
    clear_totals();

    $display("-- saturation");
    saturate_pixel = int'($urandom % PIXELS);
    saturate_left = SATURATE_HITS;
    saturate_sum = 0;
    saturate_counted = 0;
    mode = SATURATE;
    while (saturate_left > 0) begin
      @(posedge clk);
    end
    wait_quiet();
    saturated_word = arrival_word[saturate_pixel];
    check(saturated_word[31:20] == COUNT_MAX && saturated_word[19:0] == 20'(saturate_sum),
          "model count stops at 4095 with the sum of the first 4095 ToTs");
    drain_and_compare("saturation", 1'b0);
    $display("pixel %0d returned count %0d sum %0d, sum of the first 4095 ToTs %0d",
             saturate_pixel, returned_count[saturate_pixel], returned_sum[saturate_pixel], saturate_sum);
    check(returned_count[saturate_pixel] == COUNT_MAX && returned_sum[saturate_pixel] == saturate_sum,
          "saturated word reads 4095 hits with the sum frozen");
    clear_totals();
    drain_and_compare("after saturation", 1'b1);
    clear_totals();

    check(protocol_errors == 0, "no protocol error in any phase");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
