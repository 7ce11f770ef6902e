// Output port monitor

module out_monitor (
  input logic        core_clk,
  input logic        rst_n,
  input logic        out_clk,
  input logic [15:0] out_data,
  input logic        out_valid
);

  // set by the bench once the first reset has acted
  bit armed;
  real core_period_ns;

  // set while test_mode replaces the divided out_clk by core_clk
  bit core_clock_mode;

  logic [63:0] records[$];
  int beats;
  logic [63:0] assembling;
  int cut_records;
  int errors;
  longint out_edges;

  realtime last_out_rise;
  realtime last_core_fall;
  int rises_since_reset;
  int core_cycles_in_reset;
  int core_cycles_running;
  bit reset_fell;

  // set by the bench at READOUT.START; the trailer or a reset closes it
  bit readout_open;
  int readout_words;
  realtime first_word_time;
  realtime last_word_time;

  // Phase check. The zero-delay simulations of the RTL and of the netlists put a change and its out_clk
  // edge in the same time step; the tolerance only covers their order, and it stays far below the
  // 4.35 ns and 8.695 ns by which a moved phase misses the falling edge.
  real phase_tolerance_ns;
  realtime last_out_fall;
  realtime change_time;
  realtime change_last;
  bit change_pending;
  longint phase_checks;
  longint phase_misses;
  longint words_taken;
  longint idle_rises;

  initial begin
    armed = 0;
    core_period_ns = 8.695;
    core_clock_mode = 0;
    beats = 0;
    assembling = 64'h0;
    cut_records = 0;
    errors = 0;
    out_edges = 0;
    last_out_rise = 0.0;
    last_core_fall = 0.0;
    rises_since_reset = 0;
    core_cycles_in_reset = 0;
    core_cycles_running = 0;
    reset_fell = 0;
    readout_open = 0;
    readout_words = 0;
    first_word_time = 0.0;
    last_word_time = 0.0;
    phase_tolerance_ns = 1.0;
    last_out_fall = 0.0;
    change_time = 0.0;
    change_last = 0.0;
    change_pending = 0;
    phase_checks = 0;
    phase_misses = 0;
    words_taken = 0;
    idle_rises = 0;
  end

  function void complain(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0.3f ns output port: %s", $realtime, message);
    end
  endfunction

  // Check the reset state and that out_clk keeps running
  always @(negedge core_clk) begin
    last_core_fall = $realtime;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      core_cycles_in_reset++;
      core_cycles_running = 0;
      // Judge the power-on reset too, once it has had time to reach every output register from any starting value
      if ((armed && core_cycles_in_reset > 4) || (reset_fell && core_cycles_in_reset > 8)) begin
        if (out_clk !== 1'b0 && !core_clock_mode) begin
          complain("out_clk is not low in reset");
        end
        if (out_valid !== 1'b0) begin
          complain("out_valid is not low in reset");
        end
        if (out_data !== 16'h0000) begin
          complain($sformatf("out_data is %h in reset", out_data));
        end
      end
    end else begin
      core_cycles_in_reset = 0;
      core_cycles_running++;
      if (armed && core_cycles_running > 16 && $realtime - last_out_rise > 2.5 * core_period_ns) begin
        complain("out_clk has stopped out of reset");
      end
    end
  end

  // Sample on the rising edge of out_clk
  always @(posedge out_clk) begin
    if (armed && rst_n) begin
      if (core_clk !== 1'b1 || $realtime - last_core_fall > 0.5 * core_period_ns + 0.5) begin
        complain("out_clk did not rise with core_clk");
      end
      if (rises_since_reset > 0 && !core_clock_mode && ($realtime - last_out_rise < 2.0 * core_period_ns - 0.1
                                                        || $realtime - last_out_rise > 2.0 * core_period_ns + 0.1)) begin
        complain($sformatf("out_clk period %0.3f ns", $realtime - last_out_rise));
      end
      if (out_valid === 1'b1) begin
        if (!readout_open) begin
          complain($sformatf("out_valid high with word %h and no readout open", out_data));
        end
        if (readout_words == 0) begin
          first_word_time = $realtime;
        end
        last_word_time = $realtime;
        readout_words++;
        assembling = {assembling[47:0], out_data};
        beats++;
        words_taken++;
        if (beats == 4) begin
          records.push_back(assembling);
          beats = 0;
          // the trailer ends the readout
          if (assembling[63:60] == 4'hF) begin
            readout_open = 0;
          end
        end
      end else if (out_valid !== 1'b0 || out_data !== 16'h0000) begin
        complain($sformatf("out_data %h with out_valid %b", out_data, out_valid));
      end else begin
        idle_rises++;
      end
      out_edges++;
      rises_since_reset++;
    end
    if (change_pending) begin
      judge_change();
    end
    last_out_rise = $realtime;
  end

  // Judge the pending change of out_data or out_valid once it is known whether a falling edge of out_clk came
  // within the tolerance of it, before or after. Changes within the tolerance of each other, as the bits of a
  // netlist's output registers make in one time step, are judged as one.
  function void judge_change();
    real from_fall;
    from_fall = distance(change_time, last_out_fall);
    if (distance(change_last, last_out_fall) > from_fall) begin
      from_fall = distance(change_last, last_out_fall);
    end
    if (from_fall <= phase_tolerance_ns) begin
      change_pending = 0;
    end else if ($realtime - change_time > phase_tolerance_ns) begin
      change_pending = 0;
      phase_misses++;
      complain($sformatf("PHASE out_data or out_valid changed at %0.3f ns, %0.3f ns after out_clk rose, not with a falling edge of out_clk (tolerance %0.3f ns)",
                         change_time, change_time - last_out_rise, phase_tolerance_ns));
    end
  endfunction

  function real distance(realtime first, realtime second);
    return (first > second) ? first - second : second - first;
  endfunction

  always @(negedge out_clk) begin
    last_out_fall = $realtime;
    if (change_pending) begin
      judge_change();
    end
  end

  // Data and valid change only with a falling edge of out_clk, one core period before and after the rising
  // edges on which the board samples them
  always @(out_data or out_valid) begin
    if (phase_armed()) begin
      if (change_pending) begin
        judge_change();
      end
      phase_checks++;
      change_last = $realtime;
      if (!change_pending) begin
        change_time = $realtime;
        change_pending = 1;
      end
      judge_change();
    end
  end

  function bit phase_armed();
    return armed && rst_n === 1'b1 && !core_clock_mode;
  endfunction

  // In test mode out_clk is core_clk itself, so it must follow every edge of core_clk
  always @(core_clk) begin
    if (armed && rst_n && core_clock_mode) begin
      #(0.2);
      if (out_clk !== core_clk) begin
        complain($sformatf("out_clk is %b 0.2 ns after core_clk went to %b in test mode", out_clk, core_clk));
      end
    end
  end

  // Start the period check afresh when the output clock changes source
  function void set_core_clock_mode(bit enable);
    if (change_pending) begin
      judge_change();
    end
    change_pending = 0;
    core_clock_mode = enable;
    rises_since_reset = 0;
  endfunction

  // A reset ends the record being sent and closes the readout
  always @(negedge rst_n) begin
    reset_fell = 1;
    if (change_pending) begin
      judge_change();
    end
    change_pending = 0;
    rises_since_reset = 0;
    readout_open = 0;
    if (beats != 0) begin
      cut_records++;
    end
    beats = 0;
  end

  // Open a readout, with the times of its first and last words taken afresh
  function void open_readout();
    readout_open = 1;
    readout_words = 0;
  endfunction

  // Print what the phase check saw; words with no change checked mean that it was never armed
  function void report();
    if (change_pending) begin
      judge_change();
    end
    if (change_pending) begin
      phase_misses++;
      complain($sformatf("PHASE out_data or out_valid changed at %0.3f ns with no falling edge of out_clk after it",
                         change_time));
      change_pending = 0;
    end
    $display("OUT_PHASE %0d changes of out_data or out_valid checked against out_clk's falling edge, %0d missed, tolerance %0.3f ns; %0d words and %0d idle cycles taken at its rising edge",
             phase_checks, phase_misses, phase_tolerance_ns, words_taken, idle_rises);
    if (armed && words_taken != 0 && phase_checks == 0) begin
      complain($sformatf("%0d words taken but no change of out_data or out_valid checked for its phase", words_taken));
    end
  endfunction

  function bit idle();
    return beats == 0;
  endfunction

endmodule
