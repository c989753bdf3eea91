{
  "top": "bif_top",
  "files": [
    "build/bif_top_trial/src/rtl/common/clock_gate.v",
    "build/bif_top_trial/src/rtl/common/sram_256x128.v",
    "build/bif_top_trial/src/rtl/common/sram_256x64.v",
    "build/bif_top_trial/src/rtl/common/sync_2ff.v",
    "build/bif_top_trial/src/rtl/beam_group/beam_group.v",
    "build/bif_top_trial/src/rtl/beam_group/beat_control.v",
    "build/bif_top_trial/src/rtl/beam_group/gain_former.v",
    "build/bif_top_trial/src/rtl/beam_group/gain_multiply.v",
    "build/bif_top_trial/src/rtl/beam_group/input_config.v",
    "build/bif_top_trial/src/rtl/beam_group/line_delay.v",
    "build/bif_top_trial/src/rtl/beam_group/output_register.v",
    "build/bif_top_trial/src/rtl/beam_group/seam_blend.v",
    "build/bif_top_trial/src/rtl/beam_group/seam_lane.v",
    "build/bif_top_trial/src/rtl/top/apb_bridge.v",
    "build/bif_top_trial/src/rtl/top/bif_top.v",
    "build/bif_top_trial/src/rtl/top/crossbar.v",
    "build/bif_top_trial/src/rtl/top/egress.v",
    "build/bif_top_trial/src/rtl/top/ingress.v",
    "build/bif_top_trial/src/rtl/top/pass_bank.v",
    "build/bif_top_trial/src/rtl/top/pass_buffer.v",
    "build/bif_top_trial/src/rtl/top/pass_splitter.v",
    "build/bif_top_trial/src/rtl/top/reg_block.v",
    "build/bif_top_trial/src/rtl/top/sweep_sequencer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bif_tb",
    "files": [
      "build/bif_top_trial/src/tb/bif_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
  "model": "build/bif_top_trial/src/model/bif_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "beam_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bif_top_func.sdc"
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
