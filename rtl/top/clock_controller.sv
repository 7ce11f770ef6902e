// Gate status and output clocks

module clock_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,

  input  logic [3:0] partition_idle,
  input  logic       readout_enable,
  output logic [4:0] clock_running,

  output logic       out_phase,
  output logic       out_clk,
  output logic       out_div_clk
);

  logic [4:0] running_stage;
  logic       divider;
  logic       divider_fall;
  logic       reset_release;

  // Read the gate status through two registers, since it comes from across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_stage <= '0;
      clock_running <= '0;
    end else begin
      running_stage <= {readout_enable, ~partition_idle};
      clock_running <= running_stage;
    end
  end

  // Divide by two on the rising edge for out_clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // Raise out_div_clk once before out_clk starts, in the two cycles between core_rst_n and rst_n rising,
  // so that the output registers are clocked while still in reset. A simulation from random power-up
  // values applies their reset only when rst_n falls, which it need not do, and their clock is
  // otherwise stopped until out_clk has risen.
  assign reset_release = core_rst_n && !rst_n;

  // Sample it on the falling edge, so that out_div_clk follows out_clk by half a core period.
  // This register has no reset of its own, because a reset here would be a half-period recovery
  // path. Out of reset it follows the divider, which the reset holds at 0, within half a period.
  always_ff @(negedge clk) begin
    divider_fall <= divider || reset_release;
  end

  // The serializer steps its beats on the edges where out_clk falls
  assign out_phase = divider;

  // Select the core clock during scan
  clock_mux u_out_clk_mux (
    .func_clk  (divider),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (out_clk)
  );

  clock_mux u_out_div_clk_mux (
    .func_clk  (divider_fall),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (out_div_clk)
  );

endmodule
