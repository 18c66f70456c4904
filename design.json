{
  "top": "lanecodec",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/chan/cfg_sync.sv",
    "rtl/chan/lanecodec_chan.sv",
    "rtl/chan/rx_align.sv",
    "rtl/chan/rx_crc.sv",
    "rtl/chan/rx_demap.sv",
    "rtl/chan/rx_eb.sv",
    "rtl/chan/rx_eb_gray_to_index.sv",
    "rtl/chan/rx_eb_pointer.sv",
    "rtl/chan/tx_crc.sv",
    "rtl/chan/tx_group_split.sv",
    "rtl/chan/tx_group_symbols.sv",
    "rtl/chan/tx_map.sv",
    "rtl/chan/tx_out.sv",
    "rtl/sram/replay_data_ram.sv",
    "rtl/sram/replay_tag_ram.sv",
    "rtl/top/cfg_dec.sv",
    "rtl/top/lanecodec.sv",
    "rtl/top/rd_out.sv",
    "rtl/top/replay.sv",
    "rtl/top/rx_cap.sv",
    "rtl/top/wr_in.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dfi_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dfi_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lanecodec_tb",
    "files": [
      "tb/lanecodec_ref_pkg.sv",
      "tb/lanecodec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=write_errors_min +seed=2",
      "+test=write_errors_max +seed=3",
      "+test=crc_start +seed=4",
      "+test=backpressure +seed=5",
      "+test=lane_offsets +seed=6",
      "+test=config +seed=7",
      "+test=resets_alone +seed=8",
      "+test=reset_in_traffic +seed=13",
      "+test=rx_slow +seed=10",
      "+test=replay_scenarios +seed=11",
      "+test=retry_limit_off +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lanecodec_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "lanecodec_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lanecodec/settings.tcl",
    "sdc": [
      "constraints/lanecodec.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
