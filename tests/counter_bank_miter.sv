// Counter bank gating miter

module counter_bank_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        op_valid,
  input logic        op_clear,
  input logic [8:0]  op_word,
  input logic [3:0]  op_tot,
  input logic [31:0] sram_read_data
);

  logic        ref_ready, gated_ready, ref_rsp_valid, gated_rsp_valid;
  logic        ref_init_done, gated_init_done, ref_busy, gated_busy;
  logic [31:0] ref_rsp_data, gated_rsp_data;
  logic        ref_read_enable, gated_read_enable, ref_write_enable, gated_write_enable;
  logic [8:0]  ref_read_addr, gated_read_addr, ref_write_addr, gated_write_addr;
  logic [31:0] ref_write_data, gated_write_data;
  logic        started = 1'b0;
  logic        responded = 1'b0;

  counter_bank_reference u_reference (
    .clk, .rst_n, .op_valid, .op_clear, .op_word, .op_tot, .sram_read_data,
    .op_ready (ref_ready), .rsp_valid (ref_rsp_valid), .rsp_data (ref_rsp_data),
    .init_done (ref_init_done), .busy (ref_busy),
    .sram_read_enable (ref_read_enable), .sram_read_addr (ref_read_addr),
    .sram_write_enable (ref_write_enable), .sram_write_addr (ref_write_addr),
    .sram_write_data (ref_write_data)
  );

  counter_bank_gated u_gated (
    .clk, .rst_n, .op_valid, .op_clear, .op_word, .op_tot, .sram_read_data,
    .op_ready (gated_ready), .rsp_valid (gated_rsp_valid), .rsp_data (gated_rsp_data),
    .init_done (gated_init_done), .busy (gated_busy),
    .sram_read_enable (gated_read_enable), .sram_read_addr (gated_read_addr),
    .sram_write_enable (gated_write_enable), .sram_write_addr (gated_write_addr),
    .sram_write_data (gated_write_data)
  );

  // Reset in the first cycle, any inputs afterwards
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Hold rsp_data equal from the first response on
  always_ff @(posedge clk) if (ref_rsp_valid) responded <= 1'b1;

  // Compare every output, and the SRAM pins while enabled
  always_comb if (started) begin
    assert (ref_ready == gated_ready);
    assert (ref_init_done == gated_init_done);
    assert (ref_busy == gated_busy);
    assert (ref_rsp_valid == gated_rsp_valid);
    if (responded) assert (ref_rsp_data == gated_rsp_data);
    assert (ref_read_enable == gated_read_enable);
    if (ref_read_enable) assert (ref_read_addr == gated_read_addr);
    assert (ref_write_enable == gated_write_enable);
    if (ref_write_enable) assert (ref_write_addr == gated_write_addr);
    if (ref_write_enable) assert (ref_write_data == gated_write_data);
  end

endmodule
