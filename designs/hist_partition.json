{
  "top": "hist_partition",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/region_gate.sv",
    "rtl/lib/reset_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/partition/counter_bank.sv",
    "rtl/partition/hist_partition.sv",
    "rtl/partition/hit_crossbar.sv",
    "rtl/partition/readout_port.sv",
    "rtl/partition/record_splitter.sv",
    "rtl/partition/rx_fifo.sv",
    "rtl/partition/rx_port.sv",
    "rtl/partition/tree_decoder.sv",
    "rtl/partition/tree_parser.sv",
    "rtl/partition/tree_sizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "banister_hist_tb",
    "files": [
      "rtl/lib/pad_input.sv",
      "rtl/lib/pad_iovdd.sv",
      "rtl/lib/pad_iovss.sv",
      "rtl/lib/pad_output.sv",
      "rtl/lib/pad_vdd.sv",
      "rtl/lib/pad_vss.sv",
      "rtl/top/banister_hist.sv",
      "rtl/top/clock_controller.sv",
      "rtl/top/out_serializer.sv",
      "rtl/top/pad_ring.sv",
      "rtl/top/readout_engine.sv",
      "rtl/top/readout_fifo.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/spi_slave.sv",
      "rtl/top/status_counters.sv",
      "tb/hist_model.sv",
      "tb/link_driver.sv",
      "tb/spi_master.sv",
      "tb/out_monitor.sv",
      "tb/banister_hist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=drops",
      "+test=gating",
      "+test=readout_traffic",
      "+test=saturation",
      "+test=window",
      "+test=framing",
      "+test=spi",
      "+test=test_mode",
      "+test=hit_maps", "+test=soft_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hist_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hist_partition/config.mk",
    "sdc": [
      "constraints/hist_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
