{
  "top": "sfc_lane",
  "files": [
    "rtl/sfc_sync.sv",
    "rtl/sfc_clock_gate.sv",
    "rtl/sfc_sram_256x64.sv",
    "rtl/sfc_bist_march.sv",
    "rtl/sfc_block_sorter.sv",
    "rtl/sfc_run_merge.sv",
    "rtl/sfc_lane.sv"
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
    "top": "sfc_tb",
    "files": [
      "rtl/sfc_reset_sync.sv",
      "rtl/sfc_sram_256x32.sv",
      "rtl/sfc_slice.sv",
      "rtl/sfc_front.sv",
      "rtl/sfc_decoder.sv",
      "rtl/sfc_merge4.sv",
      "rtl/sfc_recompress.sv",
      "rtl/sfc_outbuf.sv",
      "rtl/sfc_tap.sv",
      "rtl/sfc_bist_ctrl.sv",
      "rtl/sfc_top.sv",
      "tb/sfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=3",
      "+test=errors +seed=4",
      "+test=core_reset +seed=5",
      "+test=tms_reset +seed=6",
      "+test=both_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep +seed=8 +stuck_macro=u_ram0 +stuck_bit=32",
      "+test=reset_sweep +seed=11",
      "+test=tap +seed=9 +rate",
      "+test=bist +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sfc_lane_func.sdc",
      "constraints/sfc_lane_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
