// Output port serializer

module out_serializer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_phase,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_ready,

  output logic        busy,

  output logic [15:0] out_data,
  output logic        out_valid
);

  logic [1:0]  beat;
  logic [15:0] beat_data;
  logic        beat_valid;

  // Move to the next beat on the core edge where out_clk falls
  assign record_ready = out_phase && (beat == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat        <= '0;
      beat_data   <= '0;
      beat_valid  <= 1'b0;
    end else if (out_phase) begin
      if (record_valid) begin
        beat       <= beat + 2'd1;
        beat_data  <= record_data[63 - 16*beat -: 16];
        beat_valid <= 1'b1;
      end else begin
        beat_data  <= '0;
        beat_valid <= 1'b0;
      end
    end
  end

  // Busy until the output registers have moved past the last beat
  assign busy = beat_valid || out_valid;

  // Output registers on the core clock, taking one edge in two: the edge at which out_clk falls, so
  // that the pins change with out_clk's falling edge and hold for a whole out_clk period around the
  // rising edge on which the board samples them. They never change on an edge at which out_clk rises,
  // which the functional constraints' multicycle hold on the output port relies on and the
  // testbench asserts at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
    end else if (out_phase) begin
      out_data  <= beat_data;
      out_valid <= beat_valid;
    end
  end

endmodule
