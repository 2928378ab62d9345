{
  "top": "duckweed",
  "files": [
    "build/eco/source/rtl/duckweed_pkg.sv",
    "build/eco/source/rtl/duckweed_clock_gate.sv",
    "build/eco/source/rtl/duckweed_mbist_collar.sv",
    "build/eco/source/rtl/duckweed_sum_memory.sv",
    "build/eco/source/rtl/duckweed_lane_pair.sv",
    "build/eco/source/rtl/duckweed_stage.sv",
    "build/eco/source/rtl/duckweed_synchronizer.sv",
    "build/eco/source/rtl/duckweed_reset_synchronizer.sv",
    "build/eco/source/rtl/duckweed_bitmap_memory.sv",
    "build/eco/source/rtl/duckweed_job_memory.sv",
    "build/eco/source/rtl/duckweed_ingress.sv",
    "build/eco/source/rtl/duckweed_bitmap_check.sv",
    "build/eco/source/rtl/duckweed_output_stage.sv",
    "build/eco/source/rtl/duckweed_event_counters.sv",
    "build/eco/source/rtl/duckweed_core_control.sv",
    "build/eco/source/rtl/duckweed_handshake_core.sv",
    "build/eco/source/rtl/duckweed_ahb_slave.sv",
    "build/eco/source/rtl/duckweed_mbist_controller.sv",
    "build/eco/source/rtl/duckweed_tap.sv",
    "build/eco/source/rtl/duckweed.sv"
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
      "build/eco/source/tb/duckweed_tb_pkg.sv",
      "build/eco/source/tb/duckweed_tb.sv"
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
      "+test=mbist +stuck_instance=u_stage2.gen_lane_pair[1] +stuck_bit=5 +stuck_value=1 +memory_short=u_stage0:59:12:13",
      "+test=tap",
      "+test=random",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/duckweed_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "duckweed_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/patch.mk",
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
