{
  "top": "inkster_fhi",
  "files": [
    "build/eco/src/rtl/fhi_pkg.sv",
    "build/eco/src/rtl/shared_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/fhi_shared.sv",
    "build/eco/src/rtl/lane_aligner.sv",
    "build/eco/src/rtl/lane_control.sv",
    "build/eco/src/rtl/lane_delay.sv",
    "build/eco/src/rtl/lane_impair.sv",
    "build/eco/src/rtl/lane_reencode.sv",
    "build/eco/src/rtl/lane_shift.sv",
    "build/eco/src/rtl/reencode_fcs.sv",
    "build/eco/src/rtl/reencode_rs.sv",
    "build/eco/src/rtl/reencode_scrambler.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/shared_cdc.sv",
    "build/eco/src/rtl/shared_clocks.sv",
    "build/eco/src/rtl/shared_program.sv",
    "build/eco/src/rtl/shared_receiver.sv",
    "build/eco/src/rtl/shared_regs.sv",
    "build/eco/src/rtl/shared_settings.sv",
    "build/eco/src/rtl/shared_timebase.sv",
    "build/eco/src/rtl/sram_256x34.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/inkster_fhi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "clk_ref",
      "period_ns": 8.1381,
      "target_ns": 8.1381
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inkster_fhi_tb",
    "files": [
      "sim/fakeram7_256x34.sv",
      "sim/fakeram7_64x256.sv",
      "model/fhi_model.sv",
      "tb/fhi_stimulus.sv",
      "tb/inkster_fhi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "METAL_REVISION=1"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=lock",
      "+test=steps",
      "+test=impair",
      "+test=fcs",
      "+test=rsfec",
      "+test=collide",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_ref"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fhi_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kblock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
