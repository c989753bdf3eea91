{
  "top": "beam_group",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sync_2ff.v",
    "rtl/beam_group/beam_group.v",
    "rtl/beam_group/beat_control.v",
    "rtl/beam_group/gain_former.v",
    "rtl/beam_group/gain_multiply.v",
    "rtl/beam_group/input_config.v",
    "rtl/beam_group/line_delay.v",
    "rtl/beam_group/output_register.v",
    "rtl/beam_group/seam_blend.v",
    "rtl/beam_group/seam_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bif_tb",
    "files": [
      "rtl/common/sram_256x128.v",
      "rtl/top/apb_bridge.v",
      "rtl/top/bif_top.v",
      "rtl/top/crossbar.v",
      "rtl/top/egress.v",
      "rtl/top/ingress.v",
      "rtl/top/pass_bank.v",
      "rtl/top/pass_buffer.v",
      "rtl/top/pass_splitter.v",
      "rtl/top/reg_block.v",
      "rtl/top/sweep_sequencer.v",
      "tb/bif_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=direction",
      "+test=stagger",
      "+test=seam",
      "+test=gain",
      "+test=sweep_control",
      "+test=registers",
      "+test=prev_len",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bif_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/beam_group_1150_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
