{
  "top": "corr_part",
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
    "rtl/part/weil_generator.sv"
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
    "sync": true
  },
  "bench": {
    "top": "corr_tb",
    "files": [
      "rtl/top/cfg_router.sv",
      "rtl/top/epoch_counter.sv",
      "rtl/top/meas_fifo.sv",
      "rtl/top/meas_merge.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/sample_fanout.sv",
      "rtl/top/table_arbiter.sv",
      "rtl/top/table_loader.sv",
      "rtl/top/table_ram_1024x8.sv",
      "rtl/top/table_ram_512x32.sv",
      "tb/part_host.sv",
      "model/corr_model_pkg.sv",
      "tb/corr_tb_pkg.sv",
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "defines": [
      "PART_HOST"
    ],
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
      "+test=beidou_wrap",
      "+test=disable",
      "+test=start_writes",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/corr_part/config.mk",
    "sdc": [
      "constraints/corr_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
