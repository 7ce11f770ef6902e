// Chip scan shift testbench

`timescale 1ns/1ps

module scan_shift_chip_tb;

  localparam time PERIOD = 40ns;

  logic core_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic test_mode;
  logic scan_en;
  logic rst_n;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [3:0] done;
  logic [3:0] failed;
  logic shifting = 1'b0;
  int functional_errors = 0;
  logic [15:0] rx_data [4];
  logic [3:0] rx_frame;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic out_clk;
  logic [15:0] out_data;
  logic out_valid;

  // Run the shift clock at 25 MHz at the core_clk pad, and the rx clocks on periods of their
  // own that the test clock muxes must block
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #11ns rx_clk[0] = ~rx_clk[0];
  always #13ns rx_clk[1] = ~rx_clk[1];
  always #17ns rx_clk[2] = ~rx_clk[2];
  always #19ns rx_clk[3] = ~rx_clk[3];

  // Hold the mode pins through variables, so that the simulator cannot fold them into the netlist.
  // The chip starts in functional mode and enters shift mode on a falling edge, so that the lanes'
  // first rising edge is the first shift cycle after test_mode rises.
  localparam int FUNCTIONAL_CYCLES = 16;
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b1;
    repeat (FUNCTIONAL_CYCLES) @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shifting = 1'b1;
  end

  // Check that scan_out stays low on every cycle while test_mode is low
  always @(posedge core_clk) begin
    #(PERIOD / 4);
    if (!test_mode && scan_out !== 4'b0000) begin
      functional_errors++;
      if (functional_errors <= 5) begin
        $display("banister_hist: scan_out %b with test_mode low at %0t", scan_out, $time);
      end
    end
  end

  // Change every functional input pin at random on each falling edge
  always @(negedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      rx_data[port] <= 16'($urandom);
    end
    rx_frame <= 4'($urandom);
    {spi_sclk, spi_cs_n, spi_mosi} <= 3'($urandom);
  end

  banister_hist dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rx0_clk   (rx_clk[0]),
    .rx0_data  (rx_data[0]),
    .rx0_frame (rx_frame[0]),
    .rx1_clk   (rx_clk[1]),
    .rx1_data  (rx_data[1]),
    .rx1_frame (rx_frame[1]),
    .rx2_clk   (rx_clk[2]),
    .rx2_data  (rx_data[2]),
    .rx2_frame (rx_frame[2]),
    .rx3_clk   (rx_clk[3]),
    .rx3_data  (rx_data[3]),
    .rx3_frame (rx_frame[3]),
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

  // Shift all four chains at once, each with patterns of its own
  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    scan_shift_lane #(
      .INDEX  (chain),
      .PERIOD (PERIOD)
    ) u_lane (
      .clk      (core_clk && shifting),
      .scan_out (scan_out[chain]),
      .scan_in  (scan_in[chain]),
      .done     (done[chain]),
      .failed   (failed[chain])
    );
  end

  initial begin
    $display("banister_hist: %0d cycles in functional mode, then shift mode at the pads, test_mode=1 scan_en=1 rst_n=1",
             FUNCTIONAL_CYCLES);
    #1ns;
    wait (&done);

    // Leave test mode and check the scan outputs low again
    @(negedge core_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (FUNCTIONAL_CYCLES) @(negedge core_clk);
    $display("banister_hist: scan_out low in functional mode before and after shifting, %0d cycles wrong, %s",
             functional_errors, functional_errors == 0 ? "PASS" : "FAIL");
    $display("%0d passed, %0d failed", 4 - $countones(failed) + (functional_errors == 0),
             $countones(failed) + (functional_errors != 0));
    $finish;
  end

endmodule
