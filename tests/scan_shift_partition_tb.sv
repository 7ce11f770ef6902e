// Partition scan shift testbench

`timescale 1ns/1ps

module scan_shift_partition_tb;

  localparam time PERIOD = 40ns;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic test_mode;
  logic scan_en;
  logic rst_n;
  logic core_rst_n;
  logic scan_in;
  logic scan_out;
  logic done;
  logic failed;
  logic cfg_port_enable;
  logic cfg_port_reset;
  logic cfg_gate_enable;
  logic [9:0] cfg_window;
  logic ro_req_valid;
  logic [1:0] ro_req_bank;
  logic [8:0] ro_req_word;
  logic [15:0] rx_data;
  logic rx_frame;
  logic ro_req_ready;
  logic ro_rsp_valid;
  logic [31:0] ro_rsp_data;
  logic sts_idle;
  logic sts_ready;
  logic sts_event;
  logic sts_drop;
  logic sts_skip;

  // Run the shift clock at 25 MHz, and rx_clk on a period of its own that the test clock mux must block
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #13ns rx_clk = ~rx_clk;

  // Hold the partition in shift mode with its resets as the top gives them in test mode.
  // The mode pins are variables, so that the simulator cannot fold them into the netlist.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    core_rst_n = 1'b1;
  end

  // Change every functional input at random on each falling edge
  always @(negedge core_clk) begin
    {cfg_port_enable, cfg_port_reset, cfg_gate_enable, cfg_window} <= 13'($urandom);
    {ro_req_valid, ro_req_bank, ro_req_word} <= 12'($urandom);
    {rx_frame, rx_data} <= 17'($urandom);
  end

  hist_partition dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_data         (rx_data),
    .rx_frame        (rx_frame),
    .cfg_port_enable (cfg_port_enable),
    .cfg_port_reset  (cfg_port_reset),
    .cfg_window      (cfg_window),
    .cfg_gate_enable (cfg_gate_enable),
    .ro_req_valid    (ro_req_valid),
    .ro_req_ready    (ro_req_ready),
    .ro_req_bank     (ro_req_bank),
    .ro_req_word     (ro_req_word),
    .ro_rsp_valid    (ro_rsp_valid),
    .ro_rsp_data     (ro_rsp_data),
    .sts_idle        (sts_idle),
    .sts_ready       (sts_ready),
    .sts_event       (sts_event),
    .sts_drop        (sts_drop),
    .sts_skip        (sts_skip),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_lane #(
    .PERIOD (PERIOD)
  ) u_lane (
    .clk      (core_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done),
    .failed   (failed)
  );

  initial begin
    $display("hist_partition: shift mode, test_mode=1 scan_en=1 rst_n=1 core_rst_n=1");
    #1ns;
    wait (done);
    $display("%0d passed, %0d failed", !failed, failed);
    $finish;
  end

endmodule
