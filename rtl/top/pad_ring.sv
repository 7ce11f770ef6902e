// Chip pad ring

module pad_ring (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        rx0_clk,
  input  logic [15:0] rx0_data,
  input  logic        rx0_frame,
  input  logic        rx1_clk,
  input  logic [15:0] rx1_data,
  input  logic        rx1_frame,
  input  logic        rx2_clk,
  input  logic [15:0] rx2_data,
  input  logic        rx2_frame,
  input  logic        rx3_clk,
  input  logic [15:0] rx3_data,
  input  logic        rx3_frame,

  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_valid,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  output logic        core_clk_core,
  output logic        rst_n_core,

  output logic        rx0_clk_core,
  output logic [15:0] rx0_data_core,
  output logic        rx0_frame_core,
  output logic        rx1_clk_core,
  output logic [15:0] rx1_data_core,
  output logic        rx1_frame_core,
  output logic        rx2_clk_core,
  output logic [15:0] rx2_data_core,
  output logic        rx2_frame_core,
  output logic        rx3_clk_core,
  output logic [15:0] rx3_data_core,
  output logic        rx3_frame_core,

  input  logic        out_clk_core,
  input  logic [15:0] out_data_core,
  input  logic        out_valid_core,

  output logic        spi_sclk_core,
  output logic        spi_cs_n_core,
  output logic        spi_mosi_core,
  input  logic        spi_miso_core,

  output logic        test_mode_core,
  output logic        scan_en_core,
  output logic [3:0]  scan_in_core,
  input  logic [3:0]  scan_out_core
);

  // The floorplan finds pads by name, u_pad_<edge>_<pin><bit> (u_pad_north_rx0_data5, u_pad_west_vdd1).
  // Each edge lists its pads in placement order, the north and south edges from west to east and the
  // east and west edges from north to south.

  // North edge: ports 0 and 1
  (* keep *)
  pad_vdd u_pad_north_vdd0 ();

  (* keep *)
  pad_vss u_pad_north_vss0 ();

  pad_input u_pad_north_rx0_data0 (
    .pad  (rx0_data[0]),
    .core (rx0_data_core[0])
  );

  pad_input u_pad_north_rx0_data1 (
    .pad  (rx0_data[1]),
    .core (rx0_data_core[1])
  );

  pad_input u_pad_north_rx0_data2 (
    .pad  (rx0_data[2]),
    .core (rx0_data_core[2])
  );

  pad_input u_pad_north_rx0_data3 (
    .pad  (rx0_data[3]),
    .core (rx0_data_core[3])
  );

  pad_input u_pad_north_rx0_data4 (
    .pad  (rx0_data[4]),
    .core (rx0_data_core[4])
  );

  pad_input u_pad_north_rx0_data5 (
    .pad  (rx0_data[5]),
    .core (rx0_data_core[5])
  );

  pad_input u_pad_north_rx0_data6 (
    .pad  (rx0_data[6]),
    .core (rx0_data_core[6])
  );

  pad_input u_pad_north_rx0_data7 (
    .pad  (rx0_data[7]),
    .core (rx0_data_core[7])
  );

  pad_input u_pad_north_rx0_clk (
    .pad  (rx0_clk),
    .core (rx0_clk_core)
  );

  pad_input u_pad_north_rx0_frame (
    .pad  (rx0_frame),
    .core (rx0_frame_core)
  );

  (* keep *)
  pad_iovdd u_pad_north_iovdd0 ();

  (* keep *)
  pad_iovss u_pad_north_iovss0 ();

  pad_input u_pad_north_rx0_data8 (
    .pad  (rx0_data[8]),
    .core (rx0_data_core[8])
  );

  pad_input u_pad_north_rx0_data9 (
    .pad  (rx0_data[9]),
    .core (rx0_data_core[9])
  );

  pad_input u_pad_north_rx0_data10 (
    .pad  (rx0_data[10]),
    .core (rx0_data_core[10])
  );

  pad_input u_pad_north_rx0_data11 (
    .pad  (rx0_data[11]),
    .core (rx0_data_core[11])
  );

  pad_input u_pad_north_rx0_data12 (
    .pad  (rx0_data[12]),
    .core (rx0_data_core[12])
  );

  pad_input u_pad_north_rx0_data13 (
    .pad  (rx0_data[13]),
    .core (rx0_data_core[13])
  );

  pad_input u_pad_north_rx0_data14 (
    .pad  (rx0_data[14]),
    .core (rx0_data_core[14])
  );

  pad_input u_pad_north_rx0_data15 (
    .pad  (rx0_data[15]),
    .core (rx0_data_core[15])
  );

  (* keep *)
  pad_vdd u_pad_north_vdd1 ();

  (* keep *)
  pad_vss u_pad_north_vss1 ();

  pad_input u_pad_north_rx1_data0 (
    .pad  (rx1_data[0]),
    .core (rx1_data_core[0])
  );

  pad_input u_pad_north_rx1_data1 (
    .pad  (rx1_data[1]),
    .core (rx1_data_core[1])
  );

  pad_input u_pad_north_rx1_data2 (
    .pad  (rx1_data[2]),
    .core (rx1_data_core[2])
  );

  pad_input u_pad_north_rx1_data3 (
    .pad  (rx1_data[3]),
    .core (rx1_data_core[3])
  );

  pad_input u_pad_north_rx1_data4 (
    .pad  (rx1_data[4]),
    .core (rx1_data_core[4])
  );

  pad_input u_pad_north_rx1_data5 (
    .pad  (rx1_data[5]),
    .core (rx1_data_core[5])
  );

  pad_input u_pad_north_rx1_data6 (
    .pad  (rx1_data[6]),
    .core (rx1_data_core[6])
  );

  pad_input u_pad_north_rx1_data7 (
    .pad  (rx1_data[7]),
    .core (rx1_data_core[7])
  );

  pad_input u_pad_north_rx1_clk (
    .pad  (rx1_clk),
    .core (rx1_clk_core)
  );

  pad_input u_pad_north_rx1_frame (
    .pad  (rx1_frame),
    .core (rx1_frame_core)
  );

  (* keep *)
  pad_iovdd u_pad_north_iovdd1 ();

  (* keep *)
  pad_iovss u_pad_north_iovss1 ();

  pad_input u_pad_north_rx1_data8 (
    .pad  (rx1_data[8]),
    .core (rx1_data_core[8])
  );

  pad_input u_pad_north_rx1_data9 (
    .pad  (rx1_data[9]),
    .core (rx1_data_core[9])
  );

  pad_input u_pad_north_rx1_data10 (
    .pad  (rx1_data[10]),
    .core (rx1_data_core[10])
  );

  pad_input u_pad_north_rx1_data11 (
    .pad  (rx1_data[11]),
    .core (rx1_data_core[11])
  );

  pad_input u_pad_north_rx1_data12 (
    .pad  (rx1_data[12]),
    .core (rx1_data_core[12])
  );

  pad_input u_pad_north_rx1_data13 (
    .pad  (rx1_data[13]),
    .core (rx1_data_core[13])
  );

  pad_input u_pad_north_rx1_data14 (
    .pad  (rx1_data[14]),
    .core (rx1_data_core[14])
  );

  pad_input u_pad_north_rx1_data15 (
    .pad  (rx1_data[15]),
    .core (rx1_data_core[15])
  );

  (* keep *)
  pad_vdd u_pad_north_vdd2 ();

  (* keep *)
  pad_vss u_pad_north_vss2 ();

  // East edge: ports 2 and 3
  (* keep *)
  pad_vdd u_pad_east_vdd0 ();

  (* keep *)
  pad_vss u_pad_east_vss0 ();

  pad_input u_pad_east_rx2_data0 (
    .pad  (rx2_data[0]),
    .core (rx2_data_core[0])
  );

  pad_input u_pad_east_rx2_data1 (
    .pad  (rx2_data[1]),
    .core (rx2_data_core[1])
  );

  pad_input u_pad_east_rx2_data2 (
    .pad  (rx2_data[2]),
    .core (rx2_data_core[2])
  );

  pad_input u_pad_east_rx2_data3 (
    .pad  (rx2_data[3]),
    .core (rx2_data_core[3])
  );

  pad_input u_pad_east_rx2_data4 (
    .pad  (rx2_data[4]),
    .core (rx2_data_core[4])
  );

  pad_input u_pad_east_rx2_data5 (
    .pad  (rx2_data[5]),
    .core (rx2_data_core[5])
  );

  pad_input u_pad_east_rx2_data6 (
    .pad  (rx2_data[6]),
    .core (rx2_data_core[6])
  );

  pad_input u_pad_east_rx2_data7 (
    .pad  (rx2_data[7]),
    .core (rx2_data_core[7])
  );

  pad_input u_pad_east_rx2_clk (
    .pad  (rx2_clk),
    .core (rx2_clk_core)
  );

  pad_input u_pad_east_rx2_frame (
    .pad  (rx2_frame),
    .core (rx2_frame_core)
  );

  (* keep *)
  pad_iovdd u_pad_east_iovdd0 ();

  (* keep *)
  pad_iovss u_pad_east_iovss0 ();

  pad_input u_pad_east_rx2_data8 (
    .pad  (rx2_data[8]),
    .core (rx2_data_core[8])
  );

  pad_input u_pad_east_rx2_data9 (
    .pad  (rx2_data[9]),
    .core (rx2_data_core[9])
  );

  pad_input u_pad_east_rx2_data10 (
    .pad  (rx2_data[10]),
    .core (rx2_data_core[10])
  );

  pad_input u_pad_east_rx2_data11 (
    .pad  (rx2_data[11]),
    .core (rx2_data_core[11])
  );

  pad_input u_pad_east_rx2_data12 (
    .pad  (rx2_data[12]),
    .core (rx2_data_core[12])
  );

  pad_input u_pad_east_rx2_data13 (
    .pad  (rx2_data[13]),
    .core (rx2_data_core[13])
  );

  pad_input u_pad_east_rx2_data14 (
    .pad  (rx2_data[14]),
    .core (rx2_data_core[14])
  );

  pad_input u_pad_east_rx2_data15 (
    .pad  (rx2_data[15]),
    .core (rx2_data_core[15])
  );

  (* keep *)
  pad_vdd u_pad_east_vdd1 ();

  (* keep *)
  pad_vss u_pad_east_vss1 ();

  pad_input u_pad_east_rx3_data0 (
    .pad  (rx3_data[0]),
    .core (rx3_data_core[0])
  );

  pad_input u_pad_east_rx3_data1 (
    .pad  (rx3_data[1]),
    .core (rx3_data_core[1])
  );

  pad_input u_pad_east_rx3_data2 (
    .pad  (rx3_data[2]),
    .core (rx3_data_core[2])
  );

  pad_input u_pad_east_rx3_data3 (
    .pad  (rx3_data[3]),
    .core (rx3_data_core[3])
  );

  pad_input u_pad_east_rx3_data4 (
    .pad  (rx3_data[4]),
    .core (rx3_data_core[4])
  );

  pad_input u_pad_east_rx3_data5 (
    .pad  (rx3_data[5]),
    .core (rx3_data_core[5])
  );

  pad_input u_pad_east_rx3_data6 (
    .pad  (rx3_data[6]),
    .core (rx3_data_core[6])
  );

  pad_input u_pad_east_rx3_data7 (
    .pad  (rx3_data[7]),
    .core (rx3_data_core[7])
  );

  pad_input u_pad_east_rx3_clk (
    .pad  (rx3_clk),
    .core (rx3_clk_core)
  );

  pad_input u_pad_east_rx3_frame (
    .pad  (rx3_frame),
    .core (rx3_frame_core)
  );

  (* keep *)
  pad_iovdd u_pad_east_iovdd1 ();

  (* keep *)
  pad_iovss u_pad_east_iovss1 ();

  pad_input u_pad_east_rx3_data8 (
    .pad  (rx3_data[8]),
    .core (rx3_data_core[8])
  );

  pad_input u_pad_east_rx3_data9 (
    .pad  (rx3_data[9]),
    .core (rx3_data_core[9])
  );

  pad_input u_pad_east_rx3_data10 (
    .pad  (rx3_data[10]),
    .core (rx3_data_core[10])
  );

  pad_input u_pad_east_rx3_data11 (
    .pad  (rx3_data[11]),
    .core (rx3_data_core[11])
  );

  pad_input u_pad_east_rx3_data12 (
    .pad  (rx3_data[12]),
    .core (rx3_data_core[12])
  );

  pad_input u_pad_east_rx3_data13 (
    .pad  (rx3_data[13]),
    .core (rx3_data_core[13])
  );

  pad_input u_pad_east_rx3_data14 (
    .pad  (rx3_data[14]),
    .core (rx3_data_core[14])
  );

  pad_input u_pad_east_rx3_data15 (
    .pad  (rx3_data[15]),
    .core (rx3_data_core[15])
  );

  (* keep *)
  pad_vdd u_pad_east_vdd2 ();

  (* keep *)
  pad_vss u_pad_east_vss2 ();

  // South edge: core clock and output port
  pad_input u_pad_south_core_clk (
    .pad  (core_clk),
    .core (core_clk_core)
  );

  (* keep *)
  pad_iovdd u_pad_south_iovdd0 ();

  (* keep *)
  pad_iovss u_pad_south_iovss0 ();

  pad_output u_pad_south_out_data0 (
    .pad  (out_data[0]),
    .core (out_data_core[0])
  );

  pad_output u_pad_south_out_data1 (
    .pad  (out_data[1]),
    .core (out_data_core[1])
  );

  pad_output u_pad_south_out_data2 (
    .pad  (out_data[2]),
    .core (out_data_core[2])
  );

  pad_output u_pad_south_out_data3 (
    .pad  (out_data[3]),
    .core (out_data_core[3])
  );

  (* keep *)
  pad_iovdd u_pad_south_iovdd1 ();

  (* keep *)
  pad_iovss u_pad_south_iovss1 ();

  pad_output u_pad_south_out_data4 (
    .pad  (out_data[4]),
    .core (out_data_core[4])
  );

  pad_output u_pad_south_out_data5 (
    .pad  (out_data[5]),
    .core (out_data_core[5])
  );

  pad_output u_pad_south_out_data6 (
    .pad  (out_data[6]),
    .core (out_data_core[6])
  );

  pad_output u_pad_south_out_data7 (
    .pad  (out_data[7]),
    .core (out_data_core[7])
  );

  (* keep *)
  pad_iovdd u_pad_south_iovdd2 ();

  (* keep *)
  pad_iovss u_pad_south_iovss2 ();

  pad_output u_pad_south_out_valid (
    .pad  (out_valid),
    .core (out_valid_core)
  );

  pad_output u_pad_south_out_clk (
    .pad  (out_clk),
    .core (out_clk_core)
  );

  (* keep *)
  pad_iovdd u_pad_south_iovdd3 ();

  (* keep *)
  pad_iovss u_pad_south_iovss3 ();

  pad_output u_pad_south_out_data8 (
    .pad  (out_data[8]),
    .core (out_data_core[8])
  );

  pad_output u_pad_south_out_data9 (
    .pad  (out_data[9]),
    .core (out_data_core[9])
  );

  pad_output u_pad_south_out_data10 (
    .pad  (out_data[10]),
    .core (out_data_core[10])
  );

  pad_output u_pad_south_out_data11 (
    .pad  (out_data[11]),
    .core (out_data_core[11])
  );

  (* keep *)
  pad_iovdd u_pad_south_iovdd4 ();

  (* keep *)
  pad_iovss u_pad_south_iovss4 ();

  pad_output u_pad_south_out_data12 (
    .pad  (out_data[12]),
    .core (out_data_core[12])
  );

  pad_output u_pad_south_out_data13 (
    .pad  (out_data[13]),
    .core (out_data_core[13])
  );

  pad_output u_pad_south_out_data14 (
    .pad  (out_data[14]),
    .core (out_data_core[14])
  );

  pad_output u_pad_south_out_data15 (
    .pad  (out_data[15]),
    .core (out_data_core[15])
  );

  // West edge: SPI, reset and scan
  (* keep *)
  pad_vdd u_pad_west_vdd0 ();

  (* keep *)
  pad_vss u_pad_west_vss0 ();

  pad_input u_pad_west_scan_in0 (
    .pad  (scan_in[0]),
    .core (scan_in_core[0])
  );

  pad_input u_pad_west_scan_in1 (
    .pad  (scan_in[1]),
    .core (scan_in_core[1])
  );

  pad_input u_pad_west_scan_in2 (
    .pad  (scan_in[2]),
    .core (scan_in_core[2])
  );

  pad_input u_pad_west_scan_in3 (
    .pad  (scan_in[3]),
    .core (scan_in_core[3])
  );

  // Hold the scan outputs low outside test mode, so that the chain ends toggle no pad in functional use.
  // The gates are kit cells, one beside each pad, with names that the flow and the scan checks find.
  logic [3:0] scan_out_gated;

  sg13g2_and2_1 u_scan_out_gate0 (
    .A (scan_out_core[0]),
    .B (test_mode_core),
    .X (scan_out_gated[0])
  );

  pad_output u_pad_west_scan_out0 (
    .pad  (scan_out[0]),
    .core (scan_out_gated[0])
  );

  sg13g2_and2_1 u_scan_out_gate1 (
    .A (scan_out_core[1]),
    .B (test_mode_core),
    .X (scan_out_gated[1])
  );

  pad_output u_pad_west_scan_out1 (
    .pad  (scan_out[1]),
    .core (scan_out_gated[1])
  );

  sg13g2_and2_1 u_scan_out_gate2 (
    .A (scan_out_core[2]),
    .B (test_mode_core),
    .X (scan_out_gated[2])
  );

  pad_output u_pad_west_scan_out2 (
    .pad  (scan_out[2]),
    .core (scan_out_gated[2])
  );

  sg13g2_and2_1 u_scan_out_gate3 (
    .A (scan_out_core[3]),
    .B (test_mode_core),
    .X (scan_out_gated[3])
  );

  pad_output u_pad_west_scan_out3 (
    .pad  (scan_out[3]),
    .core (scan_out_gated[3])
  );

  (* keep *)
  pad_iovdd u_pad_west_iovdd0 ();

  (* keep *)
  pad_iovss u_pad_west_iovss0 ();

  pad_input u_pad_west_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  pad_input u_pad_west_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  pad_input u_pad_west_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  pad_input u_pad_west_spi_sclk (
    .pad  (spi_sclk),
    .core (spi_sclk_core)
  );

  pad_input u_pad_west_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_core)
  );

  pad_input u_pad_west_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_core)
  );

  pad_output u_pad_west_spi_miso (
    .pad  (spi_miso),
    .core (spi_miso_core)
  );

  (* keep *)
  pad_vdd u_pad_west_vdd1 ();

  (* keep *)
  pad_vss u_pad_west_vss1 ();

endmodule
