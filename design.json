{
  "top": "inkster_fhi",
  "files": [
    "rtl/fhi_pkg.sv",
    "rtl/shared_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fhi_shared.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_control.sv",
    "rtl/lane_delay.sv",
    "rtl/lane_impair.sv",
    "rtl/lane_reencode.sv",
    "rtl/lane_shift.sv",
    "rtl/reencode_fcs.sv",
    "rtl/reencode_rs.sv",
    "rtl/reencode_scrambler.sv",
    "rtl/reset_sync.sv",
    "rtl/shared_cdc.sv",
    "rtl/shared_clocks.sv",
    "rtl/shared_program.sv",
    "rtl/shared_receiver.sv",
    "rtl/shared_regs.sv",
    "rtl/shared_settings.sv",
    "rtl/shared_timebase.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_bit.sv",
    "rtl/inkster_fhi.sv"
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