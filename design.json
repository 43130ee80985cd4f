{
  "top": "precoder",
  "files": [
    "rtl/prc_sync.sv",
    "rtl/prc_reset_sync.sv",
    "rtl/prc_clock_gate.sv",
    "rtl/prc_sram_256x128.sv",
    "rtl/prc_sram_256x64.sv",
    "rtl/prc_regfile_128x64.sv",
    "rtl/prc_lane.sv",
    "rtl/prc_rls.sv",
    "rtl/prc_weight_write.sv",
    "rtl/prc_input.sv",
    "rtl/prc_sequencer.sv",
    "rtl/prc_weight_mem.sv",
    "rtl/prc_output.sv",
    "rtl/prc_capture.sv",
    "rtl/prc_bist.sv",
    "rtl/precoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "cal_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cal_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "precoder_tb",
    "files": [
      "tb/precoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=random",
      "+test=random +verilator+seed+7",
      "+test=random +verilator+seed+12",
      "+test=framing",
      "+test=swap",
      "+test=rls",
      "+test=bist",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=select_after_set",
      "+test=status_pair"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarriers_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
