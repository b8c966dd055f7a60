{
  "top": "daf_assoc",
  "files": [
    "rtl/daf_pkg.sv",
    "rtl/daf_clock_gate.sv",
    "rtl/daf_regfile_128x64.sv",
    "rtl/daf_assoc.sv",
    "rtl/daf_assoc_average.sv",
    "rtl/daf_assoc_bank.sv",
    "rtl/daf_assoc_merge.sv",
    "rtl/daf_assoc_minimum.sv",
    "rtl/daf_assoc_price.sv",
    "rtl/daf_assoc_rebid.sv",
    "rtl/daf_assoc_retry.sv",
    "rtl/daf_assoc_scan.sv",
    "rtl/daf_assoc_select.sv",
    "rtl/daf_assoc_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0718,
      "target_ns": 1.0718
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "daf_tb",
    "files": [
      "rtl/daf_sync2.sv",
      "rtl/daf_reset_sync.sv",
      "rtl/daf_sram_256x64.sv",
      "rtl/daf_sram_256x128.sv",
      "rtl/daf_lane.sv",
      "rtl/daf_lane_adder.sv",
      "rtl/daf_lane_fill.sv",
      "rtl/daf_lane_square.sv",
      "rtl/daf_lane_way.sv",
      "rtl/daf_control.sv",
      "rtl/daf_control_core.sv",
      "rtl/daf_control_fabric.sv",
      "rtl/daf_top.sv",
      "rtl/daf_top_dispatch.sv",
      "rtl/daf_top_drain.sv",
      "rtl/daf_top_ego.sv",
      "rtl/daf_top_fifo.sv",
      "rtl/daf_top_frame.sv",
      "rtl/daf_top_input.sv",
      "rtl/daf_top_overflow.sv",
      "rtl/daf_top_packer.sv",
      "rtl/daf_top_staging.sv",
      "tb/daf_tb_ahb.sv",
      "tb/daf_tb_monitor.sv",
      "tb/daf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_assoc",
    "plusargs": [
      "+test=workload",
      "+test=overflow",
      "+test=auction",
      "+test=merge",
      "+test=order",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_length +seed=1",
      "+test=config",
      "+test=frames"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/daf_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/daf_assoc/config.mk",
    "sdc": [
      "sdc/daf_assoc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}