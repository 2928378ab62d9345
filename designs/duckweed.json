{
  "top": "duckweed",
  "files": [
    "rtl/duckweed_pkg.sv",
    "rtl/duckweed_clock_gate.sv",
    "rtl/duckweed_mbist_collar.sv",
    "rtl/duckweed_sum_memory.sv",
    "rtl/duckweed_lane_pair.sv",
    "rtl/duckweed_stage.sv",
    "rtl/duckweed_synchronizer.sv",
    "rtl/duckweed_reset_synchronizer.sv",
    "rtl/duckweed_bitmap_memory.sv",
    "rtl/duckweed_job_memory.sv",
    "rtl/duckweed_ingress.sv",
    "rtl/duckweed_bitmap_check.sv",
    "rtl/duckweed_output_stage.sv",
    "rtl/duckweed_event_counters.sv",
    "rtl/duckweed_core_control.sv",
    "rtl/duckweed_handshake_core.sv",
    "rtl/duckweed_ahb_slave.sv",
    "rtl/duckweed_mbist_controller.sv",
    "rtl/duckweed_tap.sv",
    "rtl/duckweed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duckweed_tb",
    "files": [
      "tb/duckweed_tb_pkg.sv",
      "tb/duckweed_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=rules",
      "+test=table",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap",
      "+test=crossing",
      "+test=mbist",
      "+test=mbist +stuck_instance=u_stage2.gen_lane_pair[1] +stuck_bit=5 +stuck_value=1 +memory_short=u_stage0:59:12:13",
      "+test=tap",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/duckweed_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "duckweed_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/duckweed.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}