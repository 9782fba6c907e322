{
  "top": "corr_top",
  "files": [
    "rtl/part/carrier_nco.sv",
    "rtl/part/channel.sv",
    "rtl/part/clock_gate.sv",
    "rtl/part/code_nco.sv",
    "rtl/part/config_decode.sv",
    "rtl/part/corr_part.sv",
    "rtl/part/correlator.sv",
    "rtl/part/feedthrough.sv",
    "rtl/part/index_stream.sv",
    "rtl/part/overlay_lfsr.sv",
    "rtl/part/record_builder.sv",
    "rtl/part/record_sender.sv",
    "rtl/part/sample_time.sv",
    "rtl/part/secondary_code.sv",
    "rtl/part/stream_setup.sv",
    "rtl/part/table_requester.sv",
    "rtl/part/weil_generator.sv",
    "rtl/top/cfg_router.sv",
    "rtl/top/corr_top.sv",
    "rtl/top/epoch_counter.sv",
    "rtl/top/meas_fifo.sv",
    "rtl/top/meas_merge.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/sample_fanout.sv",
    "rtl/top/table_arbiter.sv",
    "rtl/top/table_loader.sv",
    "rtl/top/table_ram_1024x8.sv",
    "rtl/top/table_ram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_tb",
    "files": [
      "model/corr_model_pkg.sv",
      "tb/corr_tb_pkg.sv",
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=codes",
      "+test=workload",
      "+test=tables",
      "+test=config",
      "+test=reset",
      "+test=reset_min +seed=7",
      "+test=backpressure",
      "+test=saturation",
      "+test=beidou_wrap",
      "+test=disable",
      "+test=start_writes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "corr_part"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/corr_top/config.mk",
    "sdc": [
      "constraints/corr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
