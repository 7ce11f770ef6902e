// Status counter testbench

`timescale 1ns/1ps

module status_counters_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int PORTS = 4;
  localparam int KINDS = 3;
  localparam logic [15:0] LIMIT = 16'hFFFF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [PORTS-1:0]       event_pulse;
  logic [PORTS-1:0]       drop_pulse;
  logic [PORTS-1:0]       skip_pulse;
  logic [PORTS-1:0]       clear_events;
  logic [PORTS-1:0]       clear_drops;
  logic [PORTS-1:0]       clear_skips;
  logic [PORTS-1:0][15:0] events;
  logic [PORTS-1:0][15:0] drops;
  logic [PORTS-1:0][15:0] skips;

  always #(PERIOD_NS / 2.0) clk = !clk;

  status_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .event_pulse  (event_pulse),
    .drop_pulse   (drop_pulse),
    .skip_pulse   (skip_pulse),
    .clear_events (clear_events),
    .clear_drops  (clear_drops),
    .clear_skips  (clear_skips),
    .events       (events),
    .drops        (drops),
    .skips        (skips)
  );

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

  // Each counter's pulse and clear, by kind (0 events, 1 drops, 2 skips)
  logic [KINDS-1:0][PORTS-1:0] pulse;
  logic [KINDS-1:0][PORTS-1:0] clear;

  assign event_pulse  = pulse[0];
  assign drop_pulse   = pulse[1];
  assign skip_pulse   = pulse[2];
  assign clear_events = clear[0];
  assign clear_drops  = clear[1];
  assign clear_skips  = clear[2];

  function automatic logic [15:0] value_of(input int kind, input int port);
    case (kind)
      0: return events[port];
      1: return drops[port];
      default: return skips[port];
    endcase
  endfunction

  function automatic string name_of(input int kind, input int port);
    case (kind)
      0: return $sformatf("EVENTS%0d", port);
      1: return $sformatf("DROPS%0d", port);
      default: return $sformatf("SKIPS%0d", port);
    endcase
  endfunction

  // Model of every counter, updated on the edge that the design sees
  int expected[KINDS][PORTS];
  int mismatches = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (clear[kind][port]) begin
            expected[kind][port] = pulse[kind][port] ? 1 : 0;
          end else if (pulse[kind][port] && expected[kind][port] != int'(LIMIT)) begin
            expected[kind][port]++;
          end
        end
      end
    end
  end

  // Compare after every edge
  always @(negedge clk) begin
    if (rst_n) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (value_of(kind, port) !== 16'(expected[kind][port])) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("ERROR %s reads 0x%04h, expected 0x%04h at %0.1f ns", name_of(kind, port),
                       value_of(kind, port), 16'(expected[kind][port]), $realtime);
            end
          end
        end
      end
    end
  end

  // Drive pulses and clears half a period before the edge that takes them
  task automatic drive(input logic [KINDS-1:0][PORTS-1:0] pulses, input logic [KINDS-1:0][PORTS-1:0] clears);
    @(negedge clk);
    pulse = pulses;
    clear = clears;
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    pulse = '0;
    clear = '0;
  endtask

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 600000.0);
    $display("FAIL watchdog expired");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int checked;
    logic [KINDS-1:0][PORTS-1:0] some;

    pulse = '0;
    clear = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int port = 0; port < PORTS; port++) begin
        expected[kind][port] = 0;
      end
    end

    $display("-- reset");
    repeat (3) @(posedge clk);
    @(negedge clk);
    check(events == '0 && drops == '0 && skips == '0, "every counter reads zero in reset");
    rst_n = 1'b1;

    // Count each counter by its own stride, so that a pulse on the wrong counter shows
    $display("-- counting below the limit");
    for (int step = 0; step < 300; step++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int port = 0; port < PORTS; port++) begin
          some[kind][port] = ((step % (kind * PORTS + port + 2)) == 0);
        end
      end
      drive(some, '0);
    end
    check(mismatches == 0, "each counter counts its own pulses");

    $display("-- a clear meets a pulse");
    drive('1, '1);
    check(mismatches == 0 && events == {PORTS{16'd1}} && drops == {PORTS{16'd1}} && skips == {PORTS{16'd1}},
          "a clear in the cycle of a pulse leaves 1");
    drive('0, '1);
    check(mismatches == 0 && events == '0 && drops == '0 && skips == '0, "a clear alone leaves 0");

    // Every counter to its limit in 65,535 cycles, then past it
    $display("-- every counter to 0xFFFF");
    for (int count = 0; count < int'(LIMIT) + 4; count++) begin
      drive('1, '0);
      if (count == int'(LIMIT) - 4) begin
        $display("counters at 0x%04h", drops[0]);
      end
    end
    checked = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (value_of(kind, port) == LIMIT) begin
          checked++;
        end else begin
          $display("ERROR %s stopped at 0x%04h", name_of(kind, port), value_of(kind, port));
        end
      end
    end
    check(checked == KINDS * PORTS, "every counter stops at 0xFFFF");
    repeat (20) drive('1, '0);
    check(mismatches == 0 && events == {PORTS{LIMIT}} && drops == {PORTS{LIMIT}} && skips == {PORTS{LIMIT}},
          "pulses at the limit leave 0xFFFF");

    $display("-- clears from the limit, one counter at a time");
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int port = 0; port < PORTS; port++) begin
        some = '0;
        some[kind][port] = 1'b1;
        drive('0, some);
      end
    end
    check(mismatches == 0 && events == '0 && drops == '0 && skips == '0, "every counter clears from 0xFFFF");

    check(mismatches == 0, "every counter matches the model after every edge");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
