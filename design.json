{
  "top": "lionrock_spc",
  "files": [
    "rtl/spc_reset_sync.v",
    "rtl/spc_clock_gate.v",
    "rtl/spc_sram_256x32.v",
    "rtl/spc_sram_512x32.v",
    "rtl/spc_frame_in.v",
    "rtl/spc_sequencer.v",
    "rtl/spc_extract.v",
    "rtl/spc_scale.v",
    "rtl/spc_state.v",
    "rtl/spc_check.v",
    "rtl/spc_verdict.v",
    "rtl/spc_cross_lane.v",
    "rtl/spc_cross.v",
    "rtl/spc_alert.v",
    "rtl/spc_regs.v",
    "rtl/spc_axil.v",
    "rtl/lionrock_spc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_lite",
      "period_ns": 25.6,
      "target_ns": 25.6
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lite_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lionrock_spc_tb",
    "files": [
      "tb/lionrock_spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tables +seed=3",
      "+test=malformed +seed=4",
      "+test=cross +seed=5",
      "+test=reset_traffic +seed=6",
      "+test=reset_frame +seed=7",
      "+test=reset_axi +seed=8",
      "+test=regs +seed=9",
      "+test=reset_overlap +seed=10",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lionrock_spc/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
