// Scan shift driver and checker for one chain

`timescale 1ns/1ps

module scan_shift_lane #(
  parameter int  INDEX  = -1,
  parameter time PERIOD = 40ns
) (
  input  logic clk,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic failed
);

  string name;
  int length;
  int invert;
  int seed;
  int state;
  int total;
  int mismatches;
  int unknowns;
  int segment_errors;
  int segment_end[4];
  string segment_name[4];
  bit stimulus[];
  logic response[];

  function automatic int plusarg(string key, int fallback);
    int value;
    string full;
    if (INDEX < 0) begin
      full = {key, "=%d"};
    end else begin
      full = $sformatf("%s%0d=%%d", key, INDEX);
    end
    if ($value$plusargs(full, value)) begin
      return value;
    end
    return fallback;
  endfunction

  // Find the delay at which the random pattern comes out, for the report
  function automatic int matching_delay();
    bit aligned;
    for (int delay = 0; delay <= 2 * length; delay++) begin
      aligned = 1;
      for (int n = segment_end[1] + delay; n < segment_end[2] + delay && n < total; n++) begin
        if (response[n] !== (stimulus[n - delay] ^ invert[0])) begin
          aligned = 0;
        end
      end
      if (aligned) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;
    if (INDEX < 0) begin
      name = "chain";
    end else begin
      name = $sformatf("chain %0d", INDEX);
    end
    length = plusarg("length", 0);
    invert = plusarg("invert", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed = seed * 7919 + INDEX + 1;

    // Refuse to run without a traced length
    if (length <= 0) begin
      $display("%s: no chain length given, FAIL", name);
      failed = 1'b1;
      done = 1'b1;
    end else begin

      // Build the patterns: 0101, 0011, random, then a random flush that is not compared
      segment_name = '{"0101 pattern", "0011 pattern", "random pattern", "flush"};
      segment_end[0] = length;
      segment_end[1] = 2 * length;
      segment_end[2] = 4 * length;
      segment_end[3] = 5 * length;
      total = segment_end[3];
      stimulus = new[total];
      response = new[total];
      state = seed;
      void'($urandom(state));
      for (int n = 0; n < total; n++) begin
        if (n < segment_end[0]) begin
          stimulus[n] = n % 2;
        end else if (n < segment_end[1]) begin
          stimulus[n] = (n / 2) % 2;
        end else begin
          stimulus[n] = $urandom % 2;
        end
      end
      $display("%s: shifting %0d bits through %0d cycles of chain, seed %0d", name, total, length, seed);

      // Read scan_out a quarter period after each rising edge, drive scan_in on the falling edge
      mismatches = 0;
      unknowns = 0;
      segment_errors = 0;
      for (int n = 0; n < total; n++) begin
        @(posedge clk);
        #(PERIOD / 4);
        response[n] = scan_out;
        if (n >= length) begin
          if (scan_out !== 1'b0 && scan_out !== 1'b1) begin
            unknowns++;
            segment_errors++;
            if (unknowns <= 5) begin
              $display("%s: cycle %0d: scan_out is %b", name, n, scan_out);
            end
          end else if (scan_out !== (stimulus[n - length] ^ invert[0])) begin
            mismatches++;
            segment_errors++;
            if (mismatches <= 5) begin
              $display("%s: cycle %0d: scan_out %b, bit %0d went in as %b", name, n, scan_out,
                       n - length, stimulus[n - length]);
            end
          end
          for (int s = 0; s < 3; s++) begin
            if (n - length == segment_end[s] - 1) begin
              $display("%s: %s out, %0d bits, %0d wrong", name, segment_name[s],
                       segment_end[s] - (s == 0 ? 0 : segment_end[s - 1]), segment_errors);
              segment_errors = 0;
            end
          end
        end
        #(PERIOD / 4);
        scan_in = stimulus[n];
      end

      // Report the chain
      failed = mismatches != 0 || unknowns != 0;
      if (failed) begin
        int delay;
        delay = matching_delay();
        if (delay < 0) begin
          $display("%s: the random pattern does not come out at any delay up to %0d cycles", name, 2 * length);
        end else begin
          $display("%s: the random pattern comes out after %0d cycles, not %0d", name, delay, length);
        end
      end
      $display("%s: length %0d, %0d bits compared, %0d mismatches, %0d unknown, %s", name, length,
               total - length, mismatches, unknowns, failed ? "FAIL" : "PASS");
      done = 1'b1;
    end
  end

endmodule
