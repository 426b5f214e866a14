{
  "top": "wou_top",
  "files": [
    "rtl/wou_pkg.sv",
    "rtl/wou_ack_hub.sv",
    "rtl/wou_ack_skid.sv",
    "rtl/wou_ack_sum.sv",
    "rtl/wou_cfg_decoder.sv",
    "rtl/wou_clock_gate.sv",
    "rtl/wou_counter_bank.sv",
    "rtl/wou_counter_ram.sv",
    "rtl/wou_drain_tracker.sv",
    "rtl/wou_first_one.sv",
    "rtl/wou_header_ram.sv",
    "rtl/wou_input_buffer.sv",
    "rtl/wou_payload_ram.sv",
    "rtl/wou_release.sv",
    "rtl/wou_slice.sv",
    "rtl/wou_slot_pool.sv",
    "rtl/wou_staging.sv",
    "rtl/wou_stream_state.sv",
    "rtl/wou_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wou_tb",
    "files": [
      "tb/wou_tb_pkg.sv",
      "tb/wou_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed +case=flags",
      "+test=directed +case=acks",
      "+test=directed +case=window",
      "+test=directed +case=count",
      "+test=reset +case=beats",
      "+test=reset +case=state +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/wou_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "wou_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wou_top/setup.tcl",
    "sdc": [
      "constraints/wou_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
