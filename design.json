{
  "top": "pukaki_ans",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_2048x39.v",
    "rtl/sram_256x64.v",
    "rtl/regfile_128x64.v",
    "rtl/ingest.v",
    "rtl/line_buffer.v",
    "rtl/predictor.v",
    "rtl/ma_tree.v",
    "rtl/residual.v",
    "rtl/group_writer.v",
    "rtl/group_reader.v",
    "rtl/tokenizer.v",
    "rtl/rans_coder.v",
    "rtl/word_stack.v",
    "rtl/packer.v",
    "rtl/apb_regs.v",
    "rtl/config_bridge.v",
    "rtl/tap.v",
    "rtl/mbist.v",
    "rtl/pukaki_ans.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pukaki_ans_tb",
    "files": [
      "tb/pukaki_ans_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +macro_fault",
      "+test=rst_n",
      "+test=presetn",
      "+test=trst_n",
      "+test=tap",
      "+test=stream",
      "+test=errors",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ISO/IEC 18181-1, JPEG XL image coding system, Part 1: Core coding system"
    ]
  }
}