{
  "top": "tcp_splice",
  "files": [
    "rtl/bank_read_mux.v",
    "rtl/checksum_patcher.v",
    "rtl/clock_buffer.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset.v",
    "rtl/delay_line.v",
    "rtl/header_aligner.v",
    "rtl/header_merge.v",
    "rtl/option_locator.v",
    "rtl/pair_bank.v",
    "rtl/pair_table.v",
    "rtl/register_port.v",
    "rtl/reset_sync.v",
    "rtl/rewrite_adders.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/state_update.v",
    "rtl/statistics.v",
    "rtl/sync_2ff.v",
    "rtl/tcp_splice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "test_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pll_ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcp_splice_tb",
    "files": [
      "tb/tcp_splice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=options",
      "+test=framing",
      "+test=install",
      "+test=workload",
      "+test=bypass",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=pll_relock",
      "+test=registers",
      "+test=power_up +core_release_cycles=24 +cases=framing +verilator+rand+reset+1",
      "+test=power_up +core_release_cycles=423 +cases=framing +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/splice_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "pll_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
