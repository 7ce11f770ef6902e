// Gate status and output clocks

module clock_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [3:0] partition_idle,
  input  logic       readout_enable,
  output logic [4:0] clock_running,

  output logic       out_phase,
  output logic       out_clk
);

  logic [4:0] running_stage;
  logic       divider;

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

  // Divide by two on the rising edge for out_clk. The chip has no register on a divided or inverted
  // core clock: this one and the output registers take the rising edge of core_clk like every other.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // The serializer and the output registers step on the core edges where out_clk falls, the edges at
  // which the divider leaves 1
  assign out_phase = divider;

  // Select the core clock during scan
  clock_mux u_out_clk_mux (
    .func_clk  (divider),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (out_clk)
  );

endmodule
